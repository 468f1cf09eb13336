source [file dirname [info script]]/settings.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
foreach lef $lefs { read_lef $lef }
read_def $build/$stage.def
save_image -resolution 2.0 $build/$stage.png

# The small picture at the head of the README shows the floorplan: the wires and upper layers are
# hidden, so that the macros with their halos, the keep-out and the pad ring stand out.
if {[info exists ::env(FLOW_PICTURE)]} {
  set options {}
  foreach name {Nets/Signal Nets/Power Nets/Ground Nets/Clock Layers/Metal2 Layers/Metal3 Layers/Metal4
      Layers/Metal5 Layers/TopMetal1 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1
      Layers/TopVia2} {
    lappend options -display_option [list $name false]
  }
  save_image -width 640 {*}$options $::env(FLOW_PICTURE)
}
