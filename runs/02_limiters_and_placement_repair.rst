02: four limiters, provable synthesis and setup repair at placement
===================================================================

Three changes since run 01 decided this run. NUM_LIMITERS went from 6 to 4, the count nearest
the planned 32,000 cells. Synthesis became provable, because the equivalence proof of the
placed netlist left two texel bits of the bilinear filter undecided without it. Placement now
repairs setup after global placement.

At commit 2cc43d5, without the repair, the clock group missed by 0.561 ns on 18 endpoints. The
worst path runs from the blend cache controller's state through the pipeline-advance logic into
the hold mux of a B1 address flop, and most of its delay is in first-size gates that drive many
hold muxes::

   0.70   2.70  _057297_ (sg13g2_a22oi_1), slew 0.75 ns
   0.87   6.67  _078546_ (sg13g2_nand2_1) into 0.12 pF, slew 1.10 ns
   0.72   7.39  _078547_ (sg13g2_o21ai_1) into b1_address[8] D
  -0.56         slack (VIOLATED)

Those are sizing faults, not logic depth, so placement now runs setup repair with a 0.05 ns
margin right after the design repair. The whole clock group then meets the period; the worst
endpoints left are the MBIST collars' data registers at +0.88 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (62a1a55, six limiters)
     - 2cc43d5, four limiters, no repair
     - Run 02 (ae0f182, with repair)
   * - synthesized cells
     - 46,927
     - 49,520
     - 49,520
   * - flops
     - 8,351
     - 8,206
     - 8,206
   * - placed cells
     - 53,122
     - 55,654
     - 55,462
   * - cell area (um2)
     - 933,113
     - 945,629
     - 943,570
   * - utilization
     - 53.4%
     - 53.4%
     - 53.3%
   * - clk WNS / TNS (ns)
     - +0.127 / 0
     - -0.561 / -2.225
     - +0.875 / 0
   * - psram_ck WNS / TNS (ns)
     - -4.676 / -83.365
     - -4.039 / -69.474
     - -4.039 / -69.467

The forwarded-clock group is still the ideal-clock figure described in run 01 and is judged after
the clock tree. The cell count rose with the provable synthesis (about 3,000 cells) more than it
fell with two fewer limiters (about 1,700). The 32,000-cell target stays missed, see the cell
count section of the specification. Not run here: clock tree, hold, routing.
