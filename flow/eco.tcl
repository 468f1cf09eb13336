source [file dirname [info script]]/settings.tcl

read_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
set_dont_use $dont_use
set block [ord::get_db_block]

# A hold margin from the environment is for trials on a copy of the build. The stage's digest
# does not see it.
set hold_margin $eco_hold_margin
if {[info exists ::env(FLOW_HOLD_MARGIN)]} { set hold_margin $::env(FLOW_HOLD_MARGIN) }
puts "eco: hold margin $hold_margin ns"

# cells by name, without fillers
proc cell_table {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::filler_cells} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
  return $cells
}

# signal nets by name, with their pins
proc net_table {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $nets
}

# wire length and segment count by net, to tell which nets were routed again
proc wire_table {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires [$net getName] [list [$wire getLength] [$wire length]] }
  }
  return $wires
}

proc compare {before after} {
  set changes [dict create added {} resized {} moved {} removed {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex $cell 0] ne [lindex [dict get $before $name] 0]} {
      dict lappend changes resized $name
    } elseif {$cell ne [dict get $before $name]} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} { dict lappend changes removed $name }
  }
  return $changes
}

proc count_markers {file} {
  set handle [open $file]
  set markers [read $handle]
  close $handle
  set count [regexp -all -nocase -line {^\s*violation type:} $markers]
  if {!$count && [string trim $markers] ne ""} { error "no violation could be read from $file" }
  return $count
}

# The report is written first, so that a stage stopped by markers or antennas still has it.
proc report_changes {changes nets markers antennas} {
  set report [open $::build/eco_changes.rpt w]
  puts $report "changes of the ECO, written by flow/eco.tcl\n"
  foreach kind {added resized moved removed} {
    puts $report [format "%-20s %6d" "cells $kind" [llength [dict get $changes $kind]]]
  }
  puts $report [format "%-20s %6d" "nets routed again" $nets]
  puts $report [format "%-20s %6d" "router markers" $markers]
  puts $report [format "%-20s %6d" "antenna violations" $antennas]
  puts $report ""
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      set inst [[ord::get_db_block] findInst $name]
      puts $report "$kind $name [[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  foreach name [dict get $changes removed] { puts $report "removed $name" }
  close $report
  if {$markers || $antennas} {
    error "$markers router markers and $antennas antenna violations after the ECO (see $::build/eco_drc.rpt and\
      $::build/eco_antenna.rpt)"
  }
}

proc write_netlist {} {
  write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$::pad_fillers] $::build/eco.v
}

set before [cell_table]
set connections [net_table]
set wires [wire_table]

# Hold repair finds no room for its cells between fillers, so they go first. The routes follow
# every edit from here on.
remove_fillers
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold
repair_shift_hold

# Scan enable is constant in the functional mode, so its tree's loads are first checked in a
# capture mode that leaves it to its port. Sign-off reads the slow corner with 1.12 times the
# nominal capacitance of the extraction rules, so a level may repair that mode's loads with the
# margin in percent that the file FLOW_SCAN_CAP_FILE holds. Revision 1.4 was signed off without it.
# Only the buffers and inverters of that tree may change, since the margin would also resize
# functional cells that the functional mode has already judged.
if {[info exists ::env(FLOW_SCAN_CAP_FILE)] && $::env(FLOW_SCAN_CAP_FILE) ne ""} {
  set handle [open $root/$::env(FLOW_SCAN_CAP_FILE)]
  set cap_margin [string trim [read $handle]]
  close $handle

  # scan-enable tree, from the anchor's output through buffers and inverters
  set tree {}
  set anchor [$block findInst [lindex [split $scan_enable_pin /] 0]]
  set nets [list [[$anchor findITerm [lindex [split $scan_enable_pin /] 1]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $tree $inst]} continue
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      dict set tree $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  puts "eco: [dict size $tree] buffers and inverters in the scan-enable tree"

  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $tree $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design -cap_margin $cap_margin
  foreach inst $held { $inst setDoNotTouch 0 }
}

# Unchanged, the routed database is passed on as it is and nothing is routed again. Its router
# and antenna counts are those of the route stage.
set changes [compare $before [cell_table]]
if {![llength [concat {*}[dict values $changes]]] && [net_table] eq $connections} {
  puts "eco: the repairs changed no cell and no connection, so the routed design is passed on unchanged\
    and nothing is routed again"
  set handle [open $build/route_summary.rpt]
  set summary [read $handle]
  close $handle
  if {![regexp {router violations (\d+)\s+antenna violations (\d+)} $summary -> markers antennas]} {
    error "no router or antenna count could be read from $build/route_summary.rpt"
  }
  foreach name {route_drc.rpt route_antenna.rpt} {
    file copy -force $build/$name $build/[string map {route eco} $name]
  }
  report_changes $changes 0 $markers $antennas
  foreach name {route.odb route.def} {
    file copy -force $build/$name $build/[string map {route eco} $name]
  }

  # fillers back, as in the routed netlist
  filler_placement $filler_cells
  write_netlist
  exit
}

# Only new and resized cells are placed again, the others stay locked where they are.
set current [cell_table]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [dict get $current $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets of changed cells and nets whose pins changed
set changes [compare $before [cell_table]]
set touched {}
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
dict for {name pins} [net_table] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength [dict get $changes added]] cells added, [llength [dict get $changes resized]] resized,\
  [llength [dict get $changes moved]] moved, [llength [dict get $changes removed]] removed;\
  wires taken off [dict size $touched] nets"
global_route -end_incremental
global_connect
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The repairs also take the wires off nets that they tried and left as they were, so the nets
# routed again are counted from the wires.
set rerouted 0
dict for {name wire} [wire_table] {
  if {![dict exists $wires $name] || [dict get $wires $name] ne $wire} { incr rerouted }
}
puts "eco: $rerouted nets routed again"

# checks
set markers [count_markers $build/eco_drc.rpt]
set antennas [check_antennas -report_file $build/eco_antenna.rpt]
report_changes $changes $rerouted $markers $antennas

save_stage eco
write_netlist
