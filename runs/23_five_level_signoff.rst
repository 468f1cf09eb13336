23: Five levels on a clean clone, and the memory limit
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit adb233b,
the first with revision 1.4 as a fifth level, from 00:57. It had six streams:
release 1.0 then revision 1.1, revisions 1.2 then 1.3, revision 1.4 on its
own, and three switching streams. A CI run and sign-off's drc check with the
kit's extra rules on revision 1.4's GDS ran beside it, and the machine's load
reached about 95. The target ended after 2 hours 29 minutes with exit 2::

   sign-off stream release: fail
   sign-off stream derivatives: fail
   sign-off stream revision: fail
   sign-off stream switching-release: pass
   sign-off stream switching-r12: pass
   sign-off stream switching-r14: pass

Three sign-off commands at once, about 6 GB resident each, with 21
simulations of the pad ring at about 1.4 GB each, exhausted the 48 GB of the
machine. The kernel's out-of-memory killer stopped the sign-off commands of
``g2d_chip-r14``, ``g2d_chip``, ``g2d_chip-r12`` and ``g2d_chip-r11``::

   Out of memory: Killed process 12409 (python3) ... anon-rss:6249576kB
   /bin/bash: line 10: 12409 Killed   signoff run signoff/g2d_chip_r14.toml --record ...

Only ``g2d_chip-r13`` finished (SIGNOFF OPEN, 28 passed, open only its
capacitance items). Every own check passed but the listed misses
(``sso-g2d_chip``, ``sso-r11``, ``eco-equivalence``, ``tdo-rising-r14``).
Commit fc4a08c moves revision 1.4's sign-off behind revision 1.3's in one
stream, so that no more than two sign-off commands run at once, as in run 21.
``make signoff`` has not run again since.

The four stopped sign-off commands were run again in the same clone, two at
a time, with ``--record``, after the switching simulations had finished, and
the port timing of every level after them:

.. list-table:: Run 23, sign-off of each level on the clean clone of adb233b
   :header-rows: 1
   :widths: 22 50 28

   * - Level
     - Verdict
     - Final DEF
   * - ``g2d_chip``
     - SIGNOFF OPEN, 27 passed, open: electrical
     - ff04c8bb, as run 21
   * - ``g2d_chip-r11``
     - SIGNOFF OPEN, 28 passed, open: electrical
     - d8d0f92f, as run 21
   * - ``g2d_chip-r12``
     - SIGNOFF OPEN, 26 passed, open: mutants, electrical
     - f4439a04, as run 21
   * - ``g2d_chip-r13``
     - SIGNOFF OPEN, 28 passed, open: electrical (in the target)
     - 70966e89, as run 21
   * - ``g2d_chip-r14``
     - SIGNOFF OPEN, 26 passed, open: mutants, electrical
     - 3fd2f7e6, as in run 22's working build

The lock check has nothing to compare in a clone. ``--record`` wrote
``runs/signoff.csv`` exactly as the working build had, row for row, so every
recorded figure of the five levels repeats. ``make pad-timing``,
``pad-timing-r12``, ``pad-timing-r13`` and ``pad-timing-r14`` passed on these
parasitics, and ``tdo-rising-r14`` gave its listed miss again (-3.583 ns slow,
+1.311 ns fast).

Switching
---------

``make sso`` on revision 1.4 passed with the package solve::

   SSO g2d_chip-r14: inductance solve at 1.500 times: missed (south_west first, margin -0.093)
   SSO g2d_chip-r14: inductance solve at 1.250 times: missed (east_lane4.3ns first, margin -0.059)
   SSO g2d_chip-r14: inductance solve at 1.125 times: met, worst margin +0.023 (east_lane4.3ns)
   SSO g2d_chip-r14: inductance solve at 1.188 times: missed (east_lane4.3ns first, margin -0.018)
   SSO g2d_chip-r14: every budget met up to 1.125 times (7.33 nH on the longest supply pad),
     first miss at 1.188 times (east_lane4.3ns first)

That is revision 1.3's limit, with the first miss now at the longest lane
delay of revision 1.4's own table. ``sso-r12`` and ``sso-r13`` passed, and
``sso-g2d_chip`` and ``sso-r11`` failed, their listed misses.

Not run
-------

``make signoff`` with the fix of fc4a08c, from one command to its end, has not
run. The verdicts above come from the target's switching streams and own
checks and from the four sign-off commands run again by hand in the same
clone.
