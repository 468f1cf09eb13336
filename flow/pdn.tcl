source [file dirname [info script]]/settings.tcl

read_libraries
read_db $build/scan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed from the supply pads, TopMetal mesh and Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the SRAMs' Metal4 supply pins, joined to the TopMetal1 mesh
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The ring reaches the pad ring's supply bus at every pad, and only the straps at the core supply
# pads are kept, so that those pads alone feed the core.
set ring [$block getCoreArea]
set feeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} { lappend feeds [$inst getBBox] }
}
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
set dropped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= [$ring xMin] - $margin && [$box xMax] <= [$ring xMax] + $margin &&
          [$box yMin] >= [$ring yMin] - $margin && [$box yMax] <= [$ring yMax] + $margin} continue
      set fed 0
      foreach pad $feeds {
        if {[$box xMin] < [$pad xMax] && [$pad xMin] < [$box xMax] && [$box yMin] < [$pad yMax] && [$pad yMin] < [$box yMax]} { set fed 1 }
      }
      if {!$fed} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "pdn: $dropped pad straps dropped outside the supply pads"

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
