source [file dirname [info script]]/../flow/settings.tcl

# targets
set least_utilization 0.50
set most_utilization 0.56
set keepout_target 300.0
set least_halo 40.0
set least_column 80.0
set top_signal_layer 5

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
set def [expr {[info exists ::env(FLOW_DEF)] ? $::env(FLOW_DEF) : "$build/$stage.def"}]
foreach lef $lefs { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {double($value) / $::dbu} }
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# flow settings against the targets
if {$keepout_size != $keepout_target} { fault "keep-out set to $keepout_size um" }
if {$macro_halo < $least_halo} { fault "macro halo set to $macro_halo um" }
if {$east_column < $least_column} { fault "east column set to $east_column um" }
foreach layer [split $signal_layers -] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < 1 || $level > $top_signal_layer} { fault "signal layer $layer" }
}

# utilization of the core less the keep-out
set core [$block getCoreArea]
lassign [corners $core] core_x1 core_y1 core_x2 core_y2
set cells 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set usable [expr {[um [$core dx]] * [um [$core dy]] - $keepout_target ** 2}]
set used [expr {($cells + $macro_area) / $usable}]
if {$used < $least_utilization || $used > $most_utilization} { fault [format "utilization %.1f%%" [expr {100 * $used}]] }

# keep-out at the core's south-west corner
set keepout [list $core_x1 $core_y1 [expr {$core_x1 + round($keepout_target * $dbu)}] [expr {$core_y1 + round($keepout_target * $dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [overlaps [corners [$inst getBBox]] $keepout]} { fault "[$inst getName] lies in the keep-out" }
}
foreach row [$block getRows] {
  if {[overlaps [corners [$row getBBox]] $keepout]} { fault "row [$row getName] crosses the keep-out" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set level [$layer getRoutingLevel]
      if {$level >= 1 && $level <= 5 && [overlaps [corners $box] $keepout]} { fault "[$net getName] has [$layer getName] in the keep-out" }
    }
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [corners [$blockage getBBox]] eq $keepout} { set hard 1 }
}
if {!$hard} { fault "no hard placement blockage covers the keep-out" }
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[corners [$obstruction getBBox]] eq $keepout} { lappend blocked [[[$obstruction getBBox] getTechLayer] getName] }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $blocked} { fault "no $layer routing blockage covers the keep-out" }
}

# pads on their sides and slots
lassign [corners [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set pitch [expr {(([um $die_x2] - [um $die_x1]) - 2 * ($sealring_offset + $bondpad_size + $pad_depth)) / $pad_slots}]
dict for {side slots} $pad_sides {
  set slot 0
  foreach name $slots {
    if {$name ne "-"} {
      set inst ""
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[[[$iterm getInst] getMaster] isPad]} { set inst [$iterm getInst] }
        }
      } else {
        foreach candidate [$block getInsts] {
          if {[string match u_pad_$name.* [$candidate getName]] && [[$candidate getMaster] isPad]} { set inst $candidate }
        }
      }
      if {$inst eq ""} {
        fault "no pad for $name"
      } else {
        lassign [corners [$inst getBBox]] x1 y1 x2 y2
        set centre [dict get {north 0 south 0 east 1 west 1} $side]
        set along [expr {$centre ? ([um $y1] + [um $y2]) / 2 : ([um $x1] + [um $x2]) / 2}]
        set expected [expr {$sealring_offset + $bondpad_size + $pad_depth + ($slot + 0.5) * $pitch}]
        set found [expr {$y1 >= $core_y2 ? "north" : ($y2 <= $core_y1 ? "south" : ($x1 >= $core_x2 ? "east" : "west"))}]
        if {$found ne $side} { fault "$name is on the $found side, not the $side" }
        if {abs($along - $expected) > 1.0} { fault "$name is not in $side slot [expr {$slot + 1}]" }
      }
    }
    incr slot
  }
}

# Each macro's pins, on its bottom edge, face rows of logic within twice the halo, and no
# macro stands in the east column or round the north-east corner.
set column_x [expr {$core_x2 - round($least_column * $dbu)}]
set corner_y [expr {$core_y2 - round($least_column * $dbu)}]
set middle_x [expr {($core_x1 + $core_x2) / 2}]
set reach [expr {round(2 * $least_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  lassign [corners [$inst getBBox]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 - MY { set front [list $x1 [expr {$y1 - $reach}] $x2 $y1] }
    MX - R180 { set front [list $x1 $y2 $x2 [expr {$y2 + $reach}]] }
    default { set front {}; fault "$name turned [$inst getOrient]" }
  }
  if {[llength $front]} {
    set rows 0
    foreach row [$block getRows] { if {[overlaps [corners [$row getBBox]] $front]} { incr rows } }
    if {!$rows} { fault "$name faces no logic" }
  }
  if {$x2 > $column_x || ($y2 > $corner_y && $x2 > $middle_x)} { fault "$name stands in the east column" }
  set halo [list [expr {$x1 - round($least_halo * $dbu)}] [expr {$y1 - round($least_halo * $dbu)}] [expr {$x2 + round($least_halo * $dbu)}] [expr {$y2 + round($least_halo * $dbu)}]]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isPad] || [[$other getMaster] getType] eq "COVER"} continue
    if {[overlaps [corners [$other getBBox]] $halo]} { fault "[$other getName] lies within the halo of $name" }
  }
}

# signals on Metal1 to Metal5, ports included
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} { fault "port [$bterm getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal_layer} { fault "[$net getName] routed above Metal5" }
    }
  }
}

# every flop but those on jtag_tck itself is a scan flop on the scan enable net
lassign [split $scan_enable_pin /] anchor pin
set tree [dict create [[[$block findInst $anchor] findITerm $pin] getNet] 0]
set pending [dict keys $tree]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} continue
    foreach output [$cell getITerms] {
      set next [$output getNet]
      if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $tree $next]} continue
      dict set tree $next [expr {[dict get $tree $net] ^ ($kind eq "inv")}]
      lappend pending $next
    }
  }
}
set plain 0
set loose 0
set twins [dict values $scan_twins]
set tap [tck_flops]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master] && $inst ni $tap} { incr plain }
  if {$master ni $twins} continue
  set net [[$inst findITerm SCE] getNet]
  if {![dict exists $tree $net] || [dict get $tree $net]} { incr loose }
}
if {$plain} { fault "$plain flops have no scan twin" }
if {$loose} { fault "$loose scan flops are off the scan enable net" }

puts [format "check_floorplan: %s, utilization %.1f%%, %d macros" $def [expr {100 * $used}] [llength $macros]]
if {[llength $faults]} {
  foreach text $faults { puts "FAIL $text" }
  exit 1
}
puts "check_floorplan: pass"
