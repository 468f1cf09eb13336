16: I/O power integrity of the pad ring, and revision 1.2
=========================================================

This run analyses the simultaneous switching of the pad ring in the circuit
simulator (``make sso``, ``scripts/sso.py`` with ``sso/ring.toml``) and builds
revision 1.2, the fix that the figures called for. All runs were made in the
working build from commit 305c74e on, on this machine, with the kit's I/O cell
netlists at the fast corner. ``make signoff`` was not run whole on a clean
clone. The method, the package assumption and
the budgets are in the specification, section I/O power integrity.

Release 1.1
-----------

The first deck of the east group, with 30 mA PSRAM pads, left a quiet PSRAM
data pin at 0.84 V against the 0.6 V budget, and the south-west group's panel
switching shifted the ``jtag_tck`` threshold by 66 ps against 50 ps. That deck
coupled only neighbouring wires and started from an unsettled state (design
review, P2 and P3). The final model gives, on the final DEF of revision 1.1:

.. list-table:: Release 1.1, final model (``make sso-r11``)
   :header-rows: 1
   :widths: 16 44 20 20

   * - Group
     - Figure
     - Result
     - Budget
   * - east
     - quiet ``psram_dq[7]`` held low, at the board
     - 1.174 V, fail
     - 0.6 V or less
   * - east
     - quiet ``psram_ck`` held low
     - 0.956 V, fail
     - 0.6 V or less
   * - east
     - quiet ``psram_dq[8]`` held high
     - 2.467 V
     - 2.2 V or more
   * - east
     - threshold shift, ``clk``, ``host_sclk``, ``jtag_tck``
     - 34.5 to 35.1 ps
     - 50 ps or less
   * - north
     - threshold shift, ``clk`` and ``jtag_tck``
     - 35.2 and 27.9 ps
     - 50 ps or less
   * - north
     - threshold shift, ``host_sclk``
     - 64.1 ps, fail
     - 50 ps or less
   * - south_west
     - quiet ``panel_pclk`` held high
     - 3.016 V
     - 2.2 V or more
   * - south_west
     - threshold shift, ``clk``, ``host_sclk``, ``jtag_tck``
     - 56.2, 59.2 and 71.8 ps, fail
     - 50 ps or less
   * - every group
     - inputs held low, core-side output above half its local supply
     - 0.62 V or more below
     - below
   * - every group
     - ring at rest before the first edge
     - 4 mV or less
     - 20 mV or less

The ring's rails bounce by up to 1.30 V (IOVDD) and 1.16 V (IOVSS) in the
east group and 1.14 and 1.35 V in the south-west group, and the core rails at
the pads by 0.20 to 0.31 V, which moves every input's threshold. Each switching
driver draws 39 to 40 pC from the I/O supply on a rising edge.

Release 1.0 has the same pad ring, cell for cell, and gives the same figures
(``make sso-g2d_chip``, every line as above).

Fixes
-----

Drive strength was tried first, on the pad ring of revision 1.1 with other
masters given to the check (``--swap``): the PSRAM pads, ``psram_ck`` and
``psram_ce_n`` at 16 mA and the panel pads at 4 mA. With the first model the
quiet PSRAM data pin still reached 0.667 V, and the panel group's clock shift
fell from 66 to 32 ps. Coupling every wire pair, as the final model does, only
adds to the quiet pin (design review, P3). So drive strength alone cannot meet
the east budget, and 4 mA PSRAM pads would take about 4 ns more at 10 pF, far
beyond the PSRAM port's slack.

The second step changes the ring within the requirements' pad plan. The north
I/O ground pad moves to the middle of the east side (slot E11), in exchange
for the east core ground pad, which goes to the north side's last slot (N20).
The pad counts stay at five VDD, five VSS, three IOVDD and three IOVSS, and
every side keeps a core supply pad. The drive strengths of the first step are
kept. Revision 1.2 is that derivative, built by the release flow from the
sources of revision 1.1 (``make r12``), with its slot table in
``flow/pads_r12.tcl`` and its drives in ``eco/r12_drives``.

The first layout of the derivative missed setup by 0.054 ns on ten PSRAM read
inputs at the slow corner. The test-mode gate that revision 1.1 put between
the ``psram_ck`` flop and its pad meant that placement no longer held that flop
in front of the pad, and the forwarded clock gained 1.6 ns of wire and repair
buffers. Placement now keeps such a flop and its gate in front of the pad where
the derivative's settings ask for it (``strip_through_gates``). Release 1.0's
DEF came out byte for byte as before (sha256 ff04c8bb...).

Revision 1.2
------------

``make sso`` on the final DEF of revision 1.2:

.. list-table:: Revision 1.2 (``make sso``)
   :header-rows: 1
   :widths: 16 44 20 20

   * - Group
     - Figure
     - Result
     - Budget
   * - east
     - simulation of both edges
     - no result after 5,400 s, fail
     - finished
   * - north
     - threshold shift, ``clk`` and ``jtag_tck``
     - 39.3 and 27.0 ps
     - 50 ps or less
   * - north
     - threshold shift, ``host_sclk``
     - 67.7 ps, fail
     - 50 ps or less
   * - south_west
     - quiet ``panel_pclk`` held high
     - 3.507 V
     - 2.2 V or more
   * - south_west
     - threshold shift, ``clk``, ``host_sclk``, ``jtag_tck``
     - 36.6, 41.4 and 43.6 ps
     - 50 ps or less
   * - north, south_west
     - inputs held low, rest before the first edge
     - 0.63 V below half the supply, 3 mV
     - pass

The south-west group's rails bounce by 0.67 V (IOVDD) and 0.83 V (IOVSS),
against 1.14 and 1.35 V with 16 mA pads, and its clock shifts fell from 56 to
72 ps to 37 to 44 ps. In the north group ``host_sclk`` went from 64.1 to
67.7 ps: the moved ground pad takes the north side's I/O ground to east slot
11, and the shift there comes from the four ``host_io`` drivers, whose drive
cannot drop (2.4 ns of port slack against about 4.4 ns more at 4 mA).

The east group of revision 1.2 gave no figure. Its operating point fails as
on release 1.1, and a second run of the same deck, stopped after the rising
edge, spent about 27 minutes in gmin and source stepping before its transient
start and then reached only 0.44 ns of the transient in 16 more minutes, where
the east deck of release 1.1 finished both edges in 44 minutes. The cause was
not found in this run. The east quiet pins of revision 1.2, the figures that
the exchanged ground pad was made for, are therefore not shown, and the
check fails on that group.

``make sso-drop-pad`` runs revision 1.2 with the new east I/O ground pad left
unbonded and must fail, and it failed (exit 0 of the inverted target). Its
east group ran into the same time limit. Its north and south-west groups show
the lost pad: the I/O ground bounces by 1.005 V in the north
group (0.709 V with the pad) and 1.104 V in the south-west group (0.826 V),
``host_sclk`` shifts by 72.5 ps (67.7 ps) and ``jtag_tck`` by 44.9 ps
(43.6 ps). The check was also seen to fail on a missing kit file (``SSO FAIL
kit file missing``), on a supply pad that the ring does not hold, on an
unsettled start (0.051 V before the first edge, before the pre-roll was added)
and on a simulation that did not finish in its time.

The static figures need every group's charge per edge, so the check reports
none for revision 1.2 ("no charge figures, a group did not simulate"). On the
ring of revision 1.1 they are 7.08 mA of I/O supply current averaged over the
bench's workload run (282 us), 2.24, 2.53 and 2.31 mA on the three IOVDD pads,
a drop of 0.92 mV and at most 2.03 mA in any rail segment against the metal's
limit of 1,071 mA.

``make sso`` runs the inductance solve only when every group has simulated,
so it did not solve on revision 1.2. The north group, the one that finished
and missed, was solved alone with ``scripts/sso.py --groups north --solve``:
every wire and lead inductance is scaled together, bracketed between 0.25 and
1 and narrowed with three simulations a round.

::

    SSO g2d_chip-r12 north: threshold shift host_sclk, peak to peak 67.677 ps (budget <= 50 ps) FAIL
    SSO g2d_chip-r12 north: budgets met up to 0.766 times (4.99 nH on the longest supply pad), first miss at 0.812 times

Round one tried 0.4375, 0.625 and 0.8125 times, round two 0.672, 0.719 and
0.766 times.

Sign-off and own checks
-----------------------

``signoff run signoff/g2d_chip_r12.toml --record`` on the working build:

::

    PASS  slack        84 of 84 items passed
    PASS  clocks       38 of 38 items passed
    OPEN  electrical   25 of 37 items passed (the 12 listed capacitance items)
    OPEN  mutants      1 of 2 items passed (25 of 30 caught, listed)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          27 of 27 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN g2d_chip-r12 (not signed off): 27 passed; open: mutants, electrical

.. list-table:: Revision 1.2 against revision 1.1 (run 15)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Revision 1.1
     - Revision 1.2
   * - synthesized, placed, final cells
     - 39,257, 45,402, 49,185
     - 39,222, 45,491, 48,864
   * - worst setup, hold (ns)
     - +0.255, +0.096
     - +0.103, +0.111
   * - worst setup path
     - DQ output enable against ``psram_ck``
     - PSRAM data output against the falling ``psram_ck`` edge
   * - IR drop
     - 0.502% (6.03 mV)
     - 0.90% on VDD (10.8 mV), 0.38% on VSS (4.5 mV)
   * - power (mW)
     - 83.83
     - 75.25
   * - pad delay at 10 pF, slow: PSRAM, panel (ns)
     - 4.46 to 4.51, 4.68 to 4.77 (release 1.0, run 13)
     - 4.53 to 4.72, 9.14 to 9.45

The own checks passed on the final netlist: the scan simulation (8 chains of
1,022 to 1,026 flops, 11,300 test-mode pin checks, none wrong), MBIST (status
0x802 after 10,535 cycles), the four-state check with and without TRST_N, the
floorplan check against the derivative's slot table, the chain check (8 tree
crossings, 8 lockup latches), the placed-cell count (45,491, +0.2%) and the
equivalence of the placed netlist with the RTL of revision 1.2. ``make
pad-timing-r12`` met every port budget at both corners: the worst setup was
+0.104 ns on a PSRAM data output at the slow corner and the 4 mA panel pads
kept 7.564 ns. The 13 output pads at 4 mA carry exactly the 10 pF board load,
inside their tables, so the capacitance items stay at the same 31 pins. ``make
views`` wrote the hand-off views, with 8 chains traced from the final
database.

The mutant check caught 25 of 30. The pad wrappers of the derivative moved the
draw by one slot, and the new fifth survivor only opens the memory port's clock
gate while the port is idle. A search with extra bench scenarios found no
difference at any pin for any of the five survivors, and the bench already has
the twelve runs that the function check allows, so the score is a listed miss
(verification manual, section Revision 1.2).

During the run a picture target started without the derivative's settings
synthesized ``build/r12`` again from the RTL of release 1.0 and stopped at the
floorplan. ``make r12`` synthesized it again from its own sources, the
floorplan's DEF came out as before, and the final DEF kept its sha256
(8a865151...). CI passed from a clean clone with an empty HOME, 17 steps in 12
minutes 6 seconds on commit b892a7e.

Not modelled or not run
-----------------------

* PSRAM writes and panel scanout switching on the same edge (design review,
  P5). Each group runs alone.
* The core's own switching current, and any on-die decoupling of the I/O
  rails other than the pad cells' devices (P13).
* ``host_irq``, ``jtag_tdo`` and the drivers of the other groups, which are in
  no deck, and flips of the bidirectional pads' receivers (P14).
* The receiver's dynamic delay change with its core supply, which a direct
  current sensitivity misses by up to 1.8 times for a step of VSS alone (P9).
* The slow and typical corners. The kit's notes report that its I/O cells do
  not simulate at elevated temperature, and at 25 C one driver had not
  finished in ten minutes.
* Switching in the scan modes.
* The east group of revision 1.2 (above), and the I/O supply current of
  revision 1.2, which needs every group's charge.
* The inductance solve of the east and south-west groups of revision 1.2.
