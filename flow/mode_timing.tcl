source [file dirname [info script]]/settings.tcl

# One mode and one corner a session, on the wires that the stage's own timing session extracted
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
read_corners $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
# a level may give its own file for a mode
set mode_sdc constraints/$mode.sdc
if {[info exists ::env(FLOW_MODE_SDC)] && $::env(FLOW_MODE_SDC) ne ""} {
  set mode_sdc $::env(FLOW_MODE_SDC)
}
read_constraints $root/$mode_sdc
# Where the stage's own constraints read the upper PSRAM lane's exceptions (revisions 1.2 and 1.3),
# the MBIST mode, in which test mode is off and the lane loads on the falling clk edge, reads them
# too, as sign-off's MBIST mode does.
if {$mode eq "mbist"} {
  set sdc_file [open $root/$::env(FLOW_SDC)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {[regexp {lane\.sdc} $sdc_text]} {
    read_constraints $root/constraints/lane.sdc
  }
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/${stage}_$corner.spef

proc group_slacks {delay} {
  set groups {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    dict set groups [sta::PathEnd_path_group_name $end] [list [get_property $end slack] 0.0 0]
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -slack_max 0] {
    set group [sta::PathEnd_path_group_name $end]
    lassign [dict get $groups $group] worst total count
    dict set groups $group [list $worst [expr {$total + [get_property $end slack]}] [incr count]]
  }
  return $groups
}

set report [open $build/${stage}_${mode}_timing_$corner.rpt w]
puts $report "$stage in the $mode mode at the $corner corner"
puts $report "\npath group        setup wns   setup tns  failing   hold wns   hold tns  failing"
set setup [group_slacks max]
set hold [group_slacks min]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set row [format "%-14s" $group]
  foreach table [list $setup $hold] {
    if {[dict exists $table $group]} {
      lassign [dict get $table $group] worst total count
      append row [format " %11.3f %10.3f %8d" $worst $total $count]
    } else {
      append row [format " %11s %10s %8s" - - -]
    }
  }
  puts $report $row
}
close $report
report_checks -path_delay max -group_path_count 5 -format end > $build/${stage}_${mode}_ends_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/${stage}_${mode}_ends_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_${mode}_electrical_$corner.rpt
