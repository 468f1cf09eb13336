# clocks
create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name host_sclk -period 20.0 [get_ports host_sclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# forwarded clocks, each divided by four in a flop beside its pad
create_generated_clock -name psram_ck -source [get_ports clk] -divide_by 4 [get_ports psram_ck]
create_generated_clock -name panel_pclk -source [get_ports clk] -divide_by 4 [get_ports panel_pclk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The TAP holds the MBIST instruction. Test mode is set low at the buffer that all its users
# share, so the clock muxes pass host_sclk and jtag_tck, the scan outputs pass panel data and
# panel_data[7:0] drive while the sequencer runs the SRAMs.
set_case_analysis 0 [get_pins u_core.u_test.u_test_mode_buf.u_cell/X]

# scan enable is low
set_case_analysis 0 [get_pins u_core.u_test.u_scan_en_buf.u_cell/X]

# board
set bidirectional [get_ports {host_io[*] psram_dq[*] psram_dqs[*] panel_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n host_sclk host_cs_n jtag_tck jtag_tms jtag_tdi jtag_trst_n}]
set_load 10.0 [all_outputs]

# The board's 10 pF on a bidirectional pad is the load of its output and would also hang on the
# outside driver, so these pads' inputs get the 0.31 ns slew that sg13g2_buf_4 gives into a pad
# alone.
set_input_transition 0.31 $bidirectional

# host quad SPI on host_sclk
set host_inputs [get_ports {host_io[*] host_cs_n}]
set_input_delay -clock host_sclk -max 9.0 $host_inputs
set_input_delay -clock host_sclk -min 0.0 $host_inputs
set_output_delay -clock host_sclk -max 10.0 [get_ports {host_io[*]}]
set_output_delay -clock host_sclk -min 0.0 [get_ports {host_io[*]}]

# host_irq is a level that the host samples asynchronously
set_max_delay 20.0 -to [get_ports host_irq]
set_false_path -hold -to [get_ports host_irq]

# PSRAM, double data rate on psram_ck
set psram_data [get_ports {psram_dq[*] psram_dqs[*]}]
set_input_delay -clock psram_ck -max 6.5 $psram_data
set_input_delay -clock psram_ck -min 0.0 $psram_data
set_input_delay -clock psram_ck -clock_fall -max 6.5 -add_delay $psram_data
set_input_delay -clock psram_ck -clock_fall -min 0.0 -add_delay $psram_data
set_output_delay -clock psram_ck -max 6.0 $psram_data
set_output_delay -clock psram_ck -min 0.0 $psram_data
set_output_delay -clock psram_ck -clock_fall -max 6.0 -add_delay $psram_data
set_output_delay -clock psram_ck -clock_fall -min 0.0 -add_delay $psram_data
set_output_delay -clock psram_ck -max 6.0 [get_ports psram_ce_n]
set_output_delay -clock psram_ck -min 0.0 [get_ports psram_ce_n]

# The DQ, DQS and CE_N output flops load only in the clk cycle before a psram_ck edge, so their
# data holds until one clk cycle after that edge. Hold is checked one launch cycle later (the
# sequencer's assertion output_load_phase covers all of these flops).
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to [get_ports {psram_dq[*] psram_dqs[*] psram_ce_n}]

# Read data is sampled two clk edges after the psram_ck edge that brought it. The sequencer's
# assertions read_beat_phase_low and read_beat_phase_high check that each beat is used then.
set_multicycle_path -setup -end 2 -from [get_clocks psram_ck] -to [get_clocks clk]
set_multicycle_path -hold -end 1 -from [get_clocks psram_ck] -to [get_clocks clk]

# panel on panel_pclk
set panel_outputs [get_ports {panel_data[*] panel_hsync panel_vsync panel_de}]
set_output_delay -clock panel_pclk -max 13.0 $panel_outputs
set_output_delay -clock panel_pclk -min 0.0 $panel_outputs

# Panel outputs change one clk after the panel_pclk edge that the panel samples on, so setup
# spans three clk cycles and hold is checked against that earlier edge, one clk before the
# change. The assertions output_tick_phase in the panel timing and pixel_tick_after_pclk_rise in
# the memory port check when the outputs change.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $panel_outputs
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $panel_outputs

# The panel_data pads only drive in this mode, and their input side is given a delay for
# completeness. What panel_data[7:0] read back goes to the scan chain heads alone, so that path
# is cut.
set_input_delay -clock panel_pclk 0.0 [get_ports {panel_data[*]}]
set_false_path -from [get_ports {panel_data[0] panel_data[1] panel_data[2] panel_data[3] panel_data[4] panel_data[5] panel_data[6] panel_data[7]}]

# JTAG on jtag_tck
set_input_delay -clock jtag_tck -max 20.0 [get_ports {jtag_tdi jtag_tms}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tdi jtag_tms}]

# TDO changes on the falling edge of TCK and the tester strobes it on the next falling edge.
set_output_delay -clock jtag_tck -clock_fall -max 20.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# Both resets are asynchronous inputs, and their release only needs to reach every flop within
# one clk period.
set_max_delay 7.518 -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]

# Crossings carry held data qualified by a synchronized flag, so each path must settle within one
# clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks host_sclk] -to [get_clocks clk]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_sclk]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks host_sclk] -to [get_clocks clk]

# host_cs_n also goes straight into its synchronizer on clk, after its own 9 ns budget on the
# SCLK edge, so that crossing is bounded by one SCLK period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports host_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_sclk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
