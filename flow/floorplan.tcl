source [file dirname [info script]]/settings.tcl

read_libraries
read_verilog $build/synth/$top.v
link_design $top
read_constraints $sdc
check_constraints $build/floorplan_constraints.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master isCore]} {
    set area [master_area $master]
    if {[dict exists $scan_twins [$master getName]]} {
      set area [master_area [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]]
      incr flops
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is fixed since the RTL freeze. It was sized to hold the cells and macros at 52%
# of the core less the keep-out, and a netlist that leaves the 50 to 56% of the plan stops here.
set free_area [expr {$core_width * $core_height - $keepout_size ** 2}]
set start_utilization [expr {($cell_area + $macro_area) / $free_area}]
if {$start_utilization < 0.50 || $start_utilization > 0.56} {
  error [format "floorplan: %.1f%% of the fixed core, outside 50 to 56%%" [expr {100 * $start_utilization}]]
}

# The die is set by the pad ring, unless the core needs more room than twenty slots leave. The
# pitch stays a whole number of microns, so that the I/O fillers close every gap.
set ring_depth [expr {$sealring_offset + $bondpad_size + $pad_depth}]
set pad_pitch [expr {max($pad_pitch, ceil((max($core_width, $core_height) + 2 * $core_to_pads) / $pad_slots))}]
set die [expr {2 * $ring_depth + $pad_slots * $pad_pitch}]
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
set core [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "floorplan: %d flops, cells %.0f um2 after scan, macros %.0f um2, %.1f%% of the core less the keep-out" \
  $flops $cell_area $macro_area [expr {100 * $start_utilization}]]
puts [format "floorplan: die %.0f um square, core %.2f x %.2f um at (%.2f, %.2f), pad pitch %.2f um" \
  $die $core_width $core_height $core_x $core_y $pad_pitch]

initialize_floorplan -die_area [list 0 0 $die $die] -core_area $core -site $site
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch [lindex $track_pitch 0] -y_offset 0 -y_pitch [lindex $track_pitch 1]
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset [expr {$sealring_offset + $bondpad_size}]

proc pad_instance {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
    }
    error "port $name reaches no pad"
  }
  set found [lmap inst [$::block getInsts] {
    if {![string match u_pad_$name.* [$inst getName]] || ![[$inst getMaster] isPad]} continue
    set inst
  }]
  if {[llength $found] != 1} { error "no single supply pad for $name" }
  return [lindex $found 0]
}

set rows {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST}
set placed_pads {}
dict for {side slots} $pad_sides {
  if {[llength $slots] != $pad_slots} { error "$side side lists [llength $slots] slots" }
  set slot 0
  foreach name $slots {
    if {$name ne "-"} {
      set inst [pad_instance $name]
      set width [microns [[$inst getMaster] getWidth]]
      set location [expr {$ring_depth + $slot * $pad_pitch + floor(($pad_pitch - $width) / 2)}]
      place_pad -row [dict get $rows $side] -location $location [$inst getName]
      lappend placed_pads $inst
    }
    incr slot
  }
}
set pads [lmap inst [$block getInsts] { if {![[$inst getMaster] isPad]} continue; set inst }]
if {[llength $pads] != [llength $placed_pads]} {
  error "[llength $pads] pads in the netlist, [llength $placed_pads] in the pad table"
}

place_corners sg13g2_Corner
dict for {side row} $rows { place_io_fill -row $row {*}$pad_fillers }
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -$bondpad_size] [lmap inst $pads { $inst getName }]
remove_io_rows

# Signal ports sit on their bond pads in Metal5, the top signal layer, and supply ports stay on
# TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach box $boxes { odb::dbBox_create $bpin $metal5 {*}$box }
  }
}

# macros, by role on the data flow
proc macro {pattern} {
  set found [lmap inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} { error "[llength $found] macros match $pattern" }
  return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
  set x [expr {[lindex $::core 0] + floor($x / $::site_width) * $::site_width}]
  set y [expr {[lindex $::core 1] + floor($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set dl_fifo [macro *u_host.u_dl_fifo*]
set fb_way0 [macro *u_blend.u_fb_way0*]
set fb_way1 [macro *u_blend.u_fb_way1*]
set line_fifo [macro *u_memport.u_line_fifo*]
set banks [lmap index {0 1 2 3} { macro *u_texture.u_bank$index.* }]
set clut [macro *u_texture.u_clut*]

set wide [microns [[$fb_way0 getMaster] getWidth]]
set wide_height [microns [[$fb_way0 getMaster] getHeight]]
set narrow [microns [[$clut getMaster] getWidth]]
set narrow_height [microns [[$clut getMaster] getHeight]]

# The display-list FIFO sits on the north edge above the host logic, pins south.
put_macro $dl_fifo $macro_halo [expr {$core_height - $wide_height}] R0

# The framebuffer ways stand back from the north and east edges, pins facing the blend channel.
set way0_y [expr {$core_height - $east_column - $wide_height}]
set way1_y [expr {$way0_y - $fb_channel - $wide_height}]
set way_x [expr {$core_width - $east_column - $wide}]
put_macro $fb_way0 $way_x $way0_y R0
put_macro $fb_way1 $way_x $way1_y MX

# The line FIFO sits on the south edge east of the keep-out, below the ways, pins north towards
# panel timing.
put_macro $line_fifo $way_x 0 MX

# The texture banks face one channel, even v above odd v, and the CLUT closes the odd row
# towards the memport. The block is centred between the line FIFO and the lower way.
set lowest [expr {max($keepout_size, $wide_height) + $macro_halo}]
set highest [expr {$way1_y - $macro_halo}]
set bank_height [expr {2 * $narrow_height + $texture_channel}]
if {$highest - $lowest < $bank_height} { error "the core leaves no room for the texture banks" }
set odd_y [expr {($lowest + $highest - $bank_height) / 2}]
set even_y [expr {$odd_y + $narrow_height + $texture_channel}]
set clut_x [expr {$core_width - $east_column - $narrow}]
set right_x [expr {$clut_x - $macro_gap - $narrow}]
set left_x [expr {$right_x - $macro_gap - $narrow}]
put_macro [lindex $banks 0] $left_x $even_y R0
put_macro [lindex $banks 1] $right_x $even_y R0
put_macro [lindex $banks 2] $left_x $odd_y MX
put_macro [lindex $banks 3] $right_x $odd_y MX
put_macro $clut $clut_x $odd_y MX

# halos and rows
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep-out for the process monitor: no rows, no cells and no Metal1 to Metal5 of any net.
set keepout [list $core_x $core_y [expr {$core_x + $keepout_size}] [expr {$core_y + $keepout_size}]]
lassign [lmap value $keepout { dbu $value }] x1 y1 x2 y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set end [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {($end - $x2) / [$site getWidth]}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x2 $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2
}

check_macros
set_routing_layers -signal $signal_layers
save_stage floorplan
