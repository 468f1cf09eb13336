source [file dirname [info script]]/settings.tcl

# Timing of every signal port at the board load, one corner a session, with a row for each side
# of a pad and each edge of the clock at the far end, so that the PSRAM budgets are seen on both
# psram_ck edges. The bidirectional and three-state pads' delay tables end at 10 pF, so the timer
# extrapolates their figures here.
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
read_corners $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "$build/${stage}_$corner.spef"}]

proc edge_name {transition} {
  return [dict get {^ rise v fall} $transition]
}

# delay of the arc that ends on a pin of the path
proc arc_delay {end pin} {
  set points [get_property $end points]
  for {set index 1} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [expr {[get_property $point arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    }
  }
  return ""
}

# clock by clock, the rising edge first
proc edge_order {keys} {
  return [lsort -index 0 [lsort -decreasing -index 1 $keys]]
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

proc format_ns {value} {
  if {$value eq ""} { return - }
  return [format %.3f $value]
}

# worst setup and hold path ends to an output, by the clock edge that captures them
proc output_ends {port} {
  set ends {}
  foreach delay {max min} {
    foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 200 -endpoint_path_count 200] {
      set edge [$end target_clk_edge]
      set key [expr {$edge in {"" NULL} ? "- -" : "[get_name [$edge clock]] [edge_name [$edge transition]]"}]
      if {![dict exists $ends $key $delay] || [get_property $end slack] < [get_property [dict get $ends $key $delay] slack]} {
        dict set ends $key $delay $end
      }
    }
  }
  return $ends
}

# the same from an input, by the clock edge that launches them
proc input_ends {port through} {
  set clocks {}
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    set clock [get_property $end startpoint_clock]
    dict set clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}] 1
  }
  set ends {}
  foreach clock [dict keys $clocks] {
    foreach delay {max min} {
      if {$clock eq "-"} {
        set found [worst_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1]]
        if {$found ne ""} { dict set ends [list - -] $delay $found }
        continue
      }
      foreach transition {rise fall} {
        set found [worst_end [find_timing_paths -${transition}_from [get_clocks $clock] -through $through -path_delay $delay -group_path_count 1]]
        if {$found ne ""} { dict set ends [list $clock $transition] $delay $found }
      }
    }
  }
  return $ends
}

set report [open $build/port_timing_$corner.rpt w]
puts $report "port timing at the $corner corner, $stage stage, board load and budgets as in [file tail $sdc]"
puts $report [format "%-16s %-24s %-5s %-11s %-5s %9s %9s %9s" port cell side clock edge pad_ns setup_ns hold_ns]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] [get_name $clock] }
}
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] $port }
set failing {}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  set pad ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin lib_pin_name] eq "pad" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set pad [get_cells -of_objects $pin]
    }
  }
  if {$pad eq ""} { error "no pad cell on $name" }
  set cell [get_property $pad ref_name]
  set pad_pins {}
  foreach pin [get_pins -of_objects $pad] { dict set pad_pins [get_property $pin lib_pin_name] $pin }

  # A forwarded clock has no data path, so its row gives the pad's delay in the clock's own arrival.
  if {[dict exists $clock_sources $name]} {
    set delay ""
    if {$direction ne "input"} {
      set delay [tcl::mathfunc::max {*}[lmap transition {rise fall} {
        expr {[get_property [dict get $pad_pins pad] arrival_max_$transition]
          - [get_property [dict get $pad_pins c2p] arrival_max_$transition]}
      }]]
    }
    puts $report [format "%-16s %-24s %-5s %-11s %-5s %9s %9s %9s" $name $cell clock [dict get $clock_sources $name] - \
      [format_ns $delay] - -]
    continue
  }

  set rows {}
  if {$direction ne "input"} {
    set ends [output_ends $port]
    foreach key [edge_order [dict keys $ends]] { lappend rows out $key [dict get $ends $key] [dict get $pad_pins pad] }
  }
  if {$direction ne "output" && [dict exists $pad_pins p2c]} {
    set through [dict get $pad_pins p2c]
    set ends [input_ends $port $through]
    foreach key [edge_order [dict keys $ends]] { lappend rows in $key [dict get $ends $key] $through }
  }
  if {![llength $rows]} {
    puts $report [format "%-16s %-24s %-5s %-11s %-5s %9s %9s %9s" $name $cell - - - - - -]
    continue
  }
  foreach {side key ends pin} $rows {
    lassign $key clock edge
    set setup [expr {[dict exists $ends max] ? [get_property [dict get $ends max] slack] : ""}]
    set hold [expr {[dict exists $ends min] ? [get_property [dict get $ends min] slack] : ""}]
    set delay [expr {[dict exists $ends max] ? [arc_delay [dict get $ends max] [get_full_name $pin]] : ""}]
    puts $report [format "%-16s %-24s %-5s %-11s %-5s %9s %9s %9s" $name $cell $side $clock $edge \
      [format_ns $delay] [format_ns $setup] [format_ns $hold]]
    foreach slack [list $setup $hold] {
      if {$slack ne "" && $slack < 0} { lappend failing "$name $side $clock $edge" }
    }
  }
}
close $report
if {[llength $failing]} {
  error "[llength [lsort -unique $failing]] port budgets missed at the $corner corner, such as [lindex $failing 0] (see $build/port_timing_$corner.rpt)"
}
