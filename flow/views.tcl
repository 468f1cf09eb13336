source [file dirname [info script]]/settings.tcl

# hand-off views of the routed chip for one corner a session, so each timing view carries its
# own corner's delays
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views
read_corners $corner
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/route_$corner.spef
write_timing_model -corner $corner $views/${top}_$corner.lib

# corner-free views, written once with the slow session
if {$corner eq "slow"} {
  write_abstract_lef $views/$top.lef
  write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$pad_fillers] $views/$top.v
  write_sdc $views/$top.sdc
}
