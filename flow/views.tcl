source [file dirname [info script]]/settings.tcl

# One corner a session, so that each timing model carries its own corner's delays. With
# several corners loaded, the fast model would take the slow corner's clock latency.
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
read_corners $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The kit has one set of extraction rules, so the SPEFs of the three corners carry the same RC.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib

# corner-free views, with the slow session
if {$corner eq "slow"} {
  write_abstract_lef $views/$top.lef

  # bond pads, corners and pad fillers have no logic
  write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$pad_fillers] $views/$top.v
}
