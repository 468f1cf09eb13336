source [file dirname [info script]]/settings.tcl

read_libraries
read_db $build/pdn.odb
read_constraints $sdc
check_constraints $build/place_constraints.rpt
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Each flop that drives or reads a pad directly sits in a strip of rows in front of that pad, and
# its pad net keeps no buffer. The strip is at least three flops deep and deepens until its rows
# hold four times the flops' area. A synchronizer's first stage takes its pad asynchronously and
# stays out of this: the scan modes time that port to clk, and its hold needs delay cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set twins [dict values $scan_twins]
set strips 0
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad]} continue
  set flops {}
  foreach name {c2p p2c} {
    set iterm [$pad findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match $first_stage_pattern [$inst getName]]} continue
      if {$inst ne $pad && [[$inst getMaster] getName] in $twins} {
        lappend flops $inst
        set_dont_touch [get_nets [$net getName]]
      }
    }
  }
  # A derivative may gate a pad's data after its flop (strip_through_gates). The gate then joins
  # the strip with the flop behind it, so the forwarded clock keeps its short path to the pad.
  if {[info exists strip_through_gates] && $strip_through_gates} {
    set iterm [$pad findITerm c2p]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net ne "NULL" && ![llength $flops]} {
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set gate [$other getInst]
        if {[[$gate getMaster] getName] in $twins || [[$gate getMaster] isPad]} continue
        foreach input [$gate getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          foreach source [[$input getNet] getITerms] {
            set flop [$source getInst]
            if {[$source isOutputSignal] && [[$flop getMaster] getName] in $twins} { lappend flops $flop }
          }
        }
        if {[llength $flops]} {
          lappend flops $gate
          set_dont_touch [get_nets [$net getName]]
        }
      }
    }
  }
  if {![llength $flops]} continue
  set need 0
  set widest 0
  foreach flop $flops {
    set master [$flop getMaster]
    set need [expr {$need + 4 * [$master getWidth] * [$master getHeight]}]
    set widest [expr {max($widest, [$master getWidth])}]
  }
  set box [$pad getBBox]
  for {set depth [expr {3 * $widest}]} {1} {incr depth [expr {10 * $dbu}]} {
    if {[$box yMin] >= [$core yMax]} {
      set strip [list [$box xMin] [expr {[$core yMax] - $depth}] [$box xMax] [$core yMax]]
    } elseif {[$box yMax] <= [$core yMin]} {
      set strip [list [$box xMin] [$core yMin] [$box xMax] [expr {[$core yMin] + $depth}]]
    } elseif {[$box xMin] >= [$core xMax]} {
      set strip [list [expr {[$core xMax] - $depth}] [$box yMin] [$core xMax] [$box yMax]]
    } else {
      set strip [list [$core xMin] [$box yMin] [expr {[$core xMin] + $depth}] [$box yMax]]
    }
    lassign $strip x1 y1 x2 y2
    set room 0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMin] < $y1 || [$rbox yMax] > $y2} continue
      set fit [expr {(min($x2, [$rbox xMax]) - max($x1, [$rbox xMin])) / $widest}]
      if {$fit > 0} { set room [expr {$room + $fit * $widest * [$rbox dy]}] }
    }
    if {$room >= $need} break
  }
  set region [odb::dbRegion_create $block strip_[$pad getName]]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$strip
  set group [odb::dbGroup_create $region strip_[$pad getName]]
  foreach flop $flops { $group addInst $flop }
  incr strips
}
puts "place: $strips pads keep their flops in front of them"

# global placement, timing-driven, then legal sites
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# Setup is repaired only after the clock tree. At this stage the only misses are the PSRAM
# port paths, whose forwarded clock is still ideal, and a repair here only resized cells.
detailed_placement
check_placement -verbose

# new buffers join the supplies
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros

# reports at the slow corner
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master isCore]} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_size ** 2}]
set report [open $build/place_summary.rpt w]
puts $report [format "placed cells %d, cell area %.0f um2, macro area %.0f um2" $count $cells $macros]
puts $report [format "utilization %.1f%% of the core less the keep-out" [expr {100 * ($cells + $macros) / $core_area}]]
puts $report [format "wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report "\npath group       wns (ns)   tns (ns)  failing ends"
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 1] {
  dict set worst [sta::PathEnd_path_group_name $end] [get_property $end slack]
}
set total {}
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -slack_max 0] {
  dict incr failing [sta::PathEnd_path_group_name $end]
  set group [sta::PathEnd_path_group_name $end]
  dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0) + [get_property $end slack]}]
}
dict for {group slack} $worst {
  set sum [expr {[dict exists $total $group] ? [dict get $total $group] : 0}]
  set count [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]
  puts $report [format "%-14s %10.3f %10.3f %12d" $group $slack $sum $count]
}
close $report
report_wns > $build/place_wns.rpt
report_tns > $build/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format end > $build/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

save_stage place
