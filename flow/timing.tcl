source [file dirname [info script]]/settings.tcl

# One corner a session, as sign-off times it: with both loaded, the forwarded clocks' latency
# would mix slow and fast.
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
read_corners $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${stage}_$corner.spef
  read_spef $build/${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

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

set report [open $build/${stage}_timing_$corner.rpt w]
puts $report "$stage at the $corner corner"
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
report_checks -path_delay max -group_path_count 5 -format end > $build/${stage}_ends_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/${stage}_ends_$corner.rpt
report_checks -path_delay min_max -group_path_count 1 -fields {slew capacitance fanout} > $build/${stage}_paths_$corner.rpt
report_clock_skew > $build/${stage}_skew_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical_$corner.rpt
