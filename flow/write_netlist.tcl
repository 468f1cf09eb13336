source [file dirname [info script]]/settings.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
read_libraries
read_db $build/$stage.odb

# bond pads, corners and pad fillers have no logic
write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$pad_fillers] $build/$stage.v
