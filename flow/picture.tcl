source [file dirname [info script]]/settings.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
foreach lef $lefs { read_lef $lef }
read_def $build/$stage.def
save_image -resolution 2.0 $build/$stage.png

# the small picture at the head of the README
if {[info exists ::env(FLOW_PICTURE)]} {
  save_image -width 640 $::env(FLOW_PICTURE)
}
