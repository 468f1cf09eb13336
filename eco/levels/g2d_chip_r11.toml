include = "signoff/g2d_chip.limits.toml"
name = "g2d_chip-r11"

# Revision 1.1, a functional ECO on the released database: the patched copy of the sources, its
# synthesis and the patched layout, all built by make in the build folder
design = "build/eco/src/design.json"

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
sdc = ["constraints/shift.sdc", "constraints/held_pads.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/held_pads.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the panel_data pads only drive in these modes; their input side reaches nothing but the scan chains
[[timing.port]]
name = ["panel_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]

# Test mode holds the host and PSRAM data pads as inputs. Their output side has no path in the
# scan modes and keeps the scan pads' budget (constraints/held_pads.sdc).
[[timing.port]]
name = ["host_io*", "psram_dq*"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

# Each pad's outside pin carries the 10 pF board load, beyond the pad's own Liberty limits. The
# output pads' delay tables reach 15 or 30 pF; the bidirectional and three-state pads' end at
# 10 pF, which the board load and the pad's own bond-pad metal together exceed.
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad", "g_*.u_pad.u_cell/pad"]
reason = "10 pF board load on the pad's outside pin, beyond the pad cell's Liberty capacitance and slew limits; held to its delay tables' range"

[files]
synth = "build/eco/synth/g2d_chip.v"
def = "build/eco/patch.def"
gds = "build/eco/g2d_chip.gds"

# The released database after its own ECO stage is the start. The patch adds cells and rewires
# pins, so logic and netlist change, while ports, pins, outline, placement and the clock tree stay.
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The patch moves, resizes and removes no released cell. It adds the 36 cells that the changed
# cones need, a strong inverter for each of the 8 new AND or OR gates that drive pads, and at most
# 16 repair cells (run 15 derives the bound).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 60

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
hold = { "u_core.u_test.u_scan_en_buf.u_cell/A" = 0, "u_core.u_test.u_test_mode_buf.u_cell/A" = 0 }
stage = "layout"
reason = "the chains are stitched after placement from the scan-enable buffer, the panel_data[7:0] pad inputs and the scan-out muxes, which the RTL holds as anchors with the chain ends tied; the functional mode keeps test mode and scan enable low"

# clock-domain crossings, asynchronous inputs and resets, by mode
# functional and mbist modes

[[crossing]]
scheme = "synchroniser"
from = ["host_cs_n"]
to = ["u_core.u_host.u_spi_sync.stage1"]
modes = ["func", "mbist"]
reason = "host_cs_n is a level from the host with no fixed phase to clk. It enters bit 3 of u_host.u_spi_sync, two flops on the free clk, and the clk side uses the result to arm itself and to answer a read without data once CS_N is high."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_spi.word_toggle", "u_core.u_host.u_spi.read_request", "u_core.u_host.u_spi.clear_toggle"]
to = ["u_core.u_host.u_spi_sync.stage1"]
modes = ["func", "mbist"]
reason = "Each SCLK-side toggle flips once for a complete word, a READ address or a CLEAR command and then holds until the next one, at least eight SCLK edges later. u_host.u_spi_sync brings each onto clk through two flops, and the clk side acts on a change of the synchronized level."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.read_answer"]
to = ["u_core.u_host.u_spi.u_answer_sync.stage1"]
modes = ["func", "mbist"]
reason = "The clk side flips read_answer in the cycle that it loads the read holding register. u_spi.u_answer_sync brings it onto SCLK through two flops during the dummy cycles, and the shifter compares it with read_request before it takes the data."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_test.start_request"]
to = ["u_core.u_test.u_start_sync.stage1"]
modes = ["func", "mbist"]
reason = "start_request is set at Update-DR of the MBIST register and held until the synchronized running flag returns, so it stays high for many clk cycles. u_test.u_start_sync takes it through two clk flops, and a rising edge at its output starts a run."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_test.u_mbist_seq.done", "u_core.u_test.u_mbist_seq.running"]
to = ["u_core.u_test.u_status_sync.stage1"]
modes = ["func", "mbist"]
reason = "The sequencer's done and running flags are levels that change once at the start and once at the end of a run, about 10,260 clk cycles apart. u_test.u_status_sync takes both through two flops on TCK."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.word"]
to = ["u_core.u_host.u_dl_fifo.u_macro.B_DIN"]
modes = ["func", "mbist"]
reason = "The SPI word register loads on the SCLK edge that flips word_toggle and holds until the next word, eight SCLK edges (160 ns at 50 MHz) later. The FIFO macro writes it straight from that register, enabled only by push, which follows from the synchronized toggle about three clk cycles after the word settled."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.read_address"]
to = ["u_core.u_host.u_regs.read_data"]
modes = ["func", "mbist"]
reason = "read_address loads at rising edge 4 of a READ, together with the read_request toggle, and holds until the next READ. The read holding register decodes it only in the clk cycle that the synchronized request changes (capture), by which time the address has been stable for at least two clk cycles."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_regs.read_data"]
to = ["u_core.u_host.u_spi.shifter"]
modes = ["func", "mbist"]
reason = "read_data loads in the clk cycle that read_answer flips and then holds until the next READ. The shifter takes it at dummy edge 12 only when the synchronized answer matches read_request, and loads zero otherwise."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_test.u_mbist_seq.fail"]
to = ["u_core.u_test.mbist_register"]
modes = ["func", "mbist"]
reason = "The sequencer loads its fail bits in the cycle that done rises and holds them until the next start. At Capture-DR the MBIST register takes them, and the pass bit made from them, only through an AND with the synchronized done."

# resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_test.u_reset_sync.stage1", "u_core.u_test.u_reset_sync.stage2", "u_core.u_test.u_tap_reset_sync.stage1", "u_core.u_test.u_tap_reset_sync.stage2", "u_core.u_host.u_spi.u_answer_sync.stage1", "u_core.u_host.u_spi.u_answer_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through u_test.u_reset_sync, two flops on clk, whose output resets every clk flop of the core. On the SPI side it also clears u_spi.u_answer_sync, whose first stage then samples read_answer, still held low by the core reset, and on the falling TCK edge it is released through u_test.u_tap_reset_sync, which clears the flag that arms test mode."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_test.u_reset_sync.stage1", "u_core.u_test.u_reset_sync.stage2", "u_core.u_test.u_tap_reset_sync.stage1", "u_core.u_test.u_tap_reset_sync.stage2", "u_core.u_host.u_spi.u_answer_sync.stage1", "u_core.u_host.u_spi.u_answer_sync.stage2"]
modes = ["mbist"]
reason = "MBIST runs with test mode low, so the reset synchronizer u_test.u_reset_sync is not bypassed. rst_n is released through its two clk flops and clears u_spi.u_answer_sync as in functional mode, and asserting it stops a run."

# spi side, released without a synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_host.u_spi.edge_count", "u_core.u_host.u_spi.nibble_count", "u_core.u_host.u_spi.mode", "u_core.u_host.u_spi.shifter", "u_core.u_host.u_spi.io_oe", "u_core.u_host.u_spi.word", "u_core.u_host.u_spi.word_toggle", "u_core.u_host.u_spi.read_address", "u_core.u_host.u_spi.read_request", "u_core.u_host.u_spi.clear_toggle"]
modes = ["func", "mbist"]
reason = "rst_n clears the SPI side directly and is released with no relation to SCLK, which runs only during a transfer. At the first SCLK edge after release the mode is still the command state, so the held word, read address and toggle flops all see their reset value at D and cannot go metastable. Only the transfer counter and shifter can, in a transfer already under way, and the clk side drops such a transfer because it accepts no word or CLEAR before it has seen CS_N high. A READ in it returns zero or the register, as the interface allows."

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_core.u_test.u_status_sync.stage1", "u_core.u_test.u_status_sync.stage2"]
modes = ["func", "mbist"]
reason = "jtag_trst_n clears the MBIST status synchronizer u_test.u_status_sync on TCK. Its first stage samples the sequencer's flags from clk, so a release near a TCK edge is resolved by the second stage like any other change."

# tap, released asynchronously by trst
[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_core.u_test.u_tap.state", "u_core.u_test.u_tap.ir_shift", "u_core.u_test.u_tap.instruction", "u_core.u_test.u_tap.jtag_tdo", "u_core.u_test.u_tap.jtag_tdo_oe", "u_core.u_test.bypass_register", "u_core.u_test.idcode_register", "u_core.u_test.mbist_register", "u_core.u_test.start_request"]
modes = ["func", "mbist"]
reason = "jtag_trst_n is not synchronized to TCK, as is usual for a TAP. In Test-Logic-Reset every TCK flop that it clears already sees its reset value at D, apart from bit 0 of the state (Run-Test/Idle if TMS is low, both legal states) and jtag_tdo, whose output enable stays low. A release close to a TCK edge therefore leaves the TAP in a legal state with TDO undriven."

# scan capture

[[crossing]]
scheme = "static"
from = ["u_core.u_test.u_tap.state", "u_core.u_test.u_tap.instruction"]
to = ["u_core.u_test.bypass_register", "u_core.u_test.idcode_register", "u_core.u_test.mbist_register", "u_core.u_test.start_request"]
modes = ["capture"]
reason = "In test mode the TAP holds the SCAN instruction and stays in Run-Test/Idle while the tester runs the scan clock, so its state and instruction do not change during a pattern. Only the data registers move to clk, through u_test.u_tck_mux."

[[crossing]]
scheme = "other"
from = ["u_core.u_test.bypass_register", "u_core.u_test.idcode_register", "u_core.u_test.mbist_register"]
to = ["u_core.u_test.u_tap.jtag_tdo"]
modes = ["capture"]
reason = "In capture the data registers are scan flops on clk and jtag_tdo still samples their selected bit on TCK. The TAP stays in Run-Test/Idle, so jtag_tdo_oe is low and the sampled value is neither driven onto the pad nor read inside the chip."

[[crossing]]
scheme = "static"
from = ["jtag_tdi"]
to = ["u_core.u_test.bypass_register", "u_core.u_test.idcode_register", "u_core.u_test.mbist_register"]
modes = ["capture"]
reason = "jtag_tdi reaches the data registers only through their Shift-DR branch, and with the TAP idle in Run-Test/Idle that branch is not selected in capture. The tester also holds jtag_tdi for the whole pattern, and capture.sdc bounds the path by the 40 ns test clock."

[[crossing]]
scheme = "other"
from = ["host_io"]
to = ["u_core.u_host.u_spi.shifter", "u_core.u_host.u_spi.word", "u_core.u_host.u_spi.read_address", "u_core.u_host.u_spi.mode", "u_core.u_host.u_spi.clear_toggle"]
modes = ["capture"]
reason = "In capture the SPI flops run on clk through u_host.u_sclk_mux and sample host_io. In test mode the pads never drive, so the pins carry what the tester drives, held for the whole pattern, and capture.sdc bounds the path by the 40 ns test clock."

[[crossing]]
scheme = "other"
from = ["psram_dq"]
to = ["u_core.u_memport.u_psram_seq.psram_dq_in_q"]
modes = ["capture"]
reason = "In functional and MBIST modes psram_dq is timed against psram_ck, a clock divided from clk, as a two-cycle path and is no crossing. In test mode the DQ pads never drive and psram_ce_n stays high, so no PSRAM answers and the pins carry what the tester drives, held for the whole pattern and bounded by the 40 ns test clock in capture.sdc."
