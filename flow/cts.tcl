source [file dirname [info script]]/settings.tcl

read_corners
read_db $build/$::env(FLOW_INPUT).odb
read_constraints $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The strips that held the pad flops in front of their pads have done their work. Tree, repair
# and hold buffers join no group, and legalizing beside a strip left some of its flops outside
# their region, so the strips go before the tree is built.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# the first cell above a clock net that is not a buffer or inverter of the tree
proc tree_root {net} {
  while {[set inst [driver $net]] ne "" && [is_tree_cell $inst]} {
    set net [[input_pin $inst] getNet]
  }
  return $inst
}

# register clock pins below a net, through the tree but not through other gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_tree_cell $inst]} {
      lappend sinks {*}[tree_sinks [output_net $inst]]
    } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
  expr {$sum / [llength $iterms]}
}

proc add_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# Placement keeps every net on a pad flop as it is, the clk pad's net and jtag_trst_n among them.
# Clock nets and nets beyond the fanout limit must be buffered.
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  if {[llength [$net getITerms]] > $max_fanout + 1} {
    $net setDoNotTouch 0
    continue
  }
  foreach iterm [$net getITerms] {
    if {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      $net setDoNotTouch 0
      break
    }
  }
}

# PSRAM pad flops on a branch of their own, so that CK and the data it strobes leave the tree
# together
set psram_pins [get_pins [lmap name {psram_ck_q psram_ce_n_q psram_dq_q psram_dq_oe_q psram_dqs_q psram_dqs_oe_q} {
  set name u_core.u_memport.u_psram_seq.$name*/CLK
}]]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $psram_pins -buffer_name psram_clock_root -net_name psram_clock

clock_tree_synthesis -sink_clustering_size $max_fanout -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A unit's gate sits about 0.8 ns above its flops (slow corner), too close for the SRAMs' lead.
# Their clock pins therefore leave the tree and hang on a copy of the gate, with the same enables,
# whose clock is taken from the top of the tree. A buffer beside the copy drives a chain of
# repeaters to a buffer beside each macro, and delay cells ahead of the chains bring the lead down
# to its aim.
set branches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [lmap iterm [$inst getITerms] {
    if {![regexp {CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  set gate [tree_root [[lindex $pins 0] getNet]]
  if {$gate eq "" || [$gate findITerm GCLK] eq "NULL"} { error "[$inst getName] is clocked from no clock gate" }
  dict lappend branches $gate [list $inst $pins]
}

# the highest net of the tree above a pin with the same polarity
proc tree_top {iterm} {
  set net [$iterm getNet]
  set tap $net
  set inversions 0
  while {[set inst [driver $net]] ne "" && [is_tree_cell $inst]} {
    if {[string match *inv* [[$inst getMaster] getName]]} { incr inversions }
    set net [[input_pin $inst] getNet]
    if {$inversions % 2 == 0} { set tap $net }
  }
  return $tap
}

set leads {}
set old_nets {}
set added {}
set dbu [$block getDbUnitsPerMicron]
dict for {gate macros} $branches {
  set flops [tree_sinks [[$gate findITerm GCLK] getNet]]
  set tap [tree_top [$gate findITerm CLK]]
  lassign [[driver $tap] getLocation] x y
  set copy [add_buffer [[$gate getMaster] getName] [string map {.u_cell .u_macro_cell} [$gate getName]] $x $y]
  foreach term {GATE SCE} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
  [$copy findITerm CLK] connect $tap
  set unit [lindex [split [$gate getName] .] 1]
  set gated [odb::dbNet_create $block ${unit}_macro_gated_clock]
  [$copy findITerm GCLK] connect $gated
  set branch [add_buffer sg13g2_buf_16 ${unit}_macro_clock_root $x $y]
  [$branch findITerm A] connect $gated
  set trunk [odb::dbNet_create $block ${unit}_macro_clock]
  [$branch findITerm X] connect $trunk
  foreach entry $macros {
    lassign $entry macro pins
    set name [lindex [split [$macro getName] .] 2]
    set box [[lindex $pins 0] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    set repeaters [expr {int($distance / ($macro_clock_wire * $dbu))}]
    set feed $trunk
    for {set index 1} {$index <= $repeaters} {incr index} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set repeater [add_buffer sg13g2_buf_16 ${unit}_${name}_clock_repeater$index \
        [expr {$x + $share * ([$box xMin] - $x)}] [expr {$y + $share * ([$box yMin] - $y)}]]
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block ${unit}_${name}_clock_wire$index]
      [$repeater findITerm X] connect $feed
    }
    set leaf [add_buffer sg13g2_buf_4 ${unit}_${name}_clock_leaf [$box xMin] [$box yMin]]
    [$leaf findITerm A] connect $feed
    set net [odb::dbNet_create $block ${unit}_${name}_clock]
    [$leaf findITerm X] connect $net
    foreach pin $pins {
      lappend old_nets [$pin getNet]
      $pin disconnect
      $pin connect $net
    }
  }
  dict set leads $gate [list $branch $flops [concat {*}[lmap entry $macros { lindex $entry 1 }]]]
}

# tree buffers left without loads
foreach net [lsort -unique $old_nets] {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [driver $net]
    if {$inst eq "" || ![is_tree_cell $inst]} break
    set above [[input_pin $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc lead {flops pins} {
  expr {[mean_arrival $flops] - [mean_arrival $pins]}
}

settle
set report [open $build/cts_macro_clock.rpt w]
puts $report "clock gate                                   flops  flop arrival  macro arrival  lead (ns)  delay cells"
dict for {gate entry} $leads {
  lassign $entry branch flops pins
  set input [$branch findITerm A]
  for {set stage 0} {$stage < 12 && [lead $flops $pins] > $macro_clock_lead + $macro_clock_tolerance} {incr stage} {
    set net [$input getNet]
    lassign [$branch getLocation] x y
    set delay [add_buffer sg13g2_dlygate4sd1_1 [$branch getName]_delay$stage $x $y]
    [input_pin $delay] connect $net
    set inner [odb::dbNet_create $block [$branch getName]_delay${stage}_out]
    [$delay findITerm X] connect $inner
    $input disconnect
    $input connect $inner
    settle
  }
  set lead [lead $flops $pins]
  puts $report [format "%-44s %6d %13.3f %14.3f %10.3f %12d" [$gate getName] [llength $flops] \
    [mean_arrival $flops] [mean_arrival $pins] $lead $stage]
  if {abs($lead - $macro_clock_lead) > $macro_clock_tolerance} {
    puts "cts: the macros below [$gate getName] lead its flops by [format %.3f $lead] ns"
  }
}
set arrivals [lsort -real [lmap pin $psram_pins { get_property $pin arrival_max_rise }]]
puts $report [format "\npsram pad flops %d, clock arrival %.3f to %.3f ns" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
close $report

foreach inst $added { $inst setDoNotTouch 1 }
global_connect

# Budgets that the constraints give at the mean clock arrival follow the tree once it is built.
# The port budgets as written count from the clock ports, so for them this changes nothing.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_hold
repair_shift_hold
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew > $build/cts_skew.rpt
report_cts -out_file $build/cts_tree.rpt
save_stage cts
