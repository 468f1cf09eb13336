19: Revision 1.3, a functional ECO on revision 1.2
==================================================

Revision 1.2 left three design items open that a production part should not
have: PSRAM writes and panel scanout could switch on one ``clk`` edge and then
missed the quiet-pin budget (design review P5, run 18), the SCAN decode was
not registered and could pulse test mode (L9), and entry into and exit from
test mode on revision 1.2 had never been simulated (L8). Its mutant score was
25 of 30 against 26. Revision 1.3 closes the design items as one functional
ECO on revision 1.2's final routed database (``build/r12/eco.def``, sha256
f4439a04...). All runs were made in the working build on this machine, from
commit d05250a on.

The change
----------

Test mode is now the flop ``u_core.u_test.scan_loaded``, which loads the
decode of SCAN at Update-IR on the falling TCK edge and clears in
Test-Logic-Reset, at ``jtag_trst_n`` low and at ``rst_n`` low. It was the
arming flag before, so the ECO adds no flop and no sink to the ``jtag_tck``
tree: the flop takes new next-state logic and the AND of its two resets, and
the test-mode buffer's input moves to its output. A PSRAM burst starts only in
a cycle with ``pixel_phase`` even, so that the lower byte lane, CE_N and the
panel's data and timing outputs never change on one ``clk`` edge
(specification, section Memory port). IDCODE and CHIP_ID step to 0x9D2D0001.

The ECO plan
------------

``scripts/functional_eco.py`` compared revision 1.2's synthesized netlist with
that of the patched RTL by 8,192 random vectors per endpoint and rebuilt the
changed cones from nets of the routed database::

   endpoints compared      27502
   endpoints changed       10
   registers inverted      1      (idcode_register[28], now reset to 1)
   cells added             36
   cells without loads     30
   database nets reused    50

The ten endpoints are the D pins of the four arbiter ``winner`` flops, of
``scan_loaded``, of ``idcode_register[27]`` and ``[28]`` and of the host's
``read_data[28]``, the reset pin of ``scan_loaded`` and the input of
``u_test_mode_buf``. No new gate drives a pad. The 30 cells left without loads
are the old decode and the old ``sequencer_free_next`` compare, which stay in
place as spares with their inputs tied low.

The goals of ``signoff/g2d_chip_r13.toml`` were derived from the plan before
the patch ran: none moved, resized or removed, and at most 102 cells added
(36 from the plan, at most one buffer for each of the 50 reused nets, and at
most 16 repair cells, the bound of revision 1.1's patch).

First patch and its fix
-----------------------

The first patch placed each new cell at the pins that it drives, as revision
1.1's did. The flow's timing gave +0.047 ns of setup slack at the slow corner,
and sign-off's timing check gave -0.271 ns on three endpoints of the scanout
level counter: ``_36451_``, a nand4_1 in the scanout, now also drove a new
o21ai of the arbiter 620 um away (0.12 pF, 2.1 ns slew). The patch step now
reads a released net through a new buffer at its driver wherever a new cell
sits more than 100 um from that driver (``eco/r13_tap_um``), so that the
released cell drives one small pin more, not the long wire. 37 of the 50
reused nets were tapped. Revision 1.1's patch does not set the distance, and
its final DEF was rebuilt byte for byte (sha256 d8d0f92f...).

.. list-table:: Flow timing before and after the patch, worst slack in ns
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Mode, corner
     - Setup, 1.2
     - Setup, 1.3
     - Hold, 1.2
     - Hold, 1.3
     - Setup, first patch
   * - func, slow
     - 0.210
     - 0.210
     - 0.247
     - 0.247
     - 0.047
   * - func, fast
     - 0.598
     - 0.598
     - 0.126
     - 0.128
     - 0.598
   * - shift and capture, slow
     - 3.311
     - 2.913
     - 0.376
     - 0.376
     - 2.918
   * - shift and capture, fast
     - 5.769
     - 5.599
     - 0.126
     - 0.128
     - 5.602

The flow's MBIST report reads ``mbist.sdc`` without ``lane.sdc`` and shows the
upper lane at -5.515 ns in both columns, as for revision 1.2; sign-off reads
both files.

.. list-table:: Frozen figures (sign-off) against their goals
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Goal
   * - cells added
     - 74 (36 plan, 37 taps, 1 hold cell)
     - at most 102
   * - cells moved, resized, removed
     - 0, 0, 0
     - 0
   * - nets routed again
     - 210 (flow: 179)
     - none set
   * - router markers, antenna violations
     - 0, 0
     - none set

Sign-off
--------

``signoff run signoff/g2d_chip_r13.toml`` in the working build, on the final
DEF of this patch (before the bench changes below)::

   PASS  slack        84 of 84 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  electrical   25 of 37 items passed      (the 12 listed capacitance items)
   FAIL  mutants      1 of 2 items passed        (25 of 30)
   ERROR record       runs/signoff.csv has no row for g2d_chip-r13
   SIGNOFF FAIL g2d_chip-r13 (not signed off): 28 passed

.. list-table:: Revision 1.2 and 1.3 at sign-off
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.2 (run 17)
     - Revision 1.3
   * - setup slack, func slow
     - +0.305 ns
     - +0.305 ns
   * - hold slack, fast
     - +0.100 ns
     - +0.101 ns
   * - static IR drop
     - 0.91%
     - 0.913% (10.95 mV)
   * - power (workload)
     - 75.7 mW
     - 75.8 mW
   * - placed cells
     - 49,778
     - 49,852
   * - full-screen blend, hit pixels per 1,000 cycles
     - 5.34 Mpixel/s, 1,000
     - 5.33 Mpixel/s, 1,000

The record check needs a row of figures for the new level, which the
``--record`` run of the whole sign-off writes (run 20).

Bench and mutants
-----------------

Sign-off's mutant check drew the same 30 mutants as for revision 1.2, and
the same five survived the first bench patch: its RTL assertions on the unit
clock gates, on one request per client and on the SRAM enables each failed
with its mutant applied by hand, but the check reads the RTL without
assertions ('signoff help function'), so none of them counts there. Two checks
at the pins followed. A monitor in the bench charges each pin change to the
last rising ``clk`` edge and fails when a panel output and a lower-lane pin or
CE_N change for the same edge: 210 edges on revision 1.2 in the workload run
and one in fullscreen, none on revision 1.3 in any of the twelve runs, and
none in gatesim on both netlists. The host run's ``host_mem_write_done``
sends a 40-word MEM_WRITE and an unknown opcode and fails if ``host_irq``
rises before the CE_N rise that ends the third burst; with mutant 14 it rises
one ``clk`` early. ``signoff run signoff/g2d_chip_r13.toml --only
design,bench,coverage,mutants,gatesim``::

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed       (26 of 30, 14 of 20 control)

The survivors are 18, 19, 24 and 29. Mutants 19, 24 and 29 change only a
macro's enables around BIST_EN or a unit clock gate's enable while the unit
is idle, which the specification defines and the assertions check, but which
no pin shows. Mutant 18 changes flops that no output reads
(verification manual, section Mutants).

Test mode
---------

``make r13-decode`` traced the input of ``u_test_mode_buf`` and the selects
of the three clock muxes and the eight scan-out muxes of the final netlist
to ``scan_loaded`` through buffers and inverters only; ``make r13-decode-bad``
fails on revision 1.2's netlist, where the buffer's input is a nor2b. ``make
r13-testmode-sim`` ran the integration notes' entry and exit on the final
netlist::

   TESTMODE 0 pin changes across the entry, 0 across the exit, 0 upper-lane clock edges with clk held
   TESTMODE IDCODE 9d2d0001 after the exit
   TESTMODE PASS

With ``clk`` stopped low at the exit (``r13-testmode-sim-bad``) all 18 upper
lane flops were clocked; without the park load the data pads were driven for
zero time as test mode fell; on revision 1.2's netlist only the IDCODE
differed, since the zero-delay simulation shows no decode glitch. The scan
simulation (11,278 pin checks, 0 errors), MBIST (status 0x802), the
four-state check, ``r13-equivalence-synth`` (EQUIVALENT) and the floorplan,
chain and cell checks passed.

The assertion ``scan_loaded_follows_instruction`` failed at 206.7 us in the
testmode run with ``scan_loaded`` left set in Test-Logic-Reset, a mutant
applied by hand to a copy of the RTL.

Switching
---------

``make sso-r13`` on the final DEF (18 simulations, five at once, 16:47 to
18:07) passed every group. The group psram_panel runs the panel's outputs and
``psram_ck``, then one ``clk`` later the lower lane, CE_N and ``panel_pclk``,
with the upper lane 2.65 to 4.41 ns before the lower, in ten runs. Its quiet
``psram_dq[7]`` stays at 0.333 to 0.512 V, ``psram_dq[8]`` at 3.149 V or
more, and the clocks' shifts at 28.3 to 38.6 ps. Two runs of run 18's study
had not converged. Their cause was the kit's antenna-diode model, whose
0.7 us storage time gives a forward-biased pad diode a diffusion capacitance
of several pF; tighter tolerances, more iterations and a lower gmin did not
help, and the trapezoidal method or a storage time of 0 did. Every transient
deck now sets it to 0, which raises the quiet pins by 3 to 11 mV. Revision
1.2's east group then gave 0.369 to 0.537 V against run 17's 0.364 to
0.532 V, and the study's 3.97 ns point, which had no result, 0.652 V, so
``sso-east-panel`` stays a listed miss of revision 1.2. ``make
sso-r13-panel-phase``, the same group with the panel on the lower lane's
edge, missed the budget at the two of its ten points that were run (0.681
and 0.674 V). ``make sso`` with the package solve was not run.

Not run
-------

* ``make sso`` (revision 1.3 with the solve), the other eight points of
  ``sso-r13-panel-phase``, and ``sso-east-panel`` and
  ``sso-east-panel-falling`` as targets.
* ``make antenna-strict`` and the kit's extra DRC rules on revision 1.3's GDS.
