# Veneer-G2D

Veneer-G2D is a 2D drawing coprocessor for industrial HMI panels in IHP SG13G2. A small
microcontroller streams a display list to it over quad SPI. The chip rasterizes anti-aliased
primitives with half-plane limiters, textures and blends them at one pixel per clock at 133 MHz,
renders into an external x16 DDR PSRAM and scans an 800x480 RGB565 framebuffer out to a panel.
It is one flat chip, `g2d_chip`: a ring of 70 pads, nine SRAM macros and the core `g2d_core`.

![Routed layout, 2,500 um die with seal ring](doc/layout.png)

The picture is the routed design of run 03, written by `make readme-picture PICTURE_STAGE=route`
(flow/picture.tcl).

**The design is not signed off.** The flow runs from synthesis to a routed, filled GDS with seal
ring. The second whole sign-off run (run 05) passed 22 checks, timing closed in every mode and
corner among them, and left two open: the density rules of DRC and the pads' electrical limit at
the 10 pF board load. Both stand in `signoff/pending` with their figures and causes, as does the
cell count. The rtl and equiv checks passed in a run of their own after the scan hold was
completed, and the own density fill added after run 05 has not yet been through a whole run.

## Targets and results

Figures come from run 05 (the whole sign-off run on a clean build of commit f4e0234) unless a
row names another run or target. The README itself is at the commit that records run 05. Runs are recorded in `runs/`.

| Target (requirements) | Result | Source | Status |
|---|---|---|---|
| 133 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.2 ns setup uncertainty, every mode | worst setup slack +0.359 ns (func, slow); 84 of 84 slack items pass | run 05 | met |
| Hold 50 ps at slow and fast | worst hold slack +0.110 ns (fast) | run 05 | met |
| Port budgets (PSRAM 6.5/6.0 ns, host 9/10, JTAG 20/20, panel 13, scan 16/16), 10 pF loads | all port paths meet in every mode; port registers within 0.40 ns of the mean clock arrival | run 05 | met |
| Pads' electrical limits at 10 pF | 32 bidirectional and three-state pad pins at up to 10.39 pF, past their 10 pF tables | run 05 | open |
| About 32,000 placed cells | 58,431 placed cells after routing (49,778 synthesized, 8,208 flops) at NUM_LIMITERS = 4 | run 05 | missed, see below |
| Nine SRAM macros, 70 pads | 9 macros (632,509 um2), 54 signal, 10 core supply, 6 I/O supply pads | run 05 | met |
| Starting utilization 50 to 56% | 53.1%; core 1,743.8 x 1,746.4 um, die 2,500 um with seal ring | run 05 | met |
| 300 um keep-out at the core's south-west corner | no rows, cells or Metal1 to Metal5 inside | `make check-floorplan` | met at placement |
| Static IR drop 1.6% at the workload's power (2% at 1.25 times) | 0.911% (10.9 mV) at 100.9 mW | run 05 | met |
| One pixel per clock while both caches hit | 1000 pixels per 1,000 cycles (goal at least 990) | bench `+test=workload` | met |
| Full-screen blend bounded by the PSRAM | 5.34 Mpixel/s on an 800 x 8 band with scanout running | bench `+test=fullscreen` | measured |
| Eight placement-ordered chains within 2%, lockup latches between trees | 8 chains of 1,023 or 1,024 flops, lockup latches at every crossing between trees | `make check-chains` | met |
| Shift simulation of every chain on the final netlist | passes on the routed netlist, 2,046 to 2,048 bits a chain | `make scan-sim` on `route.v` | met |
| MBIST passes all nine SRAMs at 133 MHz in under 50,000 cycles | status 0x802 after 10,535 clk cycles on the routed netlist | `make mbist-sim` on `route.v` | met |
| TAP with IDCODE, BYPASS, SCAN and MBIST | all four, IDCODE 0x6D2D0001 | bench `+test=tap` | met |
| No control output unknown after reset | passes, with and without a TRST_N pulse | `make xcheck` | met |
| DRC with seal ring and fill | density rules only with the kit's metal fill; the own fill passes every global rule and misses three layers in one 800 um window; no spacing or width marker | run 05 | open |
| LVS | 30 of 30 items pass | run 05 | met |
| Sign-off in every mode | SIGNOFF FAIL: 22 checks pass, drc and electrical open | run 05 | open |

Coverage is 99.5% of lines and 98.8% of branches, and the mutant check catches 26 of 30 and
14 of 20 control mutants (run 05). The survivors and why no test at the ports shows them are in
the verification chapter (doc/verification.rst).

The cell target is missed by a wide margin. Each limiter costs about 900 synthesized cells, so
the limiter count (set to 4, the lowest allowed) cannot close the gap. Most of the excess is in
the hold multiplexers ahead of about 6,300 flops that keep shadow and active copies of the
per-primitive registers and the cache tags. This stays on the pending list
(`signoff/pending`, key `placed_cells`) until those register groups are clock-gated in the RTL.

## Building and checking

The test command, which CI runs at every landing through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through placement
and scan stitching, the equivalence proof of the placed netlist against the RTL, the early
sign-off run on the placed DEF, and the project's own checks (`check-floorplan`,
`check-chains`, `scan-sim`, `mbist-sim`, `xcheck`). A failing own check passes only when
`signoff/pending` lists its key with its figure.

`make signoff` rebuilds the chip from a clean checkout to the filled GDS, runs the whole sign-off
and then the project's own checks, the scan and MBIST simulations on the routed netlist among
them. `make views` writes the hand-off views to `build/views/`: GDS, LEF, Liberty and SPEF for
the slow and fast corners, the routed netlist and the SDC.

Other targets: `make synth floorplan pdn place stitch cts route gds` (stages, each redone when the content of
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
