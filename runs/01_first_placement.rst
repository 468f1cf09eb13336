01: first synthesis and placement
=================================

The whole RTL was synthesized at 133 MHz and placed on the first floorplan at commit 62a1a55,
with six limiters. Synthesis gave 46,927 cells and 8,351 flops, against the plan's 32,000
cells and 5,600 flops.

.. list-table:: Synthesis by unit (count-only run that kept the units apart)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan (cells)
   * - texture
     - 19,671
     - 2,780
     - 11,500
   * - blend
     - 13,787
     - 2,301
     - 5,500
   * - raster
     - 8,051
     - 2,056
     - 6,500
   * - memport
     - 2,893
     - 610
     - 3,000
   * - host
     - 2,202
     - 487
     - 3,000
   * - test
     - 511
     - 117
     - 2,500

The texture and blend units hold their tags, valid and dirty bits in flops, and every unit keeps
a shadow and an active copy of its per-primitive registers, so the flop count is half as large
again as planned. Most of the extra cells are the hold muxes in front of those flops.

The core was sized from the measured cell area after the scan swap (890,079 um2) at 52%
utilization, which gave a core of 1,737.6 x 1,738.8 um and a die of 2,480 um with a pad pitch
of 92 um, against the plan's 1,600 um core and 2,340 um die. Placement gave 53,122 cells
and 933,113 um2 of cells, 53.4% of the core less the keep-out.

::

   path group       wns (ns)   tns (ns)  failing ends
   asynchronous        1.088      0.000            0
   path delay          2.070      0.000            0
   clk                 0.127      0.000            0
   host_sclk           3.788      0.000            0
   jtag_tck           22.273      0.000            0
   panel_pclk          2.483      0.000            0
   psram_ck           -4.676    -83.365           19

Every register-to-register path on ``clk`` meets the period. The 19 failing ends are the PSRAM
data outputs. With ideal clocks the forwarded ``psram_ck`` edge at its port carries none of the
flop and output pad delay (about 5.1 ns) that the data on ``psram_dq`` carries, so these paths
are pessimistic by that amount until the clock tree is built and clocks are propagated. The
worst path shows the data side alone::

   0.30   psram_dq_oe_q CLK to Q (sg13g2_sdfrbpq_1)
   0.87   three repair buffers
   4.83   g_dq[15].u_pad (sg13g2_IOPadInOut30mA) at 10 pF
  -6.00   output external delay, 30.07 ns psram_ck edge less 0.2 ns uncertainty

Follow-up: the single output-enable flop that drives all 18 PSRAM pads is split into one copy
per pad, so that each sits beside its pad, and the MBIST collars register the SRAM data before
comparing it (the worst ``clk`` path, 0.127 ns). NUM_LIMITERS and the cell count are settled
in a later run. Not run here: clock tree, hold, routing, equivalence.
