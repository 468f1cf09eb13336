set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out [lindex $argv 0]
file mkdir $out

# libraries at the slow corner, the flow platform's views as sign-off reads them
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# pads are instantiated only, scan flops and lockup latches come from the scan step
set_dont_use {sg13g2_IOPad* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_thread_count 4

# registers as written, so that the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -no_port_buffers

read_rtl -top $::env(FLOW_TOP) {*}$::env(RTL_FILES)
read_sdc $::env(FLOW_SDC)

# Synthesis times the forwarded psram_ck without its flop and pad, which the data paths to the
# PSRAM pads also take, so those few flop-to-pad paths are left to layout.
set_false_path -to [get_ports {psram_dq[*] psram_dqs[*] psram_ce_n}]

# The stages stay empty while the pads sit on inout buses (FLOW-008), and without them eqcheck
# does not decide two bits of the bilinear filter in 15 minutes. -provable costs about 6% in cells
# and proves the placed netlist in under a minute.
synthesize -provable -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/g2d_chip.v
