07: hold cells, and a whole sign-off of the clock-gated chip
============================================================

Hold repair at run 06 put 1,252 buffers on 105 functional endpoints and 638 on 8 scan-mode
endpoints after routing, up to 80 buf_1 on one pin: the shift-mode repair found 8 endpoints
that missed hold and inserted 636 buffers for them.

The endpoints are inputs with no minimum delay behind the clock pads and trees (the limits give
every input a minimum of 0 ns) and scan links between gated branches. Commit 4d48f2c bars the
buffers of drive 1 to 16 and dlygate4sd1_1 while hold is repaired, so that the repair takes
dlygate4sd2_1 and dlygate4sd3_1 cells. A first trial that barred only buf_1 and buf_2 took
buf_4 instead and saved 561 cells; barring all buffers saved 590 at the same slack.

The routed layout of 4d48f2c was given to the sign-off command whole (out folder
build/signoff/runA), from a working tree that also held the density-fill script and the pacing
bench run as they stood while they were being written. It passed 27 checks; slack 84 of 84
(setup +0.402 ns, hold +0.115 ns), clocks, gatesim 22 of 22, equiv, rtl, crossings, ir, power
(84.0 mW on the workload, 100.9 mW in run 05), lvs, mutants 2 of 2 and coverage 3 of 3::

   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row g2d_chip:drc: remove the row
   OPEN  electrical   25 of 37 items passed
   FAIL  record       12 of 18 items passed

The drc failure is only the pending row, which no longer covers anything: the density windows
passed with the new fill. The record check compared the figures with runs/signoff.csv of
run 05, which the die, core, cell area, synthesized cells, wire length and power have left. The
electrical check is unchanged in cause: 31 bidirectional and three-state pad pins see the 10 pF
board load plus their own pin capacitance (0.25 to 0.37 pF) and 5 to 20 fF of bond-pad wiring,
past the 10 pF end of their delay tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - routed cells
     - 49,839
     - 49,249
   * - buf_1, dlygate4sd2_1 after routing
     - 6,215, 93
     - 4,282, 1,544
   * - flow setup slack after routing, slow (ns)
     - +0.334
     - +0.330
   * - flow hold slack after routing, fast (ns)
     - +0.114
     - +0.130
