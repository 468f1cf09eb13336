17: Revision 1.2 with staggered PSRAM byte lanes
================================================

Run 16 left revision 1.2 with two open items in the pad ring's switching
analysis: the east group's simulation did not finish, and the threshold shift
of ``host_sclk`` missed its budget. This run mends the check so that the east
group simulates, finds that the east group of revision 1.2 misses its quiet-pin
budget, and builds revision 1.2 again with the third fix, the upper PSRAM byte
lane on the falling ``clk`` edge. All runs were made in the working build on
this machine, from commit 13e8b0c on. ``make signoff`` was not run whole on a
clean clone. Release 1.0's final DEF (sha256 ff04c8bb...) and revision 1.1's
(d8d0f92f...) were not rebuilt; release 1.0's stitched DEF and chain report
were rebuilt after the stitching change below and came out byte for byte as
before.

The check
---------

Operating point. In run 16 the east deck of revision 1.2 spent about 27
minutes in the simulator's gmin and source stepping. With the rails and pins
given as a starting guess, the same deck still fell back to true gmin
stepping; with the KLU solver and the same guess its operating point converged
in 93 s (63 s in a second run), and with KLU alone it stopped at once with
currents of 10\ :sup:`7` A. KLU stopped the transient at its first time step
("Timestep too small; initial timepoint"). Every group therefore first solves
its operating point with KLU, and the transient takes the node voltages of
that run (1,150 nodes on the east deck) as its ``.nodeset`` guess, solving its
own operating point with the default solver. The east deck of run 16's
revision 1.2 then reached its transient at once and finished both edges in
about 6 minutes. On the same DEFs as run 16 the north and south-west groups of
revision 1.2 gave the same figures to the last digit printed, and revision
1.1's east group came within 6 mV (1.180 against 1.174 V, 0.960 against
0.956 V, 2.466 against 2.467 V).

``host_sclk``. On run 16's layout of revision 1.2, the north group's second
run, with ``host_io[3:0]`` driven and held low, gave a threshold shift of
22.6 ps at ``host_sclk``, and the full run's shift from 10 ns after each edge
of its stimulus was 1.9 ps: 24.5 ps at the edge that the design uses, against
67.7 ps over the whole run. The window's derivation is in the specification,
section I/O power integrity. With the window opened at 0 ns, a bad input, the
check failed as it must: 22.6 + 67.7 = 90.2 ps against 50 ps.

East group of run 16's revision 1.2
-----------------------------------

With the east group simulating, run 16's layout of revision 1.2 gave:

.. list-table:: Revision 1.2 of run 16, east group
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Budget
   * - quiet ``psram_dq[7]`` held low, at the board
     - 0.825 V, fail
     - 0.6 V or less
   * - quiet ``psram_ck`` held low
     - 0.569 V
     - 0.6 V or less
   * - quiet ``psram_dq[8]`` held high
     - 2.865 V
     - 2.2 V or more
   * - threshold shift ``clk``, ``host_sclk``, ``jtag_tck``
     - 29.9, 37.5, 31.2 ps
     - 50 ps
   * - rail bounce, I/O ground
     - 1.011 V
     - none

At the worst instant (18.40 ns, 1.4 ns after the falling stimulus) the quiet
pin stood at 0.825 V over a local I/O ground of 0.446 V: about half ground
bounce and half the coupling of the switching neighbours' wires. Drive
strength was the first fix and the ground pad the second, and both are in, so
the third was the output timing. A change of the deck alone, with one set of
drivers 3.75 ns after the other, gave 0.464 V with alternate slots split and
0.499 V with the two byte lanes split, both within the budget. The byte lanes
were chosen, because each lane's mask bit (DQS) then stays with its data.

Revision 1.2, second build
--------------------------

The upper lane cannot leave later, since the PSRAM outputs had 0.1 to 0.7 ns
of setup slack, nor a whole ``clk`` earlier, which would take 7.5 ns off their
4.4 ns of hold slack. Half a ``clk`` earlier, on the falling edge, leaves both
positive. The RTL change, the constraints and the bench's lane rules are
described in the specification (section Memory port), the interface
specification (section PSRAM port) and the verification manual (section
Revision 1.2).

The first flow run stopped at global routing with -4.118 ns, the lane's
outputs timed half a ``clk`` before the CK edge; ``constraints/lane.sdc``
gives their setup multicycle. The second ran to the GDS, but ``make
r12-check-chains`` failed: the chains crossed between the main ``clk`` tree and
the lane's tree behind its mux 32 times without a lockup latch, because
stitching named the lane's tree after the ``clk`` port behind the mux. Stitching
now names a clock reached through an odd number of inverters as a tree of its
own (``clk'``); the third run stitched 8 chains of 1,023 to 1,024 flops with
12 lockup latches, two for the lane.

The first sign-off of the second build failed the clocks check: the lane's
registers are clocked 0.543 ns after the mean of the port registers (at most
0.5 ns), since the tree reaches them through the lane mux. They are clocked
apart on purpose, so the sign-off configuration lists them under
``[[timing.offset]]``, and a run of the clocks check alone then passed 38 of
38 items.

Sign-off of revision 1.2
------------------------

``signoff run signoff/g2d_chip_r12.toml --record`` on the third build gave::

   OPEN  electrical   25 of 37 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       38 of 38 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   SIGNOFF OPEN g2d_chip-r12 (not signed off): 27 passed; open: mutants, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The open items are the listed ones of run 16: the twelve capacitance items
(31 pad pins at 10.21 to 10.29 pF) and the mutant score, 25 of 30 with the same
five survivors as in run 16.

.. list-table:: Revision 1.2, runs 16 and 17
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 16
     - Run 17
   * - cells: synthesized, placed, final
     - 39,222; 45,491; 48,864
     - 39,261; 45,643 (+0.5% against 45,400); 49,778
   * - cell area, utilization
     - 917,756 um2
     - 925,678 um2, 54.1%
   * - worst setup, hold
     - +0.103 ns, +0.111 ns
     - +0.305 ns (func, slow), +0.100 ns (shift, fast)
   * - IR drop, power
     - 0.90% (10.8 mV), 75.2 mW
     - 0.91% (10.9 mV), 75.7 mW
   * - scan chains, lockup latches
     - 8 of 1,022 to 1,026, 8
     - 8 of 1,023 to 1,024, 12
   * - exceptions, excepted endpoints
     - 68, 1,750
     - 69, 1,780

Own checks on the third build all passed: ``make r12-scan-sim`` (8 chains
flushed, 11,278 test-mode pin checks), ``r12-mbist-sim`` (status 0x802 after
10,535 cycles), ``r12-xcheck``, ``r12-check-floorplan`` (53.9%),
``r12-check-chains`` (12 tree crossings, 12 lockup latches),
``r12-cells`` (45,643 placed, +0.5%) and ``r12-equivalence`` (EQUIVALENT).
``make pad-timing-r12`` on the sign-off parasitics met every budget at both
corners:

.. list-table:: Port timing of revision 1.2, worst of both corners (run 17)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup slack (ns)
     - Hold slack (ns)
   * - PSRAM lower lane out (DQ[7:0], DQS[0])
     - +0.306
     - +4.527
   * - PSRAM upper lane out (DQ[15:8], DQS[1])
     - +2.895
     - +0.765
   * - PSRAM CE_N out
     - +1.098
     - +6.428
   * - PSRAM data in
     - +1.629
     - +1.750
   * - host out, in
     - +2.314, +3.493
     - +1.629, +1.693
   * - panel out
     - +7.660
     - +6.180
   * - JTAG TDO out
     - +21.551
     - +1.922

At the fast corner the lower lane's pins change 3.03 to 4.03 ns after the
upper lane's (from the setup and hold arrivals), which with the duty cycle's
0.376 ns either way gives the east group's delays of 2.65 to 4.41 ns.

Switching of revision 1.2
-------------------------

``make sso`` (the check on revision 1.2 with ``--solve`` and the workload's
activity) gave every group within its budgets:

.. list-table:: Revision 1.2, east group by lane delay (run 17)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Delay
     - quiet ``psram_dq[7]``
     - quiet ``psram_ck``
     - quiet ``psram_dq[8]``
     - clock shifts
   * - 2.65 ns
     - 0.364 V
     - 0.367 V
     - 3.106 V
     - 17.1 to 20.6 ps
   * - 3.09 ns
     - 0.452 V
     - 0.367 V
     - 3.106 V
     - 16.2 to 20.0 ps
   * - 3.53 ns
     - 0.512 V
     - 0.366 V
     - 3.106 V
     - 15.1 to 20.1 ps
   * - 3.97 ns
     - 0.532 V
     - 0.365 V
     - 3.106 V
     - 14.9 to 20.1 ps
   * - 4.41 ns
     - 0.518 V
     - 0.364 V
     - 3.106 V
     - 15.5 to 21.4 ps
   * - budget
     - 0.6 V or less
     - 0.6 V or less
     - 2.2 V or more
     - 50 ps

North: ``clk`` 39.3 ps, ``jtag_tck`` 27.0 ps, ``host_sclk`` 24.5 ps at its own
edge (22.6 ps with ``host_io`` held, 1.9 ps of their tail; 67.7 ps over the
whole run), ``host_io`` held low at 0.111 to 0.113 V. South-west:
``panel_pclk`` at 3.507 V, clock shifts 36.6 to 43.6 ps. The I/O supply
current of the workload is 6.47 mA (2.05 to 2.31 mA on each IOVDD pad), with
0.84 mV of ring drop and at most 1.86 mA in a rail.

The inductance solve (every group at one common scale of the package's
inductance, from 1 to 2 times, two rounds of three scales) gave::

   SSO g2d_chip-r12: inductance solve at 1.250 times: worst margin -0.043 (east_lane4.41ns), missed
   SSO g2d_chip-r12: inductance solve at 1.500 times: worst margin -0.242 (north), missed
   SSO g2d_chip-r12: inductance solve at 1.750 times: worst margin -0.468 (north), missed
   SSO g2d_chip-r12: inductance solve at 1.062 times: worst margin +0.071 (east_lane3.97ns), met
   SSO g2d_chip-r12: inductance solve at 1.125 times: worst margin +0.034 (east_lane3.97ns), met
   SSO g2d_chip-r12: inductance solve at 1.188 times: worst margin -0.002 (east_lane4.41ns), missed
   SSO g2d_chip-r12: every budget met up to 1.125 times (7.33 nH on the longest supply pad), first miss at 1.188 times (east_lane4.41ns first)
   SSO g2d_chip-r12: PASS

``make sso`` took 60 minutes with 12 simulations at once, beside a CI dry run.
A first attempt searched each group up to 4 times the package; one of its runs
at 2.5 times had not finished after 50 minutes, so it was stopped, and the
solve now searches one scale for the whole chip from 1 to 2 times and counts a
trial without a result as a miss.

Releases 1.0 and 1.1 (``make sso-g2d_chip``, ``sso-r11`` with the workload's
activity) miss as before: quiet ``psram_dq[7]`` 1.180 V and ``psram_ck``
0.960 V, south-west clock shifts 56.2 to 71.8 ps; ``host_sclk`` meets its
budget at its own edge (20.1 ps; 64.1 ps over the whole run). Their I/O supply
current is 7.08 mA. Both stay listed.

Bad inputs
----------

* ``make sso-drop-pad`` (revision 1.2 with its east I/O ground pad left
  unbonded): FAIL, as it must. The quiet ``psram_dq[7]`` reached 0.568 to
  0.597 V at the three shorter lane delays and 0.650 and 0.729 V at 3.97 and
  4.41 ns, and the I/O ground bounced 0.89 V on the east side and 1.005 V in
  the north group.
* The north group with ``host_sclk``'s window opened at 0 ns: 90.2 ps,
  FAIL.
* The bench on copies of revision 1.2's sources: with the two lanes' flops
  exchanged at the pins, every run failed, and the bench's lane rule printed
  ``DQ[7:0]/DQS[0] changed 3.759 ns after CK edge`` in all twelve; with the
  lane mux held at the rising edge, ``lane_load_phase`` failed; with the
  upper lane's output enables held on in reads, ``lane_follows_lower``
  failed. The bench's rule first let an upper lane that changes one ``clk``
  after the edge pass, so the lane mux held at the rising edge was caught only
  by the assertion, which gate-level simulation does not carry. The rule now
  takes upper-lane changes only half a ``clk`` after an edge or two and a half
  ``clk`` or more after the last one. On a copy with the lane mux held at the
  rising edge and the assertion taken out, it failed all twelve runs
  (``DQ[15:8]/DQS[1] changed 7.518 ns after CK edge 0, not with the falling
  clk edge``); on revision 1.2 the bench, coverage and mutant checks gave the
  same results as before (17 of 17, 3 of 3, 25 of 30).

Not run or not modelled
-----------------------

* ``make signoff`` was not run whole, and not on a clean clone; releases 1.0
  and 1.1 were not signed off again.
* The switching analysis still leaves out PSRAM and panel drivers on one
  edge, the receivers' dynamic delay, the core's switching current, other
  groups' drivers and the slow and typical corners (design review, P5, P9,
  P13, P14). Lane delays between the five simulated points are not
  simulated. A deck of the east and panel drivers together (P5), with the
  panel on the lower lane's edge, was started with the seeded operating point
  and stopped unfinished after 40 minutes to free the cores for the solve.
* The lane mux switches between ``clk`` and its inverse when test mode
  changes, asynchronously to ``clk``, as the clock muxes of ``host_sclk`` and
  ``jtag_tck`` do. Outside a load phase the lane's flops load their own
  values, so a short pulse there changes nothing unless it is too short to
  clock them cleanly; this was not simulated or analysed further.
* CI (``.ci/run`` on a clean clone with an empty HOME): 17 steps passed, 0
  failed, on 5ccacea in 54 minutes at low priority beside the solve, and on
  5044544 in 8 minutes 5 seconds on an idle machine.
* The layout flow's stage digests read the flow's one constraint file, so a
  change to ``constraints/func.sdc`` or ``constraints/lane.sdc`` alone does
  not rebuild revision 1.2, whose ``func_r12.sdc`` reads both.
  (Closed after this run by commit 6ed5313, run 18: the digests of revision
  1.2's stages also read both files, and its layout came out byte for byte as
  in this run.)
* The flow's own timing report of the MBIST mode reads ``mbist.sdc`` alone,
  without the lane's exceptions, and shows the upper lane's outputs at
  -5.5 ns (slow) and -4.0 ns (fast); sign-off reads both files in that mode and passes.
