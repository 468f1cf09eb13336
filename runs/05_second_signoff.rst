05: second whole sign-off run, after the fixes of run 04
========================================================

The chip was rebuilt from a clean checkout of commit f4e0234 (the RTL with the test-mode arming
synchronizer, the crossings listed, the pad-flop regions dropped before the clock tree) through
routing and the kit's metal fill, and given to the sign-off command whole with --record. It
took 54 minutes on twelve cores. Four of the five fixes were confirmed; the pending rows of
placement, crossings and exceptions now cover nothing and were removed::

   FAIL  placement    3 of 4 items passed   (only: nothing fails under the pending row)
   FAIL  crossings    25 of 26 items passed (only: nothing fails under the pending row)
   FAIL  exceptions   3 of 4 items passed   (only: nothing fails under the pending row)
   PASS  slack        84 of 84 items passed
   PASS  gatesim      20 of 20 items passed
   OPEN  electrical   25 of 37 items passed
   OPEN  drc          3 of 10 items passed

The rtl and equiv checks still compared scan-out outputs, because the inserted hold kept only
scan enable low and left test mode free in the start state::

   fail outputs: 8 of 46 outputs differ from the RTL: panel_data[8], panel_data[9], ...

The run wrote runs/signoff.csv, the record of its main figures.

Holding the test-mode buffer's input low as well (functional mode) made both pass in a
separate run of those two checks (out folder build/lead/so_eq): equiv 6 of 6 items, rtl 7 of 7,
with 216 of 26,694 compare points of the blend unit's alpha path resting on 20,000 random cycles
instead of a proof.

The density rules are the only DRC failures, as in run 04. The project's own fill, added to the
flow after this run, was run on the same layout: every global density rule passes (Activ 36.0%,
GatPoly 16.6%, Metal1 to Metal5 44 to 53%, TopMetal1 and TopMetal2 47% and 39%), the keep-out
holds no fill on Activ, GatPoly or Metal1 to Metal5, and one 800 um window at the keep-out's
corner misses Metal2, Metal3 and Metal4 coverage (23.8%, 21.4% and 24.2% against 25%). The
electrical failure is unchanged: 32 bidirectional and three-state pad pins see up to 10.39 pF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - worst setup slack (ns)
     - +0.426
     - +0.359
   * - worst hold slack (ns)
     - +0.125
     - +0.110
   * - placed cells
     - 58,643
     - 58,431
   * - static IR drop
     - 0.913%
     - 0.911%
   * - workload power (mW)
     - 101.4
     - 100.9
   * - checks failed or open
     - 8
     - drc and electrical open; rtl and equiv passed in their own run; placement, crossings,
       exceptions and record failed only on pending rows that no longer cover anything
   * - lockup latches
     - 10
     - 8
