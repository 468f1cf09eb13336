source [file dirname [info script]]/settings.tcl

read_libraries
read_db $build/place.odb
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins [dict values $scan_twins]
proc plain {name} { string map {\\ {}} $name }
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock tree of a flop is the clock mux or the clock port that its clock pin reaches through
# buffers, inverters and clock gates. A muxed tree is named after the port on the mux's A0.
set tree_of_net {}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
# A port reached through an odd number of inverters names an inverted tree of its own (PORT'),
# such as revision 1.2's PSRAM lane behind its mux, which a chain then crosses with a lockup latch.
proc port_behind {net} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]]} { return "[[lindex [$net getBTerms] 0] getName][expr {$inverted ? {'} : {}}]" }
    set iterm [driver $net]
    if {$iterm eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isPad]} {
      set net [[$inst findITerm pad] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
      if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] comes from [plain [$inst getName]] ([$master getName])"
    }
  }
}
proc clock_tree {net} {
  global tree_of_net
  set path {}
  while {![dict exists $tree_of_net $net]} {
    lappend path $net
    set iterm [driver $net]
    if {$iterm eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
      set tree [port_behind [[$inst findITerm pad] getNet]]
      break
    } elseif {[regexp {^sg13g2_mux2_} $master]} {
      set tree [port_behind [[$inst findITerm A0] getNet]]
      break
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock net [[lindex $path 0] getName] passes through [plain [$inst getName]] ($master)"
    }
  }
  if {![info exists tree]} { set tree [dict get $tree_of_net $net] }
  foreach step $path { dict set tree_of_net $step $tree }
  return $tree
}

# scan flops and their trees
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { error "scan flop [plain [$inst getName]] has no clock" }
  dict set flops $inst [list {*}[center $inst] [clock_tree $clock]]
}
set count [dict size $flops]
set trees {}
dict for {inst record} $flops { dict incr trees [lindex $record 2] }
puts "stitch: $count scan flops on trees [join [lmap {tree size} $trees { string cat "$tree ($size)" }] {, }]"

# Eight strips of equal flop count, west to east. Each chain climbs the west half of its strip
# and comes back down the east half, snaking across bands a few flops high.
set chains 8
set by_x [lsort -integer -index 1 [lmap inst [dict keys $flops] { list $inst [lindex [dict get $flops $inst] 0] }]]
proc serpentine {members ascending} {
  global flops dbu row_height
  if {![llength $members]} { return {} }
  set xs [lmap inst $members { lindex [dict get $flops $inst] 0 }]
  set ys [lmap inst $members { lindex [dict get $flops $inst] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu}]
  set row [expr {round($row_height * $dbu)}]
  set band [expr {max(1, round(sqrt(2.0 * $width * $height / [llength $members]) / $row)) * $row}]
  set base [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach inst $members {
    lassign [dict get $flops $inst] x y
    set index [expr {($y - $base) / $band}]
    if {!$ascending} { set index [expr {-$index}] }
    lappend keyed [list $inst $index [expr {$index % 2 ? -$x : $x}]]
  }
  lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lmap item [lrange $by_x $first $last] { lindex $item 0 }]
  set middle [expr {[llength $strip] / 2}]
  set west [serpentine [lrange $strip 0 [expr {$middle - 1}]] 1]
  set east [serpentine [lrange $strip $middle end] 0]
  set members [concat $west $east]

  # Flops of the other trees are gathered where the first of them falls, so the chain crosses
  # into each tree once and back once.
  set sizes {}
  foreach inst $members { dict incr sizes [lindex [dict get $flops $inst] 2] }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
  set groups {}
  set gathered {}
  foreach inst $members {
    set tree [lindex [dict get $flops $inst] 2]
    if {$tree eq $main} {
      lappend gathered $inst
    } else {
      if {![dict exists $groups $tree]} { lappend gathered [list group $tree] }
      dict lappend groups $tree $inst
    }
  }
  dict set order $chain [concat {*}[lmap item $gathered {
    if {[lindex $item 0] eq "group"} { dict get $groups [lindex $item 1] } else { set item }
  }]]
}

# A synchronizer's first stage is followed by its own second stage, which its output already
# feeds, so that no chain ends on a first stage or leaves one through a lockup latch.
set first_stages [lmap inst [dict keys $flops] {
  if {![string match $first_stage_pattern [plain [$inst getName]]]} continue
  set inst
}]
foreach stage $first_stages {
  set next {}
  foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [$iterm getInst]]} { lappend next [$iterm getInst] }
  }
  if {[llength $next] != 1} { error "synchronizer stage [plain [$stage getName]] feeds [llength $next] flops" }
  dict for {chain members} $order {
    set at [lsearch -exact $members [lindex $next 0]]
    if {$at >= 0} { dict set order $chain [lreplace $members $at $at] }
  }
  dict for {chain members} $order {
    set at [lsearch -exact $members $stage]
    if {$at >= 0} { dict set order $chain [linsert $members $at+1 [lindex $next 0]] }
  }
}

# balance
set lengths [lmap {chain members} $order { llength $members }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 0.02 * $shortest} { error "chain lengths $shortest to $longest differ by over 2%" }

# scan in from the panel_data[7:0] pads, whose inputs are free in test mode
proc pad_input {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] && [$inst findITerm p2c] ne "NULL"} {
      set p2c [$inst findITerm p2c]
      if {[$p2c getNet] eq "NULL"} { $p2c connect [odb::dbNet_create $::block ${port}_scan_in] }
      return [$p2c getNet]
    }
  }
  error "port $port reaches no input pad"
}

# Nets kept free of buffers in front of the pads take a scan pin too.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $::block [plain [$inst getName]]_scan_q] }
  return [$q getNet]
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set crossings {}
set latches 0
dict for {chain members} $order {
  set previous ""
  set last ""
  foreach inst $members {
    if {$last ne "" && [lindex [dict get $flops $last] 2] ne [lindex [dict get $flops $inst] 2]} {
      # The lockup latch is open while the launching flop's clock is low, so the next tree
      # sees the bit held for half a cycle after the launching edge.
      set name scan_lockup_${chain}_[incr latches]
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_reset_n]
      set held [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      join_net [$latch findITerm D] $previous
      join_net [$latch findITerm GATE_N] [[$last findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      lassign [center $last] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      dict lappend crossings $chain [list [lindex [dict get $flops $last] 2] [lindex [dict get $flops $inst] 2] $name]
      set previous $held
    }
    if {$previous ne ""} { join_net [$inst findITerm SCD] $previous }
    set previous [output_net $inst]
    set last $inst
  }

  # scan out through the mux's A1, which the RTL ties low
  set mux [$block findInst "u_core.u_test.g_scan_out\[$chain\].u_scan_out_mux.u_cell"]
  if {$mux eq "NULL"} { error "no scan out mux for chain $chain" }
  set data1 [$mux findITerm A1]
  set tied [$data1 getNet]
  $data1 disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  join_net $data1 $previous
}

# The functional constraints leave the scan-in pads untimed, so the chain heads join their pads
# only after the check for unconstrained endpoints.
check_constraints $build/stitch_constraints.rpt
dict for {chain members} $order {
  join_net [[lindex $members 0] findITerm SCD] [pad_input "panel_data\[$chain\]"]
}
puts "stitch: $chains chains of $shortest to $longest flops, $latches lockup latches"

# chain report
proc place_of {inst} { format "(%.0f, %.0f)" {*}[lmap value [center $inst] { expr {$value / $::dbu} }] }
set report [open $build/chains.rpt w]
puts $report [format "%-6s %7s  %-14s %-14s %-14s %s" chain length "scan in" "first flop at" "last flop at" crossings]
dict for {chain members} $order {
  set crossed [expr {[dict exists $crossings $chain] ? [llength [dict get $crossings $chain]] : 0}]
  puts $report [format "%-6d %7d  %-14s %-14s %-14s %d" $chain [llength $members] "panel_data\[$chain\]" \
    [place_of [lindex $members 0]] [place_of [lindex $members end]] $crossed]
}
puts $report "\nchain  first and last flop"
dict for {chain members} $order {
  puts $report [format "%-6d %s" $chain [plain [[lindex $members 0] getName]]]
  puts $report [format "%-6s %s" "" [plain [[lindex $members end] getName]]]
}
puts $report "\nchain  from tree       to tree         lockup latch"
dict for {chain list} $crossings {
  foreach crossing $list {
    puts $report [format "%-6d %-15s %-15s %s" $chain {*}$crossing]
  }
}
close $report

# The scan enable, the long links from the pads and to the scan-out muxes get their buffers here.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supplies

save_stage stitch

# bond pads, corners and pad fillers have no logic
write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$pad_fillers] $build/stitch.v
