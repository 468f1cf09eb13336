21: Release 1.3 signed off on a clean clone, with the package solve
===================================================================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit
427b1e3, with an empty ``build/``, from 21:49. Against run 20's commit the
clone carries four changes:

* revision 1.3's ECO plan runs with the interpreter's string hash fixed
  (3d454b1), so that its cell numbering, and with it the patch, repeats;
* the target runs five streams side by side: release 1.0 then revision 1.1,
  revision 1.2 then revision 1.3, and one switching stream each for releases
  1.0 and 1.1, for revision 1.2 and for revision 1.3, which starts as soon as
  its level's final DEF exists; revision 1.3's stream runs ``make sso``, the
  check with the package solve;
* the package solve bisects the scale four times, leaves out the groups that
  have met at a higher scale, and ends a trial at its first miss
  (specification, section I/O power integrity);
* the flow's MBIST timing report reads the upper lane's exceptions where the
  stage's own constraints do (design review N9).

The commits after 427b1e3 add targets for the checks on revision 1.3's GDS
that the target leaves out, the README's picture, and documents; none of them
is an input of this run's results. The target ended at 01:48 with exit 0, after
3 hours 58 minutes, and every stream wrote pass::

   sign-off stream release: pass              (00:30)
   sign-off stream derivatives: pass          (00:32)
   sign-off stream switching-release: pass    (23:41; its two checks fail, listed)
   sign-off stream switching-r12: pass        (23:36)
   sign-off stream switching-r13: pass        (01:48)

Layouts
-------

Every level was rebuilt from the committed files, and each final DEF came out
byte for byte as in the working build::

   build/flow/eco.def    ff04c8bb...   release 1.0, as in runs 13, 18 and 20
   build/eco/patch.def   d8d0f92f...   revision 1.1, as in runs 15, 18 and 20
   build/r12/eco.def     f4439a04...   revision 1.2, as in runs 17, 18 and 20
   build/r13/patch.def   70966e89...   revision 1.3, as in the working build

Revision 1.3's plan, now run with ``PYTHONHASHSEED=0``, changed the same ten
endpoints and added 36 cells under a third numbering, which the working build
(rebuilt after the fix) and the clone made alike; the patch's 74 added cells
have the same types, cell for cell, as in run 20. Its connections were not
compared with run 20's net by net, since the numbering renames every new net;
sign-off's rtl, equiv, frozen and goals checks judge this layout on its own. The patch added 74 cells (36 of the plan, 37 buffers at the drivers of
far released nets, one hold cell), moved, resized and removed none, routed 177
nets again by the flow's count and 208 by sign-off's, with no router marker
and no antenna.

Sign-off
--------

::

   SIGNOFF OPEN g2d_chip (not signed off): 27 passed; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r12 (not signed off): 26 passed; open: mutants, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r13 (not signed off): 28 passed; open: electrical;
     not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r11 (not signed off): 28 passed; open: electrical;
     not applicable: lock, rebuilt, levels, faults, record

``g2d_chip`` gives run 13's result, ``g2d_chip-r11`` run 15's and
``g2d_chip-r12`` run 18's. ``g2d_chip-r13`` leaves open only its twelve
listed capacitance items; its frozen check (6 of 6), its goals (6 of 6) and
its mutant check (26 of 30, 14 of 20 in control logic) pass. The lock check
has nothing to compare in a clone. ``--record`` changed revision 1.3's rows
of ``runs/signoff.csv`` to this layout's figures and no row of the other
levels.

.. list-table:: Revision 1.3 in run 21, run 20 and run 19
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 21 (DEF 70966e89)
     - Run 20 (DEF ef112531)
     - Run 19 (DEF 5236ddf7)
   * - setup slack, func slow
     - +0.305 ns
     - +0.305 ns
     - +0.305 ns
   * - hold slack, fast
     - +0.102 ns
     - +0.100 ns
     - +0.101 ns
   * - static IR drop
     - 0.913% (10.95 mV)
     - 0.913% (10.95 mV)
     - 0.913% (10.95 mV)
   * - power (workload)
     - 75.8 mW
     - 75.8 mW
     - 75.8 mW
   * - cells added, moved, resized, removed
     - 74, 0, 0, 0
     - 74, 0, 0, 0
     - 74, 0, 0, 0
   * - nets routed again (sign-off)
     - 208
     - 209
     - 210
   * - placed cells, utilization
     - 49,852, 54.1%
     - 49,852, 54.1%
     - 49,852, 54.1%
   * - mutants, control mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20

Project checks
--------------

Both sign-off streams ended with status pass, release 1.0 and revision 1.1 at
00:30, revisions 1.2 and 1.3 at 00:32, every own check passed or listed::

   release 1.0    SCAN PASS, MBIST status 802 after 10535 clk cycles, XCHECK PASS (twice),
                  check_floorplan: pass (53.7%), check_chains: pass (12 lockup latches),
                  placed equivalence EQUIVALENT, bench-macros, pad-timing,
                  placed cells 45402 (+0.0%)
   revision 1.1   SCAN PASS with PINS 11289 checks, 0 wrong; MBIST 802; XCHECK PASS;
                  eco-equivalence-synth and eco-functional EQUIVALENT;
                  eco-equivalence INCONCLUSIVE (545 s), its listed miss
   revision 1.2   SCAN PASS with PINS 11278 checks, 0 wrong; MBIST 802; XCHECK PASS;
                  check_floorplan and check_chains pass; placed cells 45643 (+0.5%);
                  r12-equivalence EQUIVALENT; pad-timing-r12
   revision 1.3   SCAN PASS with PINS 11278 checks, 0 wrong; MBIST 802;
                  TESTMODE PASS (0 pin changes at entry and exit, 0 upper-lane edges,
                  IDCODE 9d2d0001); r13-testmode-sim-bad fails as it must (18 lane edges);
                  XCHECK PASS; floorplan, chains and cells as revision 1.2;
                  r13-equivalence-synth EQUIVALENT; DECODE PASS, and DECODE FAIL 12 of 12
                  on revision 1.2; pad-timing-r13

The flow's MBIST report of revisions 1.2 and 1.3 now reads as their
functional mode at the slow corner (+0.210 ns setup, +0.247 ns hold; the
``psram_ck`` group +0.214 ns, where it read -5.515 ns without the lane's
exceptions).

Switching
---------

Each level's check started as soon as its final DEF existed, three
simulations at once for releases 1.0 and 1.1 and for revision 1.2, nine for
revision 1.3. Releases 1.0 and 1.1 and revision 1.2 gave run 20's figures to
the last digit: ``sso-g2d_chip`` and ``sso-r11`` FAIL (their listed misses;
quiet ``psram_dq[7]`` 1.188 V and ``psram_ck`` 0.966 V, south-west clock
shifts 56.4 to 72.8 ps; 6.88 mA of I/O supply current), ``sso-r12`` PASS (east
0.369 to 0.537 V, north ``clk`` 40.5 ps, ``host_sclk`` 24.8 ps at its edge,
south-west 36.1 to 43.7 ps; 6.28 mA). Their streams ended at 23:41 and 23:36.

``make sso`` on revision 1.3's final DEF met every budget of its 17 groups in
18 simulations, with the figures of run 19 to the last digit:

.. list-table:: Revision 1.3, make sso in run 21
   :header-rows: 1
   :widths: 44 32 24

   * - Figure
     - Result
     - Budget
   * - psram_panel, quiet ``psram_dq[7]``, low (ten runs)
     - 0.333 to 0.512 V
     - 0.6 V
   * - psram_panel, quiet ``psram_dq[8]``, high
     - 3.149 to 3.169 V
     - 2.2 V
   * - psram_panel, threshold shift ``clk``, ``host_sclk``, ``jtag_tck``
     - 28.3 to 30.5, 31.9 to 36.1, 35.6 to 38.6 ps
     - 50 ps
   * - east, quiet ``psram_dq[7]`` (five runs), ``psram_ck``
     - 0.369 to 0.537 V, 0.371 to 0.374 V
     - 0.6 V
   * - east, quiet ``psram_dq[8]``
     - 3.104 V
     - 2.2 V
   * - north, ``clk``, ``jtag_tck``, ``host_sclk`` at its edge
     - 40.5, 26.7, 24.8 ps
     - 50 ps
   * - north, ``host_io`` held low
     - 0.112 to 0.114 V
     - 0.6 V
   * - south-west, ``panel_pclk`` quiet high; clock shifts
     - 3.507 V; 36.1 to 43.7 ps
     - 2.2 V; 50 ps
   * - inputs held low, margin to half the local core supply
     - 0.581 V or more
     - above 0
   * - ring at rest before the first edge
     - 3 mV
     - 20 mV
   * - I/O supply current of the workload; ring drop; largest rail current
     - 6.28 mA; 0.82 mV; 1.80 mA
     - rail limit 1,071 mA

The check took from 22:12 to 00:08 with nine simulations at once, beside both
sign-off streams. The package solve then bisected the scale four times, from
00:08 to 01:47::

   SSO g2d_chip-r13: inductance solve at 1.500 times: missed (south_west first, margin -0.093); 1 groups judged, 16 stopped, 0 met at a higher scale
   SSO g2d_chip-r13: inductance solve at 1.250 times: missed (east_lane4.41ns first, margin -0.052); 3 groups judged, 14 stopped, 0 met at a higher scale
   SSO g2d_chip-r13: inductance solve at 1.125 times: met, worst margin +0.024 (east_lane3.97ns) of the groups run; 16 groups judged, 0 stopped, 1 met at a higher scale
   SSO g2d_chip-r13: inductance solve at 1.188 times: missed (east_lane3.97ns first, margin -0.012); 3 groups judged, 13 stopped, 1 met at a higher scale
   SSO g2d_chip-r13: every budget met up to 1.125 times (7.33 nH on the longest supply pad), first miss at 1.188 times (east_lane3.97ns first)
   SSO g2d_chip-r13: PASS

The trials took 13, 23, 47 and 16 minutes: the three missed trials ended with
their first misses, and only the trial at 1.125 times, which met, ran all of
its groups but the south-west one, which had met at 1.25 times. Revision 1.3
has revision 1.2's limit (run 17: met up to 1.125, first miss at 1.188 times,
east at 4.41 ns). The margin printed for a missed trial is that of the group
that decided it; the margins of groups that met in a missed trial are not
kept.

CI
--

``.ci/run`` on clean clones with an empty HOME: 20 passed, 0 failed, on
8ca94f6 in 2,531 seconds at low priority beside the switching simulations of
this run, and on 303d935 in 865 seconds on an idle machine.

Checks on the final GDS
-----------------------

In the working build, on revision 1.3's GDS from the same DEF (70966e89):

* ``make r13-antenna-strict``: 0 markers in 31 rule categories (1 hour 45
  minutes beside the sign-off run).
* ``make r13-drc-extra``: sign-off's drc check with the kit's extra rules
  (a copy of the level's configuration with ``extra_rules = true``, ``--only
  drc``) ran 863 rules and the density deck with no counted marker, 3 of 3
  items passed, in 4,101 s beside the solve; the 835 markers where a bond pad
  meets its I/O cell lie inside the kit's cells and are not counted. A first
  start of it beside both sign-off streams was stopped after 17 minutes to
  free the cores.

Bad input of the phase rule
---------------------------

``make sso-r13-panel-phase`` (the group psram_panel with the panel's data and
timing outputs joined to the lower lane, as revision 1.2 launches them) ran
all ten points in the working build on the same DEF, ten simulations at once,
in 25 minutes after the run; each gave a result. Seven miss the 0.6 V budget
of the quiet ``psram_dq[7]``, as they must, and the target passes:

.. list-table:: Quiet ``psram_dq[7]`` with the panel on the lower lane's edge
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Lower lane
     - upper 2.65 ns
     - 3.09 ns
     - 3.53 ns
     - 3.97 and 4.41 ns
   * - 7.08 ns
     - 0.518 V
     - 0.600 V (met)
     - 0.657 V
     - 0.681, 0.674 V
   * - 7.77 ns
     - 0.518 V
     - 0.600 V (missed)
     - 0.657 V
     - 0.681, 0.674 V

With the phase rule the same points give 0.333 to 0.512 V (above).
``make views`` rewrote the hand-off views from the same DEF in one minute, and
``make pinout`` gave the committed pinout page unchanged.

Not run or not modelled
-----------------------

* The stricter antenna deck has still not been seen to fail on a bad input;
  no layout with a known antenna fault has been made for it.
* The solve prints each trial's outcome only, so the margins of the groups
  that met in a missed trial are not kept.
* The switching analysis still leaves out the core's switching current, the
  slow and typical corners, the receivers' dynamic delay and the lane delays
  between the simulated points (design review P9, P13, P14).
* The bench figures of revision 1.3 (full-screen 5.33 Mpixel/s, 1,000 hit
  pixels per 1,000 cycles) are run 19's; sign-off's bench check passed in
  this run.
