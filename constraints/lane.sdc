# Revision 1.2: the upper PSRAM byte lane (DQ[15:8], DQS[1] and their output enables) loads on the
# falling clk edge one and a half clk before the CK edge that strobes it, half a clk ahead of the
# lower lane (specification, sections Memory port and I/O power integrity). It is read with
# func.sdc or mbist.sdc, in the modes in which test mode is off and the lane's clock is inverted.
set lane_ports [get_ports {psram_dq[8] psram_dq[9] psram_dq[10] psram_dq[11] psram_dq[12] psram_dq[13] psram_dq[14] psram_dq[15] psram_dqs[1]}]

# The lane loads only in the clk cycle before a load phase's rising edge, on that cycle's falling
# edge, so its data leaves one and a half clk before the CK edge that takes it, not half a clk
# (the sequencer's assertion lane_load_phase). Setup is checked one launch cycle earlier; the
# hold multicycle of func.sdc then checks it against the CK edge before, half a clk after it.
set_multicycle_path -setup -start 2 -fall_from [get_clocks clk] -to $lane_ports

# clk may be high for 45 to 55% of its period (integration notes), so an edge-to-edge transfer
# inside clk can lose 5% of the period, 0.376 ns, on top of the clock's own uncertainty. This
# holds for the half-cycle paths into the lane and for the lane's outputs against psram_ck, whose
# edges follow clk's rising edges.
set_clock_uncertainty -setup 0.576 -rise_from [get_clocks clk] -fall_to [get_clocks clk]
set_clock_uncertainty -setup 0.576 -fall_from [get_clocks clk] -rise_to [get_clocks clk]
set_clock_uncertainty -setup 0.576 -fall_from [get_clocks clk] -to [get_clocks psram_ck]
set_clock_uncertainty -hold 0.426 -fall_from [get_clocks clk] -to [get_clocks psram_ck]
