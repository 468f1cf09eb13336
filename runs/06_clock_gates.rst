06: register groups behind their own clock gates
================================================

The cell count of run 05 (58,431 routed against about 32,000) came mostly from hold
multiplexers: synthesis kept an sg13g2_a22oi_1 and an inverter in front of every flop whose
register loads on a condition, 8,329 and 7,504 of them, and fanned each enable out through
buffer trees under the kit's fanout limit of 8. Synthesis infers no clock gate for registers
that it keeps by name for the equivalence proof: with clock gating turned on, its report found
no enable that it could take.

Commits bfb458c, 346b27f, cc07bbf and b6c76ca put every register group of three bits or more
that loads on one condition behind its own ``g2d_clock_gate``: the 64 tag entries of each
cache, shadow and configuration registers, the T3 to T6 stages of the texture unit and the
blend pipeline, skid buffers, fill, scanout, PSRAM and decoder registers, and the performance
counters. Groups whose condition comes from the texture tag compare (T0, T1 and the u/v
stepping, about 480 bits) keep their multiplexers, because their enables arrive 5 to 6 ns into
the 7.5 ns cycle. The first version opened the new gates with the units' test clock enable,
which is also on during MBIST. A gated PSRAM ``busy`` then started a burst by itself in the
bench's MBIST run (``clock_low_while_deselected``); the group gates take ``test_mode`` instead,
so that MBIST leaves the functional registers as the multiplexers did. All bench runs passed;
the mutant draw changed with the RTL, and the bench then caught 23 of 30 and 13 of 20, which
run 07 answers.

The layout at commit b6c76ca routed with no overflow and no router or antenna marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - synthesized cells
     - 49,803
     - 38,981
   * - sg13g2_a22oi_1, sg13g2_inv_1, clock gates
     - 8,329, 7,504, 39
     - 4,774, 3,623, 263
   * - flops
     - 8,208
     - 8,208
   * - placed cells
     - 55,527
     - 45,314
   * - routed cells
     - 58,431
     - 49,839
   * - setup slack, slow (ns)
     - +0.359 (sign-off)
     - +0.334 (psram_ck), +0.628 (clk), flow after routing
   * - hold slack, fast (ns)
     - +0.110 (sign-off)
     - +0.114 (jtag_tck), flow after routing

The run 05 figures of synthesis and placement are those of the same flow on commit 54099fc,
run again at the start of this work; its routed cells and slacks are those of run 05. The
layout of run 06 was not given to the sign-off command.
