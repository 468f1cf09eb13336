source [file dirname [info script]]/settings.tcl

read_libraries
read_db $build/floorplan.odb
set block [ord::get_db_block]

# scan enable net from the anchor buffer
lassign [split $scan_enable_pin /] anchor pin
set anchor [$block findInst $anchor]
if {$anchor eq "NULL"} { error "no scan enable anchor $scan_enable_pin" }
set scan_enable [[$anchor findITerm $pin] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$anchor findITerm $pin] connect $scan_enable
}

# The scan twin has the pins of the plain flop and SCD and SCE besides, so the flop is rebuilt
# under its own name with every net in place.
set plain [tck_flops]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master] || $inst in $plain} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
  dict for {term net} $nets { [$twin findITerm $term] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [llength $plain] on jtag_tck left plain"
if {!$swapped} { error "no flop was swapped" }

save_stage scan
