22: Revision 1.4, a new layout with the handshake and reset fixes
=================================================================

Revision 1.3 had five faults that its sources and constraints build in: a
CLEAR could remove an IRQ that the host had not read, MBIST starts could be
lost and a status read right after a start could show the previous run, the
first PCLK high phase after a reset lasted one ``clk``, the design's own
assertions failed on legal input in test mode and after an ``rst_n`` during
MBIST, and three paths were timed by no check (CS_N against the last SCLK
edge, scan enable in capture, TDO against the rising TCK edge). Revision 1.4
mends them as one new layout. All runs were made in the working build on this
machine, from commit c789a7c on.

Why a new layout
----------------

The changes add 20 flops (IRQ_COUNT and the record of the last STATUS read,
the MBIST run and result tags and one more status synchronizer bit) and
change the reset value of ``panel_pclk_q``. The functional ECO of this design
adds no flop and keeps the scan chains, and the capture mode's new timing of
scan enable needs hold repair along its tree, so the release flow lays the
revision out from synthesis on with revision 1.2's pad ring. It took 81 s
from synthesis to the ECO stage, and 2 minutes more for the filled GDS.

Scan enable in the capture mode
-------------------------------

``constraints/capture_r14.sdc`` is the capture mode without the case value on
the scan-enable buffer, so ``host_cs_n`` reaches every scan flop and clock
gate with its 16 ns scan budget. On revision 1.3's routed database that mode
misses hold, which no check had seen::

   patch in the capture mode at the slow corner
   clk   setup   7.672   hold  -0.485  -34.248  263
   patch in the capture mode at the fast corner
   clk   setup  16.869   hold  -0.275  -43.472  583

The flow's hold repair after the functional one ran in the shift mode. A
second mode in the same session has no timing scene in the router, so the
repair now runs in the capture mode of a level that names it
(``FLOW_SCAN_HOLD_SDC``), whose paths include every path of the shift mode.
The first attempt, a separate capture repair after the shift one, was
skipped by the router, which warned in the clock tree log that the new mode
was not timed. The flow's mode timing reads a level's own files (``FLOW_MODE_SDCS``).
The flow change leaves every earlier level's stages as they were: the final
DEFs of releases 1.0 to 1.3 came out byte for byte as before
(ff04c8bb, d8d0f92f, f4439a04, 70966e89).

.. list-table:: Revision 1.4's layout, flow timing (eco stage)
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow / fast
     - +0.267 / +0.609
     - +0.290 / +0.096
   * - shift and capture, slow / fast
     - +3.677 / +5.931
     - +0.336 / +0.096
   * - mbist, slow / fast
     - +0.267 / +0.609
     - +0.290 / +0.096

Sign-off
--------

``signoff run signoff/g2d_chip_r14.toml --record`` on commit 53e3545 with the
final bench took 22 minutes 53 seconds::

   SIGNOFF OPEN g2d_chip-r14 (not signed off): 27 passed; open: mutants,
     electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Revision 1.4 at sign-off, against revision 1.3 (run 21)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.4 (run 22)
     - Revision 1.3 (run 21)
   * - Worst setup slack
     - +0.369 ns (func, slow, ``psram_dqs[0]``)
     - +0.305 ns
   * - Worst hold slack
     - +0.082 ns (shift and capture, fast, a scan input)
     - +0.102 ns
   * - Scan enable in the capture mode
     - hold +0.602 ns (fast), setup +13.13 ns (slow)
     - not timed
   * - Cells synthesized, placed, final
     - 39,142, 45,387, 49,051
     - 39,181, 45,643 (revision 1.2), 49,852
   * - Utilization, final
     - 54.1%
     - 54.1%
   * - IR drop, power
     - 0.912% (10.95 mV), 75.26 mW
     - 0.913%, 75.8 mW
   * - Coverage, lines and branches
     - 99.67%, 99.28%
     - passes
   * - Mutants
     - 25 of 30 (bar 26), 14 of 20
     - 26 of 30, 14 of 20

The first whole run, on the bench before its last check, gave the same layout
figures and 24 of 30 mutants. Survivor 15 cleared the record of the STATUS
read at every edge of the host unit's gated clock, which no event ticked
between a read and its CLEAR in the bench. ``host_clear_after_other_reads``
reads two other registers and pushes a NOP in between and catches it. The
five survivors left are revision 1.3's four and mutant 22, which drops a reset
that the three settle cycles after every core reset overwrite (verification
manual, section Revision 1.4). The mutant score stays open, listed.

Own checks
----------

``make r14-scan-sim``: 8 chains of 1,026 to 1,027 flops, 11,311 pin checks with
0 wrong. ``r14-mbist-sim``: 0x802 after 10,535 ``clk`` cycles.
``r14-testmode-sim``: 0 pin changes at entry and exit, 0 upper-lane edges,
IDCODE ad2d0001; ``r14-testmode-sim-bad`` fails as it must (18 upper-lane
clock edges with clk held). ``r14-xcheck`` passes with and without a TRST_N pulse.
``r14-check-floorplan`` (53.7%), ``r14-check-chains`` (10 lockup latches,
scan enable to 8,211 flops through 1,469 buffers), ``r14-cells`` (45,387, -0.0%
of the plan), ``r14-decode`` and ``r14-equivalence`` (EQUIVALENT) pass.
``pad-timing-r14`` passes at both corners. ``tdo-rising-r14`` fails, its
listed miss::

   jtag_tdo at the slow corner against the rising edge of jtag_tck, 20 ns budget: slack -3.583 ns
   jtag_tdo at the fast corner against the rising edge of jtag_tck, 20 ns budget: slack 1.311 ns

The same script on the flow's own parasitics gave -6.81 ns at the slow corner,
where ``jtag_tck`` itself took 1.81 ns from the board driver into the pad
against 0.25 ns in the sign-off extraction. Only the sign-off figure is used.

Switching
---------

Revision 1.4's pad ring, pad cells and pad flops are revision 1.2's, but its
lane delays come from its own layout: on the sign-off parasitics at the fast
corner the lower PSRAM lane changes 2.90 to 3.92 ns after the upper (2.52 to
4.30 ns with the duty cycle), and on the flow's parasitics the lower lane
follows the panel by 7.03 to 7.76 ns. ``sso/ring.toml`` gives revision 1.4
these delays. ``make sso-r14`` passed in 30 minutes with eight simulations at
once: east quiet ``psram_dq[7]`` 0.350 to 0.535 V, ``psram_ck`` at most
0.374 V, ``psram_dq[8]`` 3.104 V; north ``clk`` 40.5 ps, ``host_sclk`` 24.8 ps at
its edge; south-west 36.1 to 43.7 ps; ``psram_panel`` quiet ``psram_dq[7]``
0.308 to 0.513 V, ``psram_dq[8]`` 3.149 V or more, clock shifts 28.0 to
38.5 ps.

CI
--

``.ci/run`` on a clean clone of 793f86a with an empty HOME, at low priority
beside this run's sign-off and switching simulations: 29 passed, 1 failed in
1,521 s. The failure was ``function-r14``, the mutant score, which
``signoff/pending`` lists from 53e3545 on. The early sign-off of all five
levels passed.

Full-screen blend position
--------------------------

The bench's full-screen run (``+test=fullscreen``) blends an 800 x 8 band and
reports the rate from PERF_PIXELS and PERF_CYCLES. A copy of revision 1.3's
bench with three printouts (the frame start seen by the panel model, the CLEAR
that starts the measurement and the read that ends it) showed where the band
falls in the frame, and copies of the case with a wait before the CLEAR moved
it into the active lines. The printouts and the changed cases were not kept.
A line is 928 pixel clocks, 27.9 us.

.. list-table:: Full-screen blend by position, revision 1.3
   :header-rows: 1
   :widths: 30 35 35

   * - Wait before the CLEAR
     - Lines of the frame drawn
     - Mpixel/s
   * - none (the committed case)
     - 0 (vertical sync) to 43
     - 5.33
   * - 15,000 ``clk``
     - 4 to 49
     - 5.12
   * - 40,000 ``clk``
     - 10 to 55
     - 5.14
   * - 80,000 ``clk``
     - 21 to 66
     - 5.14

Lines 0 and 1 of this frame are its vertical sync and back porch, in which
scanout fetches nothing once its line FIFO is full, so the committed case
draws its first two lines faster. Release 1.0 gives 5.34 with the committed
case (run 13).
