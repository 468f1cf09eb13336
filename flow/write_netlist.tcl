source [file dirname [info script]]/settings.tcl

read_libraries
read_db $build/place.odb

# bond pads, corners and pad fillers have no logic
write_verilog -remove_cells [list bondpad_70x70 sg13g2_Corner {*}$pad_fillers] $build/place.v
