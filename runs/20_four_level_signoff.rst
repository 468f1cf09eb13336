20: Whole sign-off of the four levels on a clean clone
======================================================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit
b41f879, with an empty ``build/``, from 18:12, beside a CI dry run and other
work on the machine. The target now runs three streams side by side: release
1.0 then revision 1.1, revision 1.2 then revision 1.3, and the switching
simulations of each level once its final DEF exists. The commits after
b41f879 that landed while it ran change documents, comments of the switching
check's settings and the CI script's order of steps, none of them an input of
the target's results.

Layouts
-------

Every level was rebuilt from the committed files. The final DEFs of releases
1.0 and 1.1 and of revision 1.2 came out byte for byte as in runs 13, 15 and
17::

   build/flow/eco.def    ff04c8bb...   release 1.0
   build/eco/patch.def   d8d0f92f...   revision 1.1
   build/r12/eco.def     f4439a04...   revision 1.2
   build/r13/patch.def   ef112531...   revision 1.3, not as in run 19 (5236ddf7...)

Revision 1.3's plan came out with the same ten endpoints, the same 36 cells
and the same connections as in run 19, but with its new cells numbered in
another order, which moved the placement and routing of the patch. The plan
keeps the input pins of each cell in a set of strings, whose order the
interpreter's string hash decides, and that hash differs from run to run. The
plan is now run with the hash fixed (``PYTHONHASHSEED=0`` in ``mk/r13.mk``),
so that it repeats exactly; that third numbering is the one that later builds
make.

Sign-off
--------

::

   SIGNOFF OPEN g2d_chip (not signed off): 27 passed; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r12 (not signed off): 26 passed; open: mutants, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r11 (not signed off): 28 passed; open: electrical;
     not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN g2d_chip-r13 (not signed off): 28 passed; open: electrical;
     not applicable: lock, rebuilt, levels, faults, record

``g2d_chip`` gives run 13's result, ``g2d_chip-r11`` run 15's and
``g2d_chip-r12`` run 18's. ``g2d_chip-r13`` leaves open only its twelve
listed capacitance items; its frozen check (6 of 6) and goals (6 of 6) pass,
and so does its mutant check (26 of 30, 14 of 20 in control logic). The lock
check has nothing to compare in a clone. ``--record`` added revision 1.3's
rows to ``runs/signoff.csv`` and changed no row of the other levels.

.. list-table:: Revision 1.3 in run 20 and run 19
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 20 (clone, DEF ef112531)
     - Run 19 (working build, DEF 5236ddf7)
   * - setup slack, func slow
     - +0.305 ns
     - +0.305 ns
   * - hold slack, fast
     - +0.100 ns
     - +0.101 ns
   * - static IR drop
     - 0.913% (10.95 mV)
     - 0.913% (10.95 mV)
   * - power (workload)
     - 75.8 mW
     - 75.8 mW
   * - cells added, moved, resized, removed
     - 74, 0, 0, 0
     - 74, 0, 0, 0
   * - nets routed again
     - 209
     - 210
   * - mutants, control mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20 (``--only`` run)

Project checks
--------------

Both sign-off streams ended with every own check passed or listed::

   release 1.0    SCAN PASS, MBIST status 802 after 10535 clk cycles, XCHECK PASS (twice),
                  check_floorplan: pass (53.7%), check_chains: pass (12 lockup latches),
                  placed equivalence EQUIVALENT, bench-macros, pad-timing,
                  placed cells 45402 (+0.0%)
   revision 1.1   SCAN PASS with PINS 11289 checks, 0 wrong; MBIST 802; XCHECK PASS;
                  eco-equivalence-synth and eco-functional EQUIVALENT;
                  eco-equivalence INCONCLUSIVE (542 s), its listed miss
   revision 1.2   SCAN PASS with PINS 11278 checks, 0 wrong; MBIST 802; XCHECK PASS;
                  check_floorplan and check_chains pass; placed cells 45643 (+0.5%);
                  r12-equivalence EQUIVALENT; pad-timing-r12
   revision 1.3   SCAN PASS with PINS 11278 checks, 0 wrong; MBIST 802;
                  TESTMODE PASS (0 pin changes at entry and exit, 0 upper-lane edges,
                  IDCODE 9d2d0001); r13-testmode-sim-bad fails as it must (18 lane edges);
                  XCHECK PASS; floorplan, chains and cells as revision 1.2, 74 cells added;
                  r13-equivalence-synth EQUIVALENT; DECODE PASS, and DECODE FAIL 12 of 12
                  on revision 1.2; pad-timing-r13 as revision 1.2 (host +2.314, CE_N
                  +1.098, lower lane +0.306, upper lane hold +0.765 ns, slow)

Switching
---------

The switching stream ran each level's check with four simulations at once as
its final DEF appeared. With the antenna diodes' storage time at 0 (run 19)
the figures of the earlier levels moved a little from run 17's:

.. list-table:: Switching check in run 20 against run 17
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Run 20
     - Run 17
   * - releases 1.0 and 1.1, east, quiet ``psram_dq[7]`` and ``psram_ck``
     - 1.188, 0.966 V (FAIL, listed)
     - 1.180, 0.960 V
   * - releases 1.0 and 1.1, south-west clock shifts
     - 56.4 to 72.8 ps (FAIL, listed)
     - 56.2 to 71.8 ps
   * - releases 1.0 and 1.1, I/O supply current of the workload
     - 6.88 mA
     - 7.08 mA
   * - revision 1.2, east, quiet ``psram_dq[7]``, five delays
     - 0.369 to 0.537 V (PASS)
     - 0.364 to 0.532 V
   * - revision 1.2, north ``clk``, ``host_sclk`` at its edge
     - 40.5, 24.8 ps
     - 39.3, 24.5 ps
   * - revision 1.2, south-west clock shifts
     - 36.1 to 43.7 ps
     - 36.6 to 43.6 ps
   * - revision 1.2, I/O supply current of the workload
     - 6.28 mA, ring drop 0.82 mV
     - 6.47 mA, 0.84 mV

The average current fell because each driver now draws 36.7 to 37.8 pC on a
rising edge, against 38 to 40 pC with the kit's storage time.

Revision 1.3's switching check had not finished when this record was
written, in the stream (``make sso-r13``) or in a second run of the same
check on the clone's final DEF started at 20:12 with five simulations at
once. Every one of its 31 decks written from the clone's DEF is byte for
byte the deck that run 19 wrote from its own (the patch moves no pad and no
pad net), and the 11 simulations that had finished by 21:14 gave waveforms
byte for byte as in run 19. The verdict of ``sso-r13`` and the exit status of
the whole target were not seen.

CI
--

``.ci/run`` on clean clones with an empty HOME, at low priority beside this
run: 20 passed, 0 failed, in 1,747 s on b41f879 and in 1,590 s on 8224131.

Not run or not finished
-----------------------

* ``make sso-r13`` in the stream and the target's exit status (above).
* The layout that the plan makes with its hash fixed (3d454b1).
* ``make sso`` with the package solve on revision 1.3.
