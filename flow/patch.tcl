source [file dirname [info script]]/settings.tcl

# The functional ECO starts from the released database after its own ECO stage, in the build
# folder of that release, and writes to its own.
set start [file normalize $::env(FLOW_START)]
read_corners
read_db $start/eco.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $start/eco_$corner.spef
}
set_dont_use $dont_use
set block [ord::get_db_block]

proc find_object {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} { set object [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]] }
  if {$object eq "NULL"} { error "patch: no [string tolower $kind] $name in the database" }
  return $object
}

# A net that the flow keeps untouched, such as the forwarded PSRAM clock, takes the new pin
# and is kept untouched again.
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# edits written by scripts/functional_eco.py
set created {}
proc eco_create_cell {name master output net inputs} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "patch: $master could not be created as $name" }
  set wire [$block findNet $net]
  if {$wire eq "NULL"} { set wire [odb::dbNet_create $block $net] }
  [$inst findITerm $output] connect $wire
  foreach {pin source} $inputs {
    set source_net [$block findNet $source]
    if {$source_net eq "NULL"} {
      if {[string match "$::eco_prefix*" $source]} {
        set source_net [odb::dbNet_create $block $source]
      } else {
        set source_net [find_object Net $source]
      }
    }
    connect_pin [$inst findITerm $pin] $source_net
  }
  lappend ::created $inst
}

set rewired {}
proc eco_rewire {instance pin net} {
  set iterm [[find_object Inst $instance] findITerm $pin]
  set old [$iterm getNet]
  disconnect_pin $iterm
  connect_pin $iterm [find_object Net $net]
  lappend ::rewired [list $iterm $old]
}

proc eco_dead_cell {instance} {
  lappend ::dead [find_object Inst $instance]
}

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

proc net_table {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $nets
}

proc wire_table {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set wires [$net getName] [list [$wire getLength] [$wire length]] }
  }
  return $wires
}

proc count_markers {file} {
  set handle [open $file]
  set markers [read $handle]
  close $handle
  set count [regexp -all -nocase -line {^\s*violation type:} $markers]
  if {!$count && [string trim $markers] ne ""} { error "no violation could be read from $file" }
  return $count
}

set before [cell_table]
set connections [net_table]
set wires [wire_table]

# patch
set eco_prefix $::env(FLOW_ECO_PREFIX)
set dead {}
remove_fillers
set start_insts [$block getInsts]
source $build/patch_edits.tcl
puts "patch: [llength $created] cells created, [llength $rewired] pins rewired, [llength $dead] cells left without loads"

# A new AND or OR gate that drives pads becomes a NAND or NOR with a strong inverter after it.
# The pad inputs are large, and host_io kept only 3 ps of setup slack in release 1.0 behind a
# single buffer, which one more gate of the synthesized kind would have spent.
set inverting {sg13g2_and2_1 sg13g2_nand2_1 sg13g2_and2_2 sg13g2_nand2_1 sg13g2_or2_1 sg13g2_nor2_1 sg13g2_or2_2 sg13g2_nor2_1}
foreach inst $created {
  set master [[$inst getMaster] getName]
  if {![dict exists $inverting $master]} continue
  set output [$inst findITerm X]
  set pads [lmap load [[$output getNet] getITerms] { expr {[[[$load getInst] getMaster] isPad] ? $load : [continue]} }]
  if {![llength $pads]} continue
  set net [$output getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $inverting $master]] [$inst getName]_n]
  foreach pin {A B} { connect_pin [$gate findITerm $pin] [[$inst findITerm $pin] getNet] }
  set middle [odb::dbNet_create $block [$net getName]_n]
  [$gate findITerm Y] connect $middle
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster [expr {[llength $pads] > 1 ? "sg13g2_inv_8" : "sg13g2_inv_4"}]] [$inst getName]_p]
  [$driver findITerm A] connect $middle
  foreach iterm [$inst getITerms] { if {[$iterm getSigType] ni {POWER GROUND}} { disconnect_pin $iterm } }
  [$driver findITerm Y] connect $net
  odb::dbInst_destroy $inst
  set created [lreplace $created [lsearch -exact $created $inst] [lsearch -exact $created $inst] $gate $driver]
}
puts "patch: [llength $created] cells after the pad drivers"

# Cells that the patch leaves without loads stay where they are, so that no released cell moves
# or goes, and must drive nothing live.
foreach inst $dead {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [$load getInst] ni $dead} {
        error "patch: [$inst getName] still drives [[$iterm getNet] getName]"
      }
    }
  }
}

# Cells left without loads stay as spares, with their inputs moved to the nearest low tie cell so
# that they load no live net. The buffer that drove the host_io enables hung 370 um of wire on a
# flop whose path to the pads had 3 ps of slack in release 1.0.
set ties {}
foreach inst $start_insts {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} { lappend ties $inst }
}
foreach inst $dead {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach tie $ties {
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $tie; set best $distance }
  }
  set low [[$nearest findITerm L_LO] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      disconnect_pin $iterm
      $iterm connect $low
    }
  }
}

# Each new cell starts at the pins that it drives, pulled into the core for a pad, and the
# placer legalizes it with every released cell locked.
set core [$block getCoreArea]
set margin 20000
foreach inst [lreverse $created] {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { error "patch: [$inst getName] drives nothing" }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# With FLOW_ECO_TAP_UM set, a new cell that reads a released net farther than that from the net's
# driver reads it through a new buffer placed at the driver. The released cell then drives one pin
# more instead of the long wire, which on a minimum-size gate cost revision 1.3 0.3 ns of setup.
if {[info exists ::env(FLOW_ECO_TAP_UM)]} {
  set tap_distance [expr {$::env(FLOW_ECO_TAP_UM) * [$block getDbUnitsPerMicron]}]
  set taps {}
  set tapped {}
  foreach inst $created {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match "$eco_prefix*" [$net getName]]} continue
      set driver ""
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
      if {$driver eq "" || [$driver getInst] ni $start_insts} continue
      set box [$driver getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $tap_distance} continue
      set name [$net getName]
      if {![dict exists $taps $name]} {
        set number [dict size $taps]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${eco_prefix}tap$number]
        connect_pin [$buffer findITerm A] $net
        set output [odb::dbNet_create $block ${eco_prefix}tapnet$number]
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {min(max($driver_x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
          [expr {min(max($driver_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
        $buffer setPlacementStatus PLACED
        dict set taps $name $output
        lappend tapped $buffer
      }
      disconnect_pin $iterm
      $iterm connect [dict get $taps $name]
    }
  }
  if {[dict size $taps]} { lappend created {*}$tapped }
  puts "patch: [dict size $taps] released nets read through a buffer at their driver"
}

global_connect
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement -verbose

# Repair may buffer and size only what the patch added, so no released cell moves or changes.
foreach inst $start_insts { $inst setDoNotTouch 1 }
set hold_margin $eco_hold_margin
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold
repair_shift_hold
detailed_placement
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
foreach inst $start_insts { $inst setDoNotTouch 0 }

# nets whose pins changed lose their wires and are routed again
set touched {}
dict for {name pins} [net_table] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} { dict set touched $name 1 }
}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "patch: wires taken off [dict size $touched] nets"
global_route -end_incremental
global_connect
detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter 64 -verbose 1

# Long nets routed again can break the antenna rule: diodes, with the released cells locked.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  repair_antennas
  detailed_placement
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_connect
  detailed_route -output_drc $build/patch_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# changes against the released database
set after [cell_table]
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
set rerouted 0
dict for {name wire} [wire_table] {
  if {![dict exists $wires $name] || [dict get $wires $name] ne $wire} { incr rerouted }
}
set markers [count_markers $build/patch_drc.rpt]
set antennas [check_antennas -report_file $build/patch_antenna.rpt]

set report [open $build/patch_changes.rpt w]
puts $report "changes of the functional ECO against the released database, written by flow/patch.tcl\n"
foreach kind {added resized moved removed} {
  puts $report [format "%-20s %6d" "cells $kind" [llength [dict get $changes $kind]]]
}
puts $report [format "%-20s %6d" "cells without loads" [llength $dead]]
puts $report [format "%-20s %6d" "nets routed again" $rerouted]
puts $report [format "%-20s %6d" "router markers" $markers]
puts $report [format "%-20s %6d" "antenna violations" $antennas]
puts $report ""
foreach kind {added resized moved} {
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    puts $report "$kind $name [[$inst getMaster] getName] [$inst getLocation]"
  }
}
foreach name [dict get $changes removed] { puts $report "removed $name" }
foreach inst $dead { puts $report "without loads [$inst getName] [[$inst getMaster] getName]" }
close $report
if {$markers || $antennas} {
  error "$markers router markers and $antennas antenna violations after the patch (see $build/patch_drc.rpt and\
    $build/patch_antenna.rpt)"
}

save_stage patch
write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$pad_fillers] $build/patch.v
