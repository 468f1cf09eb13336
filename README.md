# Veneer-G2D

Veneer-G2D is a 2D drawing coprocessor for industrial HMI panels in IHP SG13G2. A small
microcontroller streams a display list to it over quad SPI. The chip rasterizes anti-aliased
primitives with half-plane limiters, textures and blends them at one pixel per clock at 133 MHz,
renders into an external x16 DDR PSRAM and scans an 800x480 RGB565 framebuffer out to a panel.
It is one flat chip, `g2d_chip`: a ring of 70 pads, nine SRAM macros and the core `g2d_core`.

![Placed layout, 2,480 um die](doc/layout.png)

The picture is the placed design of run 02, written by `make readme-picture` (flow/picture.tcl).

**The design is not signed off.** The flow runs through synthesis, floorplan, scan swap, power
grid, placement and scan stitching, the testbench passes, and the placed netlist is proved equal
to the RTL. The clock trees, routing, GDS and the whole sign-off run are not landed yet.

## Targets and results

Figures come from commit ae0f182 unless a row names another. "Run" names a record in
`runs/` or a make target.

| Target (requirements) | Result | Source | Status |
|---|---|---|---|
| 133 MHz core clock, slow corner 1.08 V 125 C, 5% OCV, 0.2 ns setup uncertainty | placed, clk register paths WNS +0.875 ns, TNS 0 (ideal clocks) | run 02 | open: no clock tree, no extracted timing yet |
| Port budgets (PSRAM 6.5/6.0 ns, host 9/10, JTAG 20/20, panel 13, scan 16/16) | constrained in every mode; PSRAM outputs -4.04 ns with ideal forwarded clock (about 5.1 ns of CK flop and pad not counted before the tree) | run 02 | open: judged after the clock tree |
| Hold 50 ps at slow and fast | not judged before the clock tree | | open |
| About 32,000 placed cells | 55,462 placed cells (49,520 synthesized, 8,206 flops) at NUM_LIMITERS = 4 | run 02 | missed, see below |
| Nine SRAM macros, 70 pads | 9 macros (632,509 um2), 54 signal, 10 core supply, 6 I/O supply pads | run 02 | met |
| Starting utilization 50 to 56% | 53.3% (cells and macros over the core less the keep-out); core 1,737.6 x 1,738.8 um, die 2,480 um | run 02, `make check-floorplan` | met |
| 300 um keep-out at the core's south-west corner | no rows, cells or Metal1 to Metal5 inside | `make check-floorplan` | met at placement |
| One pixel per clock while both caches hit | 1000 pixels per 1,000 cycles (goal at least 990) | bench `+test=workload` | met |
| Full-screen blend bounded by the PSRAM | 5.34 Mpixel/s on an 800 x 8 band with scanout running | bench `+test=fullscreen` | measured |
| Eight placement-ordered chains within 2%, lockup latches between trees | 8 chains of 1,023 or 1,024 flops, 10 lockup latches | `make check-chains` (commit 2cc43d5) | met at placement |
| Shift simulation of every chain on the final netlist | passes on the stitched placed netlist, 2,046 to 2,048 bits a chain | `make scan-sim` (commit 2cc43d5) | open: not yet the routed netlist |
| MBIST passes all nine SRAMs at 133 MHz in under 50,000 cycles | status 0x802 after 10,535 clk cycles | `make mbist-sim` (commit 2cc43d5) | open: not yet the routed netlist |
| TAP with IDCODE, BYPASS, SCAN and MBIST | all four, IDCODE 0x6D2D0001 | bench `+test=tap` | met |
| No control output unknown after reset | passes, with and without a TRST_N pulse | `make xcheck` | met |
| Static IR drop 1.6% at the workload's power (2% at 1.25 times) | not run | | open |
| Sign-off in every mode | lock, design, bench, coverage and mutants pass; the rest not run | `signoff run --only lock,design,bench,mutants` | open |

Coverage is 99.5% of lines and 98.8% of branches, and the mutant check catches 26 of 30 and
14 of 20 control mutants (sign-off run at commit 9bcea85, six limiters). The survivors and
why no test at the ports shows them are in the verification chapter (doc/verification.rst).

The cell target is missed by a wide margin. Each limiter costs about 900 synthesized cells, so
the limiter count (set to 4, the lowest allowed) cannot close the gap. Most of the excess is in
the hold multiplexers ahead of about 6,300 flops that keep shadow and active copies of the
per-primitive registers and the cache tags. This stays on the pending list
(`signoff/pending`, key `placed_cells`) until the register groups are clock-gated in the RTL.

## Building and checking

The test command, which CI runs at every landing through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through placement
and scan stitching, the equivalence proof of the placed netlist against the RTL, the early
sign-off run on the placed DEF, and the project's own checks (`check-floorplan`,
`check-chains`, `scan-sim`, `mbist-sim`, `xcheck`). A failing own check passes only when
`signoff/pending` lists its key with its figure.

Other targets: `make synth floorplan pdn place stitch` (stages, each redone when the content of
its inputs changes), `make bench` (the ten testbench runs as sign-off builds them), `make cases`
(regenerates the test inputs from their generators and compares), `make model` (the protocol
models, outside CI), `make equivalence`. Results go to `build/`.

## Tools

The project needs the sign-off command `signoff` installed on the machine; only its SIGNOFF PASS
counts as signed off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout,
Verilator and Python 3. The synthesis, layout, simulation and equivalence tools and their
versions are described in tools/README.rst. The protocol models need the `rumur` package.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking, sizes and margins
- doc/interface.rst: ports, protocol, packets, registers and the outcome of colliding requests
- doc/design_review.rst: the review table
- doc/integration.rst: notes for the board and the test house
- doc/verification.rst: the testbench, model, coverage and mutants
- runs/index.rst: the table of runs and a record of each
