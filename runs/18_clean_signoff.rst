18: Whole sign-off of every level on a clean clone, and the switching study of PSRAM and panel
==============================================================================================

Run 17 signed off revision 1.2 in the working build and left ``make signoff``
unrun as a whole. This run made it on a clean clone with ``make signoff
SIGNOFF_ARGS=--record``, and simulated the east group and the panel's drivers
together (design review, row P5), which runs 16 and 17 had left out.

The build
---------

Commit 6ed5313 makes the digests of revision 1.2's layout stages read
``constraints/func.sdc`` and ``constraints/lane.sdc``, which revision 1.2's
constraint file sources; before it, an edit to either file alone did not
rebuild revision 1.2 (run 17, Not run). Revision 1.2 was then built again in
the working folder from an empty ``build/`` (``make r12``): its synthesized
netlist (sha256 9cc01e6c...) and final DEF (f4439a04...) came out byte for
byte as in run 17.

The first ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 6ed5313
built every layout and then stopped before the sign-off command: ``No rule to
make target '/activity.json'``. The makefile of the switching check, which
defines the folder of the workload's pin activity, was read after the sign-off
rules, so the sign-off target's prerequisite lost its folder. Run 17 had never
run the target whole. Commit f6c40bb reads it first.

The target was then run on a clean clone of f6c40bb, with an empty ``build/``,
from 11:04 to 15:20 (4 hours 17 minutes, beside the switching study and a CI
run), and exited 0, since each own check that failed is listed in
``signoff/pending``. The final DEFs of the three levels came out byte for byte
as in the runs that signed them off before::

   build/flow/eco.def    ff04c8bb...   release 1.0, as in runs 13 and 15
   build/eco/patch.def   d8d0f92f...   revision 1.1, as in run 15
   build/r12/eco.def     f4439a04...   revision 1.2, as in run 17

and ``runs/signoff.csv``, written again by each ``--record``, has no line
changed from the one committed with run 17.

Sign-off
--------

::

   SIGNOFF OPEN g2d_chip (not signed off): 27 passed; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r11 (not signed off): 28 passed; open: electrical;
     not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r12 (not signed off): 26 passed; open: mutants, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

``g2d_chip`` gives run 13's result and ``g2d_chip-r11`` run 15's. Each level's
electrical check passes 25 of 37 items and leaves open only its twelve listed
capacitance items; ``g2d_chip-r12``'s mutant check leaves open its listed
score, 25 of 30. Revision 1.2 has one check fewer passed than in run 17
because the lock check, which passed in the working folder, has no locked
limits to compare in a clone. Its timing, IR drop, power and cell figures are
those of run 17, since its DEF and recorded figures are unchanged: setup
+0.305 ns, hold +0.100 ns, 84 of 84 slack items, 0.91% IR drop at 75.7 mW,
49,778 cells.

The project's checks in the same target:

::

   release 1.0    SCAN PASS (8 chains of 1,023 to 1,025 flops on eco.v), MBIST status 802
                  after 10535 clk cycles, XCHECK PASS (twice), check_floorplan: pass (53.7%),
                  check_chains: pass (12 lockup latches), placed equivalence EQUIVALENT,
                  bench-macros BENCH PASS, pad-timing, placed cells 45402 (+0.0%)
   revision 1.1   SCAN PASS with PINS 11289 checks, 0 wrong; MBIST status 802; XCHECK PASS;
                  eco-equivalence-synth and eco-functional EQUIVALENT; eco-equivalence
                  INCONCLUSIVE (exit 2, budget used up at 537 s), its listed miss
   revision 1.2   SCAN PASS (8 chains of 1,023 to 1,024 flops) with PINS 11278 checks,
                  0 wrong; MBIST status 802; XCHECK PASS; check_floorplan: pass;
                  check_chains: pass (12 lockup latches); placed cells 45643 (+0.5%);
                  r12-equivalence EQUIVALENT; pad-timing-r12 as in run 17 (host +2.314,
                  panel +7.660, JTAG +21.551, CE_N +1.098 ns of setup slack, slow)
   switching      sso-g2d_chip FAIL and sso-r11 FAIL, their listed misses, with run 17's
                  figures (quiet psram_dq[7] 1.180 V, psram_ck 0.960 V, south-west shifts
                  56.2 to 71.8 ps); sso-r12 PASS with run 17's figures (east quiet
                  psram_dq[7] 0.364 to 0.532 V, north clk 39.3 ps, host_sclk 24.5 ps,
                  south-west 36.6 to 43.6 ps, I/O supply 6.47 mA)

Switching study: PSRAM and panel on one edge
--------------------------------------------

``make sso-east-panel`` (``sso/east_panel.toml``) simulates the east group of
revision 1.2 with the panel's 16 data drivers and its three timing drivers in
the lower PSRAM lane, so that their core-side inputs switch with the lower
lane's, at the five lane delays of the check; ``panel_pclk`` is held high as
a quiet pin. It ran in the working build on the DEF above (sha256 f4439a04...),
five simulations at once beside the clone's flow, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Lane delay
     - quiet ``psram_dq[7]`` (budget 0.6 V or less)
     - ``psram_ck``
     - ``panel_pclk`` high
     - ``clk``, ``host_sclk``, ``jtag_tck`` shift (budget 50 ps)
   * - 2.65 ns
     - 0.479 V
     - 0.363 V
     - 3.480 V
     - 31.0, 35.0, 37.7 ps
   * - 3.09 ns
     - 0.562 V
     - 0.383 V
     - 3.468 V
     - 31.1, 34.8, 38.2 ps
   * - 3.53 ns
     - 0.621 V, missed
     - 0.428 V
     - 3.455 V
     - 30.8, 34.0, 37.1 ps
   * - 3.97 ns
     - no result within 5,400 s, a miss
     - no result
     - no result
     - no result
   * - 4.41 ns
     - 0.641 V, missed
     - 0.453 V
     - 3.440 V
     - 29.6, 31.7, 33.9 ps

With 35 drivers switching, the ring's IOVSS rail bounces by 0.651 to 0.736 V.
At each delay with a result, the panel's drivers add 0.11 to 0.12 V to the
east group's own quiet ``psram_dq[7]`` of run 17 (0.364, 0.452, 0.512 and
0.518 V at 2.65, 3.09, 3.53 and 4.41 ns). A first run of the
two end points alone gave the same figures at 2.65 and 4.41 ns. Revision 1.2
therefore misses the quiet-pin budget by up to 41 mV when a PSRAM write beat
meets a panel change; a listed miss (``signoff/pending``, ``sso-east-panel``).

The fixes of the specification's order are used up: the PSRAM pads need
their 16 mA drive for timing and the panel's are at 4 mA already, and the east
side has no free slot for an I/O supply pad. A candidate for a later revision
puts the panel's outputs on the falling ``clk`` edge, with the upper lane.
``make sso-east-panel-falling`` simulates that timing on the same ring: the
quiet ``psram_dq[7]`` stays at 0.469, 0.474, 0.488 and 0.510 V at 2.65 to
3.97 ns, and the run at 4.41 ns stopped without converging. It was not built
or timed; the panel's timing would have to be signed off again.

CI
--

``.ci/run`` on a clean clone of f292d55 with an empty HOME, beside this run's
sign-off at low priority: 17 steps passed, 0 failed, 0 listed misses, in 28
minutes 41 seconds.

Not run or not modelled
-----------------------

* ``make sso``, the switching analysis with the inductance solve, was not run
  again; run 17 ran it on a DEF identical to this run's.
* ``make views``, ``make pinout``, ``make antenna-strict`` and the kit's extra
  DRC rules were not run again; their inputs are unchanged since runs 13, 15
  and 17.
* The study's circuit puts the panel's core-side inputs at the lower lane's
  instant; the panel's own path to its pads, which is longer, was not timed
  into the study.
* The exit from test mode on revision 1.2 (design review L8) is not
  simulated; the park load's new bits come from reading the RTL.
