25: make signoff with four levels on a clean clone
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 8e9f6bd,
the first run of the target since 2000858 left out the ECO levels of
revisions 1.1 and 1.3 and added revision 1.5. It ended with exit 0 after
1 hour 59 minutes (7,132 s)::

   sign-off stream release: pass
   sign-off stream derivatives: pass
   sign-off stream switching-release: pass
   sign-off stream switching-r12: pass
   sign-off stream switching-r15: pass

.. list-table:: Levels in run 25
   :header-rows: 1
   :widths: 22 44 34

   * - Level
     - Sign-off
     - Final DEF (sha256)
   * - ``g2d_chip`` (release 1.0)
     - SIGNOFF OPEN, 27 passed, open: electrical
     - ff04c8bb..., as run 23
   * - ``g2d_chip-r12``
     - SIGNOFF OPEN, 26 passed, open: mutants, electrical
     - f4439a04..., as run 23
   * - ``g2d_chip-r14``
     - SIGNOFF OPEN, 26 passed, open: mutants, electrical
     - 3fd2f7e6..., as runs 22 and 23
   * - ``g2d_chip-r15``
     - SIGNOFF OPEN, 26 passed, open: mutants, electrical
     - a9ecc314..., as the working build of run 24

The lock check is not applicable in a clone, which has no locked limits beside
it, so the revisions count one check fewer than in the working build. Only
listed items are open, and ``runs/signoff.csv`` came out row for row as
committed. Every own check passed but the listed misses: the scan, MBIST,
test-mode and four-state simulations, the floorplan, chain, cell, decode and
equivalence checks and the port timing of each level, ``tdo-rising-r14``
(-3.583 ns) and ``tdo-rising-r15`` (-3.022 ns) failing as listed. The
switching analysis failed on release 1.0 as listed (``sso-g2d_chip``) and
passed on revisions 1.2 and 1.4, and ``make sso`` on revision 1.5 met every
budget up to 1.125 times the package, first miss at 1.188 times, as in run 24.

Two sign-off commands ran at once, with the switching simulations beside
them, and the machine kept at least 6 GB free. Nothing else ran beside it.
The stricter antenna deck and the kit's extra DRC rules are outside the
target and ran in run 24 only.
