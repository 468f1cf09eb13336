source [file dirname [info script]]/settings.tcl

# Output timing of the bidirectional and three-state pads at the board load, one corner a
# session. Their delay tables end at 10 pF, so the timer extrapolates every figure here.
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
read_corners $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "$build/${stage}_$corner.spef"}]

set report [open $build/pad_timing_$corner.rpt w]
puts $report "pad output timing at the $corner corner, $stage stage, board load as in [file tail $sdc]"
puts $report [format "%-16s %-24s %9s %9s %9s %9s" port cell pad_ns arrival_ns slack_ns early_ns]
foreach port [get_ports -quiet {host_io[*] psram_dq[*] psram_dqs[*] panel_data[*] jtag_tdo}] {
  set name [get_full_name $port]
  set pad ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin lib_pin_name] eq "pad" && [string match sg13g2_IOPad* $cell]} { set pad $pin }
  }
  if {$pad eq ""} { error "no pad cell on $name" }
  set cell [get_property [get_cells -of_objects $pad] ref_name]
  if {![regexp {InOut|TriOut} $cell]} continue
  set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "no timed output path to $name" }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set delay ""
  for {set index 1} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pad]} {
      set delay [expr {[get_property $point arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    }
  }
  if {$delay eq ""} { error "the path to $name does not pass $pad" }
  set early [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
  if {$early eq ""} { error "no timed hold path to $name" }
  puts $report [format "%-16s %-24s %9.3f %9.3f %9.3f %9.3f" $name $cell $delay [get_property $path arrival] [get_property $path slack] [get_property $early arrival]]
  if {$name eq "jtag_tdo"} { set tdo_slack [get_property $path slack] }
}

# TDO is timed to the falling TCK edge; a tester strobing on the rising edge gains nothing and
# loses half a period
set half_period [expr {[get_property [get_clocks jtag_tck] period] / 2.0}]
puts $report [format "jtag_tdo against the rising TCK edge: slack %.3f ns" [expr {$tdo_slack - $half_period}]]
close $report
