include = "signoff/g2d_chip.limits.toml"
design = "design.json"

# a flat chip of 55,000 cells on a 2.5 mm die: every tool gets three times its usual time
patience = 3

# pad cells, by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The layout was made with the flow platform's views, pad cells and bond pads among them.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the panel_data pads only drive in these modes; their input side reaches nothing but the scan chains
[[timing.port]]
name = ["panel_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]

# Each pad's outside pin carries the 10 pF board load, beyond the pad's own Liberty limits but
# within its delay tables.
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad", "g_*.u_pad.u_cell/pad"]
reason = "10 pF board load on the pad's outside pin, beyond the pad cell's Liberty capacitance and slew limits but within its delay tables"

[files]
synth = "build/flow/synth/g2d_chip.v"
def = "build/flow/route.def"
gds = "build/flow/g2d_chip.gds"

# The kit's extra rules run on one core and take over an hour on this die; they are left out as at
# a release, and the run says so.
[decks]
extra_rules = false

# scan, stitched after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk tree and the muxed host_sclk or jtag_tck tree"

[[inserted]]
hold = { "u_core.u_test.u_scan_en_buf.u_cell/A" = 0 }
stage = "layout"
reason = "the chains are stitched after placement from the scan-enable buffer, the panel_data[7:0] pad inputs and the scan-out muxes, which the RTL holds as anchors with the chain ends tied; the functional mode keeps scan enable low"
