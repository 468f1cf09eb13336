source [file dirname [info script]]/settings.tcl

# TDO against the rising TCK edge at which the next device of a board's chain captures it, on the
# sign-off parasitics, one corner a session. The constraints time it against the falling edge,
# as the tester strobes it, so the rising edge replaces that output delay here.
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
read_corners $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc
set_output_delay -clock jtag_tck -max 20.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(FLOW_SPEF)

set report [open $build/tdo_timing_$corner.rpt w]
set end [lindex [find_timing_paths -to [get_ports jtag_tdo] -path_delay max] 0]
if {$end eq ""} { error "no path to jtag_tdo" }
set slack [get_property $end slack]
set edge [$end target_clk_edge]
puts $report [format "jtag_tdo at the %s corner against the %s edge of %s, 20 ns budget: slack %.3f ns" \
  $corner [dict get {^ rising v falling} [$edge transition]] [get_name [$edge clock]] $slack]
close $report
report_checks -to [get_ports jtag_tdo] -path_delay max -format full_clock_expanded > $build/tdo_paths_$corner.rpt
