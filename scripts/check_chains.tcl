source [file dirname [info script]]/../flow/settings.tcl

# targets
set chain_count 8
set most_imbalance 0.02
set most_enable_fanout 8
set first_stage_pattern *sync.stage1*

set def [expr {[info exists ::env(FLOW_DEF)] ? $::env(FLOW_DEF) : "$build/stitch.def"}]
foreach lef $lefs { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set twins [dict values $scan_twins]
set faults {}
proc fault {text} { lappend ::faults $text }
proc plain {name} { string map {\\ {}} $name }
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
proc master_of {inst} { [$inst getMaster] getName }
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

# clock trees, back from a clock pin through buffers, inverters and clock gates to a clock mux or a pad
set roots {}
proc clock_root {net} {
  if {[dict exists $::roots $net]} { return [dict get $::roots $net] }
  set start $net
  set root "a loop"
  for {set depth 0} {$depth < 100} {incr depth} {
    set iterm [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
    if {$iterm eq "NULL"} {
      set root "no clock"
      break
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[[$inst getMaster] isPad] || [regexp {^sg13g2_mux2_} $master]} {
      set root [plain [$inst getName]]
      break
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [pin_net $inst CLK]
    } else {
      set root "[plain [$inst getName]] ($master)"
      break
    }
  }
  dict set ::roots $start $root
  return $root
}

# One step back along a chain from an SCD, D or A1 pin: through buffers and inverter pairs to a
# scan flop, a lockup latch or a scan-in pad.
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return [list open] }
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return [list open] }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [pin_net $inst A]
      continue
    }
    if {$inverted} { return [list inverted $inst] }
    if {$master in $::twins && [[$iterm getMTerm] getName] eq "Q"} { return [list flop $inst] }
    if {$master eq "sg13g2_dllrq_1"} { return [list latch $inst] }
    if {[[$inst getMaster] isPad]} { return [list pad $inst] }
    return [list other $inst]
  }
  return [list open]
}

set scan_flops [lmap inst [$block getInsts] { if {[master_of $inst] ni $twins} continue; set inst }]
if {![llength $scan_flops]} { fault "no scan flops in $def" }

# each chain traced back from its scan-out mux to its scan-in pad
set on_chain {}
set lengths {}
set latch_count 0
set crossing_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set mux [find_inst "u_core.u_test.g_scan_out\[$chain\].u_scan_out_mux.u_cell"]
  if {$mux eq "NULL"} {
    fault "chain $chain has no scan-out mux"
    continue
  }
  set members {}
  set latched ""
  set tail 1
  set net [pin_net $mux A1]
  while {1} {
    lassign [source_of $net] kind inst
    if {$kind eq "latch"} {
      if {$latched ne ""} { fault "chain $chain passes two lockup latches in a row at [plain [$inst getName]]" }
      set latched $inst
      set reset [pin_net $inst RESET_B]
      set tie [expr {$reset eq "NULL" ? "NULL" : [driver $reset]}]
      if {$tie eq "NULL" || [master_of [$tie getInst]] ne "sg13g2_tiehi"} { fault "lockup latch [plain [$inst getName]] has RESET_B not tied high" }
      set net [pin_net $inst D]
      continue
    }
    if {$kind eq "flop"} {
      if {$tail && [string match $first_stage_pattern [plain [$inst getName]]]} {
        fault "chain $chain ends on the synchronizer stage [plain [$inst getName]]"
      }
      set tree [clock_root [pin_net $inst CLK]]
      if {[llength $members]} {
        set next [lindex $members 0]
        set next_tree [clock_root [pin_net $next CLK]]
        if {$tree ne $next_tree} {
          incr crossing_count
          if {$latched eq ""} {
            fault "chain $chain crosses from $tree to $next_tree after [plain [$inst getName]] without a lockup latch"
          } elseif {[clock_root [pin_net $latched GATE_N]] ne $tree} {
            fault "lockup latch [plain [$latched getName]] is not clocked from the launching tree $tree"
          }
        }
      }
      if {$latched ne ""} { incr latch_count }
      set latched ""
      set tail 0
      if {[dict exists $on_chain $inst]} {
        fault "[plain [$inst getName]] is reached twice, on chains [dict get $on_chain $inst] and $chain"
        break
      }
      dict set on_chain $inst $chain
      set members [linsert $members 0 $inst]
      set net [pin_net $inst SCD]
      continue
    }
    if {$kind eq "pad"} {
      set port ""
      set pad_net [pin_net $inst pad]
      if {$pad_net ne "NULL" && [llength [$pad_net getBTerms]]} { set port [[lindex [$pad_net getBTerms] 0] getName] }
      if {$port ne "panel_data\[$chain\]"} { fault "chain $chain starts at the pad of '$port'" }
      if {$latched ne ""} { fault "chain $chain starts with a lockup latch" }
      break
    }
    set where [expr {[llength $members] ? "before [plain [[lindex $members 0] getName]]" : "at its scan-out mux"}]
    switch $kind {
      open     { fault "chain $chain is open $where" }
      inverted { fault "chain $chain inverts $where" }
      default  { fault "chain $chain reaches [plain [$inst getName]] ([master_of $inst]) $where" }
    }
    break
  }
  lappend lengths [llength $members]
}

# every scan flop on exactly one chain, and the chains balanced
set missing [lmap inst $scan_flops { if {[dict exists $on_chain $inst]} continue; plain [$inst getName] }]
if {[llength $missing]} { fault "[llength $missing] scan flops are on no chain, such as [lrange $missing 0 2]" }
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
if {[llength $lengths] != $chain_count} { fault "[llength $lengths] chains traced, not $chain_count" }
if {$longest - $shortest > $most_imbalance * $shortest} { fault "chain lengths $shortest to $longest differ by over 2%" }
set latches [llength [lmap inst [$block getInsts] { if {[master_of $inst] ne "sg13g2_dllrq_1"} continue; set inst }]]
if {$latches != $latch_count} { fault "$latches lockup latches in the design, $latch_count on the chains" }

# scan enable from the anchor buffer through a buffer tree, in phase, to every SCE pin
lassign [split $scan_enable_pin /] anchor pin
set anchor [find_inst $anchor]
set enable_in_phase {}
set enable_buffers 0
set widest 0
if {$anchor eq "NULL"} {
  fault "no scan enable anchor $scan_enable_pin"
} else {
  set pending [list [pin_net $anchor $pin]]
  dict set enable_in_phase [lindex $pending 0] 1
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set cell [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [master_of $cell] -> kind]} continue
      set next [pin_net $cell [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {$next eq "NULL" || [dict exists $enable_in_phase $next]} continue
      dict set enable_in_phase $next [expr {[dict get $enable_in_phase $net] ^ ($kind eq "inv")}]
      lappend pending $next
      incr enable_buffers
    }
    set widest [expr {max($widest, $fanout)}]
  }
  if {$widest > $most_enable_fanout} { fault "a scan enable net drives $widest pins, over $most_enable_fanout" }
  set loose 0
  foreach inst $scan_flops {
    set net [pin_net $inst SCE]
    if {![dict exists $enable_in_phase $net] || ![dict get $enable_in_phase $net]} { incr loose }
  }
  if {$loose} { fault "$loose scan flops do not receive the scan enable in phase" }
}

puts [format "check_chains: %s, %d chains of %d to %d flops, %d tree crossings, %d lockup latches" \
  $def [llength $lengths] $shortest $longest $crossing_count $latch_count]
puts [format "check_chains: scan enable to %d flops through %d buffers and inverters, fanout at most %d" \
  [llength $scan_flops] $enable_buffers $widest]
if {[llength $faults]} {
  foreach text [lrange $faults 0 19] { puts "FAIL $text" }
  if {[llength $faults] > 20} { puts "FAIL and [expr {[llength $faults] - 20}] more" }
  exit 1
}
puts "check_chains: pass"
