24: Revision 1.5, a new layout after two ECO attempts
======================================================

Revision 1.4 had two faults that its sources build in. A CLEAR cleared an
error bit that the host's STATUS read had shown even when that error came
again between the read and the CLEAR, so the second error was lost with
``host_irq`` low. And the SCLK side took edges until the ``clk`` side had seen
CS_N high, one to three ``clk`` cycles after the rise, so SCLK edges meant for
another device on a shared SCLK could complete a cut word and push it. The
fixes are ``eco/r15_rtl.patch`` (commit 026fa87) and ``eco/r15_bench.patch``
(9bae666). All runs were made in the working build on this machine.

ECO attempts
------------

Neither fix adds a flop, so a functional ECO on revision 1.4's final
database came first, with revision 1.3's scripts (``scripts/functional_eco.py``
and ``flow/patch.tcl``) and revision 1.4's constraints::

   endpoints compared      27562
   endpoints changed       90
   registers inverted      1      (idcode_register[28])
   cells added             214
   cells without loads     185
   database nets reused    179

The patch added 383 cells in all, moved, resized and removed none, and
routed 663 nets again with no marker, but missed setup on the host port::

   patch at the slow corner
   host_sclk    setup -0.926   tns -4.226   20 endpoints

The failing paths run from ``host_cs_n`` to the SCLK-side flops, 9 ns of
input delay, 2.36 ns in the pad, and then: 2.5 ns of released buffers and
delay cells up to the first net that the plan could reuse (the nets ahead of
it feed the scan-enable anchor and are excluded), a tap buffer, a chain of
nine fanout buffers that repair hung behind it for the 84 new loads (2.7 ns),
the rebuilt cone (1.2 ns) and, at the D pin, four to five delay cells
(2.0 ns) that hold repair placed for ``host_io``, whose minimum input delay
of 0 ns needs them at the same pins. A second attempt, with the plan taking
the copy of a net nearest its source, reused the same net and gave -0.850 ns.
On that patch ``host_cs_n`` to ``word[3]`` had +3.07 ns of hold slack at the
fast corner in the functional mode and +2.65 ns in the capture mode, so the
delay cells on that path served only ``host_io``. Mending this within the
frozen placement would need the ECO to build a fanout tree and to keep hold
delays off shared pins, and the plan change was reverted. The new layout
places the SCLK-side logic with the rest.

Layout
------

``make r15`` lays out revision 1.5 with the release flow, revision 1.2's pad
ring and revision 1.4's constraints: 1 minute 44 seconds from synthesis to the
ECO stage, 1 minute 54 seconds more for the filled GDS. Synthesis gave 39,407
cells with 8,228 flops, revision 1.4's flop count.

.. list-table:: Revision 1.5's layout, flow timing (eco stage)
   :header-rows: 1
   :widths: 30 35 35

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow / fast
     - +0.031 / +0.505
     - +0.290 / +0.128
   * - shift and capture, slow / fast
     - +2.082 / +5.252
     - +0.386 / +0.128
   * - mbist, slow / fast
     - +0.031 / +0.505
     - +0.290 / +0.128

The worst functional path is the ``psram_dq[0]`` output enable against
``psram_ck``, and ``host_sclk``, where the new ``host_cs_n`` paths end, has
+0.456 ns.

Sign-off
--------

The first whole run (on 1524a41, with revision 1.4's bench) failed the bench
on the new identification code, as expected, and the electrical check in the
capture mode on two core cells::

   rebuffer7819/X     300.000000  313.564667  -13.564643 (VIOLATED)
   rebuffer1672/Y     300.000000  313.546295  -13.546293 (VIOLATED)

Both drive scan-enable pins. Scan enable is constant in the functional mode,
so the flow's load repair never judged its tree, and the capture mode that
times it reads the slow corner with 1.12 times the extraction rules' nominal
capacitance. The ECO stage now repairs that mode's loads with a 12% margin on
a level that names a margin file (``eco/r15_scan_cap_margin``). The second
run, with the final bench, passed the capacitance but failed slew::

   u_core.u_blend.u_fb_way1.u_macro/A_MEN    0.595200    0.685393   -0.090193 (VIOLATED)

The margin repair had downsized ``_33375_`` (nor4_2 to nor4_1), the driver of
that pin, to take load off its input net. From 88f5af4 on, every cell outside
the scan-enable tree (1,532 buffers and inverters, traced from the anchor) is
held by dont-touch during that repair, which then resized four tree cells and
added one buffer. Revision 1.4's final DEF came out unchanged (64767a4e...).

``signoff run signoff/g2d_chip_r15.toml --record`` on 88f5af4 took 23 minutes::

   SIGNOFF OPEN g2d_chip-r15 (not signed off): 27 passed; open: mutants,
     electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Revision 1.5 at sign-off, against revision 1.4 (run 22)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.5 (run 24)
     - Revision 1.4 (run 22)
   * - Worst setup slack
     - +0.118 ns (func, slow, ``psram_dq[0]``)
     - +0.369 ns
   * - Worst hold slack
     - +0.111 ns (every mode, fast)
     - +0.082 ns
   * - Scan enable in the capture mode
     - hold +0.26 ns (fast), setup +14.20 ns (slow)
     - hold +0.60 ns, setup +13.13 ns
   * - Cells synthesized, placed, final
     - 39,382, 45,912, 49,102
     - 39,142, 45,387, 49,051
   * - IR drop, power
     - 0.909% (10.9 mV), 75.40 mW
     - 0.912% (10.95 mV), 75.26 mW
   * - Coverage, lines and branches
     - 99.67%, 99.28%
     - 99.67%, 99.28%
   * - Mutants
     - 25 of 30 (bar 26), 14 of 20
     - 25 of 30, 14 of 20

The scan-enable hold figure comes from a timing session of the capture mode
on sign-off's parasitics (``report_checks -from host_cs_n``). Its worst
endpoint is now ``u_spi.shifter[6]``'s D pin, one of the new functional paths
from ``host_cs_n``. The mutant draw and its five survivors are revision 1.4's.

Own checks
----------

``make r15-scan-sim``: 8 chains of 1,025 to 1,028 flops, 11,322 pin checks
with 0 wrong. ``r15-mbist-sim``: 0x802 after 10,535 ``clk`` cycles.
``r15-testmode-sim``: 0 pin changes at entry and exit, 0 upper-lane edges,
IDCODE bd2d0001; ``r15-testmode-sim-bad`` fails as it must (18 upper-lane
clock edges with clk held). ``r15-xcheck`` passes with and without a TRST_N
pulse. ``r15-check-floorplan`` (53.9%), ``r15-check-chains`` (10 lockup
latches, scan enable to 8,211 flops through 1,504 buffers and inverters),
``r15-cells`` (45,912, +1.1% of the plan), ``r15-decode`` and
``r15-equivalence`` (EQUIVALENT) pass, all on the final layout of 88f5af4.
``pad-timing-r15`` passes at both corners on the sign-off parasitics.
``tdo-rising-r15`` fails, its listed miss::

   jtag_tdo at the slow corner against the rising edge of jtag_tck, 20 ns budget: slack -3.022 ns
   jtag_tdo at the fast corner against the rising edge of jtag_tck, 20 ns budget: slack 1.522 ns

Switching
---------

Revision 1.5's lane delays come from its own layout. On the sign-off
parasitics at the fast corner the lower PSRAM lane changes 2.87 to 3.96 ns
after the upper (2.50 to 4.33 ns with the clock's duty cycle), and on the
flow's parasitics the lower lane follows the panel by 7.08 to 7.76 ns.
``sso/ring.toml`` gives revision 1.5 these delays. ``make sso SSO_JOBS=12``,
the check of every group and the package solve, passed in 78 minutes, beside
the stricter antenna deck and the extra DRC rules:

.. list-table:: Switching of revision 1.5 (make sso)
   :header-rows: 1
   :widths: 40 30 30

   * - Group and figure
     - Revision 1.5 (run 24)
     - Budget
   * - east, quiet ``psram_dq[7]``, five lane delays
     - 0.350 to 0.536 V
     - 0.6 V
   * - east, quiet ``psram_ck``
     - 0.374 V at most
     - 0.6 V
   * - north, ``clk`` threshold shift
     - 40.5 ps
     - 50 ps
   * - south-west, threshold shifts
     - 36.1 to 43.7 ps
     - 50 ps
   * - ``psram_panel``, quiet ``psram_dq[7]``
     - 0.307 to 0.512 V
     - 0.6 V
   * - package solve
     - met up to 1.125 times (7.33 nH), first miss at 1.188 (east, lane
       delay 4.33 ns, margin -0.016)
     - as revision 1.4

Checks on the final GDS
-----------------------

``make r15-antenna-strict``: no marker in 31 rule categories (44 minutes on
one core). ``make r15-drc-extra``: sign-off's drc check with the kit's 863
extra rules, 3 of 3 items, no counted marker (61 minutes on one core).

CI
--

``.ci/run`` on a clean clone of 2000858 with an empty HOME, at low priority
beside the second sign-off run: 28 passed, 0 failed in 1,120 s, the early
sign-off of the four levels in ``signoff/`` among them.

Not run
-------

``make signoff`` from start to end on the four levels it now builds. A dry
run of the target (``make -n signoff``) was started and stopped at once,
since the streams' lines call make and so run even under ``-n``. The bench in
the four-state simulator was not run on revision 1.5.
