set root [file normalize [file dirname [info script]]/..]
set build [file normalize $::env(FLOW_BUILD)]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top g2d_chip
set sdc [file normalize [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/func.sdc"}]]

# libraries as sign-off reads them, the flow platform's views of cells and pads and the kit's SRAMs
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set typ_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllrq_1}

# floorplan, core fixed at RTL freeze
set core_width 1696.32
set core_height 1697.22
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_to_pads 50.0
set keepout_size 300.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# pad ring
set pad_slots 20
set pad_pitch 85.0
set pad_depth 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Slots run west to east on the north and south sides and south to north on the east and
# west sides. A signal pad is named by its port and a supply pad by its instance suffix. A
# dash leaves the slot empty.
set pad_sides {
  north {- vdd_n0 host_sclk host_cs_n host_io[0] host_io[1] host_io[2] host_io[3] host_irq vss_n0
         clk rst_n vdd_n1 - - - psram_ck psram_ce_n iovdd_n0 iovss_n0}
  east  {psram_dq[0] psram_dq[1] psram_dq[2] psram_dq[3] psram_dq[4] psram_dq[5] psram_dq[6] psram_dq[7]
         psram_dqs[0] vdd_e0 vss_e0 psram_dqs[1] psram_dq[8] psram_dq[9] psram_dq[10] psram_dq[11]
         psram_dq[12] psram_dq[13] psram_dq[14] psram_dq[15]}
  south {vdd_s0 vss_s0 panel_data[0] panel_data[1] panel_data[2] panel_data[3] panel_data[4] panel_data[5]
         panel_data[6] panel_data[7] panel_data[8] panel_data[9] panel_data[10] panel_data[11] panel_data[12]
         panel_data[13] panel_data[14] panel_data[15] iovdd_s0 iovss_s0}
  west  {- - - - - - panel_pclk panel_hsync panel_vsync panel_de vdd_w0 jtag_tck jtag_tms vss_w0
         jtag_tdi jtag_tdo iovdd_w0 iovss_w0 jtag_trst_n vss_w1}
}

# a derivative's own slot table
if {[info exists ::env(FLOW_PADS)] && $::env(FLOW_PADS) ne ""} { source $::env(FLOW_PADS) }

# macros
set macro_halo 40.0
set east_column 100.0
set fb_channel 160.0
set texture_channel 180.0
set macro_gap 60.0

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 6.0
set mesh_width 6.0
set mesh_pitch 90.0
set followpin_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# scan
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_pin u_core.u_test.u_scan_en_buf.u_cell/X
set first_stage_pattern *sync.stage1*

# placement
set place_density 0.60

# clock tree
set max_fanout 8
set macro_clock_lead 0.6
set macro_clock_tolerance 0.1
set macro_clock_wire 800
set hold_margin 0.1
set hold_barred {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_setup_floor -0.3

# eco
# On the extracted wires the flow's hold slack was within 1 ps of sign-off's (run 11), so the
# ECO keeps 0.05 ns in hand. The route stage's 0.1 ns covers the estimates before extraction.
set eco_hold_margin 0.05

# Flops clocked straight from the jtag_tck pad, through buffers and inverters but not through the
# TCK clock mux, hold the TAP state, the instruction and test mode, and are never scanned.
proc tck_flops {} {
  set block [ord::get_db_block]
  set pad ""
  foreach iterm [[[$block findBTerm jtag_tck] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { set pad [$iterm getInst] }
  }
  set nets [list [[$pad findITerm p2c] getNet]]
  set flops {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} continue
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc read_libraries {} {
  foreach lef $::lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
}

# Scan-in paths are timed only in the shift mode. Its constraints replace the functional ones
# for the rest of the session. A level whose capture mode leaves scan enable to its port repairs
# in that mode instead (FLOW_SCAN_HOLD_SDC), whose paths include every path of the shift mode and
# the scan-enable tree.
proc repair_shift_hold {} {
  set sdc constraints/shift.sdc
  if {[info exists ::env(FLOW_SCAN_HOLD_SDC)] && $::env(FLOW_SCAN_HOLD_SDC) ne ""} {
    set sdc $::env(FLOW_SCAN_HOLD_SDC)
  }
  set_mode shift
  read_constraints $::root/$sdc
  set_propagated_clock [all_clocks]
  repair_hold
}

# Inputs with no minimum delay miss hold by one to four ns behind the clock pads and trees. With
# buffers alone the repair strings up to 80 of them on a pin, so it gets delay cells, which give
# several times the delay for the same area.
proc repair_hold {} {
  set_dont_use $::hold_barred
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_use $::hold_barred
}

# both corners, or one of them for a report
proc read_corners {{corners {slow fast}}} {
  foreach lef $::lefs { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
  }
}

# An SDC query that matches nothing stops the stage instead of leaving a constraint out.
proc strict_query {query args} {
  set found [::flow_$query {*}$args]
  if {![llength $found]} { error "$query $args matches nothing" }
  return $found
}

proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::flow_$query
    interp alias {} $query {} strict_query $query
  }
  try {
    read_sdc $sdc
  } finally {
    foreach query $queries {
      interp alias {} $query {}
      rename ::flow_$query $query
    }
  }
}

# Every endpoint is timed and every register clocked. Left out are the forwarded clocks' own
# ports and the scan inputs of flops that are not stitched yet.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
  }
  set file [open $report]
  set gaps [lmap line [split [read $file] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name] || $name in $sources} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" && [$iterm getNet] eq "NULL"} continue
    set name
  }]
  close $file
  if {[llength $gaps]} {
    error "[llength $gaps] endpoints, pins or loops without constraints, such as [lrange $gaps 0 4] (see $report)"
  }
}

# Every supply pin sits on a supply net.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $loose]} { error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]" }
}

# Every macro is fixed inside the core, on the manufacturing grid, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
