15: Revision 1.1, functional ECO on the released database
=========================================================

Revision 1.1 holds ``host_io[3:0]``, ``psram_dq[15:0]`` and ``psram_dqs[1:0]`` as inputs in test
mode, holds ``psram_ce_n`` high and ``psram_ck`` low there, and steps IDCODE and CHIP_ID from
0x6D2D0001 to 0x7D2D0001. It is an ECO on the release 1.0 database after its own ECO stage
(``build/flow/eco.odb``), not a rebuild. The RTL and testbench changes are the patches in
``eco/``, which ``make eco-src`` applies to a copy of the sources in ``build/eco/src``. The
layout flow, constraints and sign-off configuration of release 1.0 are unchanged, apart from
comments in the shift and capture constraints that give the tester's rule for the 22 pins.

The run was made on a clean clone of commit 8d98e30, brought to 55317fc before ``make signoff
SIGNOFF_ARGS=--record``. 55317fc only moves the ECO's make include ahead of the sign-off one,
without which ``make signoff`` stopped before its first check (no rule for ``/g2d_chip.gds``).
The release flow stages that the first attempt had built in the clone (synthesis to the GDS, 4.5
minutes) were reused, since their inputs had not changed.

Plan
----

``scripts/functional_eco.py`` compares the netlists that synthesis makes from the released and
from the patched RTL. It simulates both on 8,192 random vectors, with registers, pads, macros and
the two scan anchors matched by name, and takes every register, pad and macro input whose
function differs. The database follows the patched netlist's register polarity, so readers of a
register whose storage is inverted are found as well. Each changed cone is then copied from the
patched netlist, gate by gate from its endpoint, until a net is reached that the database already
carries: a register output by name, or any database net with the same function under the random
vectors. Nets ahead of the anchors ``u_scan_en_buf`` and ``u_test_mode_buf`` are never reused.

::

    endpoints compared      27502
    endpoints changed       27
    registers inverted      1
    cells added             36
    cells without loads     6
    database nets reused    30

The 27 pins are the 22 output enables, the ``c2p`` inputs of the ``psram_ce_n`` and ``psram_ck``
pads, ``read_data[28]`` of the host registers (CHIP_ID) and ``idcode_register[27]`` and ``[28]``.
Bit 28 of the IDCODE now resets to 1, so synthesis stores it inverted, as it already did for the
other reset-to-one bits, and bit 27 reads its output. The plan took 3 min 41 s.

Trials
------

The stage (``flow/patch.tcl``) was run five times on the working build before this run, and the
worst functional setup slack at the slow corner decided each change. Release 1.0 has +0.003 ns
there, on ``host_io`` behind ``u_spi.io_oe``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Trial
     - Func setup, slow (ns)
     - Cause and fix
   * - cones copied as synthesized
     - -10.048
     - twelve DQ enables took test mode from the net ahead of ``u_test_mode_buf``, which has the
       same function, so TCK flops were timed to ``psram_dq``; the anchors became leaves whose
       fan-in is never reused (review E2)
   * - anchors kept
     - -0.208
     - one ``sg13g2_and2_2`` after the enable flop where release 1.0 had a ``sg13g2_buf_2``
       (review E1)
   * - a copy of the gate for each pad
     - -0.309
     - four gate inputs and the dead buffer on the flop's net; dropped
   * - NAND and a strong inverter for each AND or OR gate that drives pads
     - -0.123
     - the buffer left without loads still hung 370 um of wire on ``u_spi.io_oe``
   * - cells without loads tied to the nearest low tie cell
     - +0.182
     - kept

Result
------

``flow/patch.tcl`` removes the fillers, applies the edits, gives the eight AND gates that drive
pads a NAND and an ``sg13g2_inv_4`` or ``sg13g2_inv_8``, ties the six cells without loads, places
the new cells at the pins that they drive with every released cell locked, repairs with the
released cells dont_touch (0.05 ns hold margin), routes the touched nets, fills and streams the
GDS with seal ring. The stage itself took 9 s and the GDS 2.5 minutes.

::

    cells added              47
    cells resized             0
    cells moved               0
    cells removed             0
    cells without loads       6
    nets routed again        99
    router markers            0
    antenna violations        0

The 47 cells are the 36 of the plan less the 8 AND gates, 16 NAND and inverter pairs, and 3
fanout buffers from repair (``fanout14247`` to ``fanout14249``) on the test mode nets. The
goal on ``cells_added`` in ``signoff/g2d_chip_r11.toml`` is 60: the 36 copied cells, a strong
inverter for each of the 8 gates that drive pads, and 16 cells of repair, two for each of those 8
pad nets. The cells left without loads are ``_60669_`` to ``_60672_``, ``_37979_`` (old cones of
the IDCODE, CHIP_ID and CE_N bits) and ``load_slew9976``. They stay in place as spare cells.

Worst slack of every mode from the flow's own timing, on each stage's extracted wires (ns)::

    mode      corner    release    patch    release    patch
                        setup      setup    hold       hold
    func      slow        0.003    0.182      0.280    0.282
    func      fast        0.639    0.517      0.096    0.097
    shift     slow        2.507    2.469      0.280    0.282
    shift     fast        5.426    5.422      0.096    0.097
    capture   slow        2.507    2.469      0.280    0.282
    capture   fast        5.426    5.422      0.096    0.097
    mbist     slow        0.003    0.182      0.280    0.282
    mbist     fast        0.639    0.517      0.096    0.097

At the slow corner the host_sclk group went from +0.003 to +0.233 ns and the psram_ck group from
+0.445 to +0.182 ns. The PSRAM loss is the forwarded clock's own gate, a NAND and an
``sg13g2_inv_4`` ahead of its pad, which moves CK against the DQ data that passes no new gate.

Sign-off
--------

Both levels were signed off in the same ``make signoff SIGNOFF_ARGS=--record`` (66 minutes, with
the release flow stages of the first attempt reused; it exited 0 with the listed miss below),
which wrote the figures of ``g2d_chip-r11`` into ``runs/signoff.csv`` for the first time. The
release level gave exactly the figures of run 13.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``g2d_chip`` (release 1.0)
     - ``g2d_chip-r11`` (revision 1.1)
   * - verdict
     - SIGNOFF OPEN, 27 passed, electrical open
     - SIGNOFF OPEN, 28 passed, electrical open
   * - open items
     - the 12 listed pad capacitance items
     - the 12 listed pad capacitance items
   * - worst setup slack (func, slow)
     - +0.524 ns
     - +0.255 ns (``psram_dq_oe_q[10]`` to ``psram_dq[10]``)
   * - worst hold slack (fast)
     - +0.095 ns
     - +0.096 ns
   * - clock latency, skew, port skew
     - 2.360, 0.622, 0.366 ns
     - 2.363, 0.623, 0.366 ns
   * - IR drop, power
     - 0.502% (6.03 mV), 83.81 mW
     - 0.502% (6.03 mV), 83.83 mW
   * - cells synthesized, after routing
     - 39,459, 49,138
     - 39,257, 49,185
   * - cell area
     - 921,131 um2
     - 921,575 um2
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
   * - frozen
     - not applicable
     - 6 of 6: ports, pins, pin order, outline, placement, clock tree
   * - frozen figures
     -
     - cells_added 47, cells_removed 0, cells_resized 0, cells_moved 0,
       nets_rerouted 105
   * - goals
     - 2 of 2
     - 6 of 6 (the four frozen goals among them)

The worst setup path of revision 1.1 is a DQ output enable timed against the forwarded
``psram_ck``, which lost 0.27 ns to the new gates on both. The 6 passes of the revision's goals
are the two goals of the specification and the four on the frozen figures. The mutant draw is
the same on the patched RTL, and the same mutants survive (14, 18, 19 and 24 of all modules, 90,
91, 94, 100, 101 and 102 of the control logic). ``+test=testmode`` catches none of the draw,
which has no mutant in the gates of the patch. The synthesized count fell by 202 cells, since
synthesis restructured the whole netlist, and is only the reference that the final netlist is
compared with.

The project's own checks of the release level all passed as in run 13. Those of revision 1.1
gave:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make eco-scan-sim``
     - SCAN PASS, 8 chains of 1,023 to 1,025 flops, 11,289 pin checks with no error, one scan
       flop capturing each of the 20 pads that the core reads
   * - ``make eco-mbist-sim``
     - MBIST PASS, status 0x802 after 10,535 ``clk`` cycles
   * - ``make eco-xcheck``
     - XCHECK PASS, with and without a TRST_N pulse
   * - ``make eco-equivalence-synth``
     - EQUIVALENT
   * - ``make eco-functional``
     - EQUIVALENT
   * - ``make eco-equivalence``
     - INCONCLUSIVE after 600 s, 216 register inputs undecided; a listed miss

The patched synthesized netlist is proved equal to the patched RTL with test mode free, and equal
in functional mode to the released RTL with only the identification codes changed, and
sign-off's equiv check proves the final netlist equal to that synthesized netlist in functional
mode. Together they prove that revision 1.1 changes nothing in functional mode but the two codes.
The direct proof of the final netlist against the patched RTL stays undecided on 216 register
inputs of the blend unit (``b0_row_offset`` and others), where layout repair restructured the
logic. Release 1.0's rtl check rests on random simulation for the same path. Four other attempts
on the working build missed as well: a wall of 1,800 s, registers that no reset sets taken as
chosen after reset (900 s), the settled mode without a reset sequence (600 s), each undecided
with no relation found between the registers, and registers paired by name, which the checker
refused because the lockup latches' clocks pass through logic.

Checks on the final GDS
-----------------------

After run 15, on the working build's GDS of revision 1.1 (the same ``patch.def`` as the clone's,
byte for byte): the stricter antenna deck (``make antenna-strict
ANTENNA_GDS=build/eco/g2d_chip.gds``) found 0 markers in 31 rule categories in 26 minutes, and
sign-off's drc check with the kit's extra rules (a copy of the tree with ``extra_rules = true``,
``--only drc``) ran 863 rules with no counted marker in 46 minutes, 3 of 3 items passed. The
first attempt at the antenna deck ran to its end and then could not write its report, because
KLayout took the relative report path from the layout's folder; the check failed as it should,
and the script now passes absolute paths.

Not checked
-----------

* The direct proof of the final netlist against the patched RTL is undecided (above) and is a
  listed miss. The test-mode gates of the final netlist are covered by the scan simulation only.
* The width of the pulse that an exit through ``rst_n`` without a park load can put on the 22
  pins, CE_N and CK was not measured (review E3).
* ``make pad-timing``, the pads' output timing at the 10 pF board load read beyond the pads'
  tables, was not run on revision 1.1. Sign-off's slack check times every port budget there.
