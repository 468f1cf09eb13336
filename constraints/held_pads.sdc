# Revision 1.1 holds host_io, psram_dq and psram_dqs as inputs in test mode, so their output side
# carries no path in the scan modes. They keep the scan budget that the other scan pads have,
# which a driving pad would have to meet.
set held_pads [get_ports {host_io[*] psram_dq[*] psram_dqs[*]}]
set_output_delay -clock clk -max 16.0 $held_pads
set_output_delay -clock clk -min 0.0 $held_pads
