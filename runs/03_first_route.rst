03: clock trees, routing and GDS
================================

The stitched placement was taken through the clock-tree stage, routing on Metal2 to Metal5 and
the GDS merge with seal ring and metal fill at commit 5fca104. This is the first routed layout.

Clock trees. The unit clock gates sit only about 0.8 ns above their flops, so hanging the SRAM
clock pins below them gave a lead of 0.03 to 0.28 ns, far short of the 0.6 ns that the SRAMs'
data hold asks for. After the tree is built, each unit's macro clock pins move to a copy of that
unit's clock gate clocked from the top of the tree, with repeaters and delay cells trimmed to the
lead::

   clock gate                          flops  flop arrival  macro arrival  lead (ns)
   u_core.u_blend.u_clock_gate          2425         2.464          1.948      0.516
   u_core.u_host.u_clock_gate            458         2.455          1.818      0.637
   u_core.u_memport.u_clock_gate         686         2.499          1.981      0.518
   u_core.u_texture.u_clock_gate        2935         2.470          1.926      0.544
   psram pad flops 38, clock arrival 2.478 to 2.525 ns

The PSRAM CK, CE_N and data flops share one branch, so their arrivals lie within 47 ps. Setup and
hold were repaired at both corners in the functional mode and hold again in the shift mode, after
the constraints were read again with the clock tree built.

Constraints. A routed run just before this one (same scripts, earlier constraints) showed three
constraint faults: the panel outputs' hold was checked one clk early (-0.82 ns on 17 ends),
CE_N lacked the PSRAM outputs' one-cycle hold multicycle (-0.24 ns), and in the scan modes
jtag_tdi was held to the 7.518 ns TCK-to-clk bound on top of its 20 ns input delay (-18.2 ns).
Commit 5fca104 checks panel hold against the sampling edge, puts CE_N in the PSRAM multicycle,
and bounds jtag_tdi to the TAP data registers by one test clock in the scan modes.

Routing. Global routing left no overflow (20 gcell edges over the adjusted capacity, each with
free tracks). Detailed routing, antenna repair (6 diodes) and two rounds of hold repair on the
extracted wires (790 and 114 buffers) left no router or antenna violation.

.. list-table:: Flow timing after routing, functional mode, extracted wires (ns)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - clk
     - +1.066
     - +0.344
     - +3.840
     - +0.139
   * - host_sclk
     - +0.140
     - +0.467
     - +5.653
     - +0.165
   * - jtag_tck
     - +18.321
     - +0.414
     - +23.357
     - +0.142
   * - panel_pclk
     - +7.729
     - +6.700
     - +8.694
     - +6.936
   * - psram_ck
     - +0.343
     - +4.746
     - +0.596
     - +6.256

The routed design has 58,643 standard cells besides 89,166 filler cells, nine macros and 379
pad-ring cells. Metal fill comes from the kit's fill script without Activ and poly fill, so the
Activ density rule is expected to fail until a fill of those layers is added. The whole sign-off
run on this layout is recorded in run 04. Not run here: shift and capture timing in the flow's own
reports (sign-off times every mode), IR drop, DRC and LVS.
