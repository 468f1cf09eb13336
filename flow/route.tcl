source [file dirname [info script]]/settings.tcl

read_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/route_global_slack.rpt
report_worst_slack -min >> $build/route_global_slack.rpt

# Detailed routing starts only where setup is nearly met on the global routes.
if {[sta::worst_slack -max] < $route_setup_floor} {
  error "worst setup slack [format %.3f [sta::worst_slack -max]] ns on the global routes, below $route_setup_floor ns"
}

# antennas
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# Once extracted, the pad and bond pad shapes add about 1.6 pF to each port net, which delays
# the clocks from their pads against inputs that have no minimum delay. Hold is repaired again on
# the extracted wires, and the nets of new or moved cells are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_first.spef
read_spef $build/route_first.spef
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_hold
repair_shift_hold
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route: [dict size $touched] nets routed again after hold repair"
global_route -end_incremental
global_connect
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# fill cells only, since decap cells break M1.b beside wires
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# checks
set file [open $build/route_drc.rpt]
set markers [read $file]
close $file
set violations [regexp -all -nocase -line {^\s*violation type:} $markers]
if {!$violations && [string trim $markers] ne ""} { error "no violation could be read from $build/route_drc.rpt" }
set antennas [check_antennas -report_file $build/route_antenna.rpt]
set report [open $build/route_summary.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
if {$violations} { puts "route: $violations violations left by the router (see $build/route_drc.rpt)" }

save_stage route
