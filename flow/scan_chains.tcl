source [file dirname [info script]]/settings.tcl

set stage $::env(FLOW_STAGE)
set folder $::env(FLOW_VIEWS)/scan
set chain_count 8
read_db $build/$stage.odb

set block [ord::get_db_block]
set twins [dict values $scan_twins]
set faults {}
proc fault {text} { lappend ::faults $text }
proc plain {name} { string map {\\ {}} $name }
proc master_of {inst} { [$inst getMaster] getName }
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
proc port_of_pad {pad} {
  set net [pin_net $pad pad]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} { return "" }
  [lindex [$net getBTerms] 0] getName
}

# slot of each port, as the pad ring places it
set slot_of {}
dict for {side names} $pad_sides {
  set slot 0
  foreach name $names { dict set slot_of $name "$side slot [incr slot]" }
}

# lengths and crossings as stitching recorded them
set recorded {}
set report [open $build/chains.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\d+)\s+(\d+)\s+panel_data\[\d+\]\s.*\s(\d+)$} $line -> chain length crossings]} {
    dict set recorded $chain [list $length $crossings]
  }
}
close $report
if {[dict size $recorded] != $chain_count} { fault "chains.rpt records [dict size $recorded] chains, not $chain_count" }

# Repeaters and hold delay cells sit on the scan links of the routed chip. A link may pass
# inverters only in pairs.
set repeater {^sg13g2_(buf|inv|dlygate4sd[123])_}

proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} { return [list open] }
    set iterm [driver $net]
    if {$iterm eq "NULL"} { return [list open] }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp $::repeater $master -> kind]} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [input_net $inst]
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

proc pad_after {net} {
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isPad] && [[$iterm getMTerm] getName] eq "c2p"} {
        if {!$inverted} { return $inst }
        continue
      }
      if {[regexp $::repeater [master_of $inst] -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
          }
        }
      }
    }
  }
  return NULL
}

# clock tree of a flop, named by the port behind its clock mux or clock pad, with ' where the
# mux takes the port through an odd number of inverters (as stitching names it)
set tree_of {}
proc port_behind {net} {
  set inverted 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "[[lindex [$net getBTerms] 0] getName][expr {$inverted ? {'} : {}}]" }
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} { return "[port_of_pad $inst][expr {$inverted ? {'} : {}}]" }
    if {[regexp {^sg13g2_inv_} [master_of $inst]]} { set inverted [expr {!$inverted}] }
    set net [input_net $inst]
  }
  return "?"
}
proc clock_tree {net} {
  set start $net
  if {[dict exists $::tree_of $start]} { return [dict get $::tree_of $start] }
  set tree "?"
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[[$inst getMaster] isPad]} {
      set tree [port_of_pad $inst]
      break
    } elseif {[regexp {^sg13g2_mux2_} $master]} {
      set tree [port_behind [pin_net $inst A0]]
      break
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [input_net $inst]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [pin_net $inst CLK]
    } else {
      break
    }
  }
  dict set ::tree_of $start $tree
  return $tree
}

# each chain traced back from its scan-out mux to its scan-in pad
set scan_flops [lmap inst [$block getInsts] { if {[master_of $inst] ni $twins} continue; set inst }]
set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "panel_data\[$chain\]"
  set scan_out "panel_data\[[expr {$chain + 8}]\]"
  set mux [find_inst "u_core.u_test.g_scan_out\[$chain\].u_scan_out_mux.u_cell"]
  if {$mux eq "NULL"} {
    fault "chain $chain has no scan-out mux"
    continue
  }
  set pad [pad_after [pin_net $mux X]]
  if {$pad eq "NULL" || [port_of_pad $pad] ne $scan_out} {
    fault "chain $chain: the scan-out mux does not reach the pad of $scan_out"
  }

  set members {}
  set latches {}
  set latched ""
  set net [pin_net $mux A1]
  while {1} {
    lassign [source_of $net] kind inst
    set where [expr {[llength $members] ? "before [plain [[lindex $members 0] getName]]" : "at its scan-out mux"}]
    if {$kind eq "latch"} {
      set latched $inst
      set net [pin_net $inst D]
      continue
    }
    if {$kind eq "flop"} {
      if {[dict exists $on_chain $inst]} {
        fault "chain $chain reaches [plain [$inst getName]] again, which chain [dict get $on_chain $inst] holds"
        break
      }
      dict set on_chain $inst $chain
      if {$latched ne ""} {
        lappend latches [list $latched $inst [lindex $members 0]]
        set latched ""
      }
      set members [linsert $members 0 $inst]
      set net [pin_net $inst SCD]
      continue
    }
    if {$kind eq "pad"} {
      if {[port_of_pad $inst] ne $scan_in} { fault "chain $chain starts at the pad of '[port_of_pad $inst]', not $scan_in" }
      if {$latched ne ""} { fault "chain $chain starts with the lockup latch [plain [$latched getName]]" }
      break
    }
    switch $kind {
      open     { fault "chain $chain is open $where" }
      inverted { fault "chain $chain inverts $where" }
      default  { fault "chain $chain reaches [plain [$inst getName]] ([master_of $inst]) $where" }
    }
    break
  }

  if {[dict exists $recorded $chain]} {
    lassign [dict get $recorded $chain] length crossings
    if {[llength $members] != $length} { fault "chain $chain has [llength $members] flops, stitching recorded $length" }
    if {[llength $latches] != $crossings} { fault "chain $chain has [llength $latches] lockup latches, stitching recorded $crossings crossings" }
  }
  dict set chains $chain [list $scan_in $scan_out $members [lreverse $latches]]
}

set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missing} { fault "$missing of [llength $scan_flops] scan flops are on no chain" }

if {[llength $faults]} {
  foreach text $faults { puts "FAIL $text" }
  exit 1
}

# chain files, position 1 next to the scan input
file delete -force $folder
file mkdir $folder
set summary [open $folder/chains.txt w]
puts $summary "# written by make views (flow/scan_chains.tcl), traced from $stage.odb"
puts $summary [format "%-6s %-16s %-18s %-17s %-19s %7s  %s" chain "scan in" "slot" "scan out" "slot" length "lockup latches"]
dict for {chain record} $chains {
  lassign $record scan_in scan_out members latches
  set length [llength $members]
  set position {}
  set index 0
  foreach inst $members { dict set position $inst [incr index] }

  set file [open $folder/chain$chain.txt w]
  puts $file "# written by make views (flow/scan_chains.tcl), traced from $stage.odb"
  puts $file "chain      $chain"
  puts $file "scan in    $scan_in ([dict get $slot_of $scan_in])"
  puts $file "scan out   $scan_out ([dict get $slot_of $scan_out])"
  puts $file "length     $length"
  puts $file "order      position 1 next to the scan input, position $length next to the scan output"
  set names {}
  foreach latch $latches {
    lassign $latch cell before after
    set from [clock_tree [pin_net $before CLK]]
    set to [clock_tree [pin_net $after CLK]]
    puts $file [format "lockup     %s between positions %d and %d (%s to %s)" \
      [plain [$cell getName]] [dict get $position $before] [dict get $position $after] $from $to]
    lappend names [plain [$cell getName]]
  }
  puts $file "\nposition  tree        instance"
  foreach inst $members {
    puts $file [format "%-9d %-11s %s" [dict get $position $inst] [clock_tree [pin_net $inst CLK]] [plain [$inst getName]]]
  }
  close $file

  puts $summary [format "%-6d %-16s %-18s %-17s %-19s %7d  %s" $chain $scan_in [dict get $slot_of $scan_in] \
    $scan_out [dict get $slot_of $scan_out] $length [expr {[llength $names] ? [join $names {, }] : "none"}]]
  dict set lengths $chain $length
}
close $summary

# flush of the shift simulation and its expected output
proc flush_in {length cycle} {
  if {$cycle >= 2 * $length} { return 0 }
  if {$cycle >= $length} { return [expr {($cycle - $length) % 4 < 2}] }
  expr {$cycle % 4 >= 2}
}
proc flush_out {length cycle} {
  if {$cycle < $length || $cycle >= 3 * $length} { return X }
  flush_in $length [expr {$cycle - $length}]
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set cycles [expr {3 * $longest}]
set shown 40

set file [open $folder/flush.txt w]
puts $file "# written by make views (flow/scan_chains.tcl) for the chains traced from $stage.odb"
puts $file "clk at 25 MHz, host_cs_n high (shift) from cycle 0 to [expr {$cycles - 1}]"
puts $file "inputs change 0 to 16 ns after each rising clk edge, outputs are valid from 16 ns before the next"
puts $file ""
puts $file "for a chain of L flops, in cycle c (from 0):"
puts $file "  scan in   c < L: 0011 repeated (1 when c mod 4 is 2 or 3)"
puts $file "            L <= c < 2L: 1100 repeated (1 when (c - L) mod 4 is 0 or 1)"
puts $file "            c >= 2L: 0"
puts $file "  scan out  L <= c < 3L: the scan-in bit of cycle c - L"
puts $file "            otherwise not compared (X)"
puts $file ""
puts $file "the first $shown cycles of each window, earliest first"
dict for {chain length} $lengths {
  set in ""
  set out ""
  set tail ""
  for {set offset 0} {$offset < $shown} {incr offset} {
    append in [flush_in $length $offset]
    append out [flush_out $length [expr {$length + $offset}]]
    append tail [flush_out $length [expr {2 * $length + $offset}]]
  }
  puts $file [format "chain %d  L = %d  in from cycle 0:      %s" $chain $length $in]
  puts $file [format "%-20s out from cycle %-5d %s" "" $length $out]
  puts $file [format "%-20s out from cycle %-5d %s" "" [expr {2 * $length}] $tail]
}
close $file

set file [open $folder/flush_vectors.txt w]
puts $file "# written by make views (flow/scan_chains.tcl) for the chains traced from $stage.odb"
puts $file "# one line a clk cycle at 25 MHz, host_cs_n high throughout, rst_n and jtag_trst_n high, host_sclk low"
puts $file "# columns: cycle, panel_data\[7:0\] driven, panel_data\[15:8\] expected (X not compared), bit 7 and bit 15 first"
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set in ""
  set out ""
  for {set chain 7} {$chain >= 0} {incr chain -1} {
    append in [flush_in [dict get $lengths $chain] $cycle]
    append out [flush_out [dict get $lengths $chain] $cycle]
  }
  puts $file [format "%5d %s %s" $cycle $in $out]
}
close $file

puts "scan_chains: $chain_count chains of [tcl::mathfunc::min {*}[dict values $lengths]] to $longest flops traced from $stage.odb into $folder"
