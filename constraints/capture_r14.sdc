# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The TAP holds the SCAN instruction. Test mode is set high at the buffer that all its users
# share, so every scan flop runs on clk through the clock muxes, the scan outputs drive
# panel_data[15:8] and panel_data[7:0] only receive.
set_case_analysis 1 [get_pins u_core.u_test.u_test_mode_buf.u_cell/X]

# The tester holds rst_n and jtag_trst_n inactive during scan. jtag_trst_n would end the SCAN
# instruction, and rst_n still clears the reset synchronizer's own scan flops.
set_case_analysis 1 [get_ports {rst_n jtag_trst_n}]

# host_sclk is idle in test mode, where its clock mux selects clk.
set_case_analysis 0 [get_ports host_sclk]

# board
set bidirectional [get_ports {host_io[*] psram_dq[*] psram_dqs[*] panel_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n host_sclk host_cs_n jtag_tck jtag_tms jtag_tdi jtag_trst_n}]
set_load 10.0 [all_outputs]

# The board's 10 pF on a bidirectional pad is the load of its output and would also hang on the
# outside driver, so these pads' inputs get the 0.31 ns slew that sg13g2_buf_4 gives into a pad
# alone.
set_input_transition 0.31 $bidirectional

# Scan in on panel_data[7:0], scan enable on host_cs_n and scan out on panel_data[15:8]. Both
# halves of panel_data carry the scan budget, although each half is timed in one direction only.
# Scan enable is left to the port, so its fall before the capture edge and its rise after it are
# timed through the scan-enable tree to every scan flop and clock-gate test enable.
set_input_delay -clock clk -max 16.0 [get_ports {panel_data[*] host_cs_n}]
set_input_delay -clock clk -min 0.0 [get_ports {panel_data[*] host_cs_n}]
set_output_delay -clock clk -max 16.0 [get_ports {panel_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {panel_data[*]}]

# The tester strobes none of the other pads during scan. From revision 1.1 on it may drive
# host_io, psram_dq and psram_dqs, which test mode holds as inputs, but it changes them only
# after the last shift edge and holds them past the capture edge. One test clock period bounds
# them, and that rule keeps their hold.
set idle_inputs [get_ports {host_io[*] psram_dq[*] psram_dqs[*]}]
set idle_outputs [get_ports {host_io[*] host_irq psram_ck psram_ce_n psram_dq[*] psram_dqs[*] panel_pclk panel_hsync panel_vsync panel_de}]
set_max_delay 40.0 -from $idle_inputs
set_max_delay 40.0 -to $idle_outputs
set_false_path -hold -from $idle_inputs
set_false_path -hold -to $idle_outputs

# JTAG on jtag_tck
set_input_delay -clock jtag_tck -max 20.0 [get_ports {jtag_tdi jtag_tms}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tdi jtag_tms}]

# TDO changes on the falling edge of TCK and the tester strobes it on the next falling edge.
set_output_delay -clock jtag_tck -clock_fall -max 20.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# In test mode the TAP's data registers are scan flops on clk while the TAP stays idle, so what
# jtag_tdi offers them holds for a whole scan pattern. One test clock period bounds that path.
set_max_delay 40.0 -from [get_ports jtag_tdi] -to [get_clocks clk]

# MBIST start and status cross between the TAP and clk as held data qualified by a synchronized
# flag, so each path must settle within one functional clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
