10: gate test enables on scan enable, and the whole sign-off of the final design
================================================================================

The review of the clock-gate change (design review, D1) found that every gate took test mode as
its test enable, so that the capture mode ran with every gate open and no pattern could see a
fault on a gate enable. Commit ccb4849 moved the group gates' test enables to scan enable and the
unit gates' to scan enable or a running MBIST. Bench, mutants (26 of 30 and 14 of 20, the same
survivors), coverage, equivalence and the scan and MBIST netlist simulations passed on it.

A first whole run on a clean clone of ccb4849 failed the slack check in the scan modes and was
stopped before drc and lvs::

   fail hold/shift/slow_1p08V_125C: -1.6475 ns (at least 0), host_cs_n to
   u_core.u_host.u_spi_sync.stage1[3]$_DFF_PP0_/D; 1 of 16628 endpoints miss

In the new netlist the synchronizer's first stage reads the ``host_cs_n`` pad directly, where
run 09 had a buffer between them. Placement then put that flop in the pad-flop strip and kept
its pad net free of buffers, so hold repair could not add delay to the one path that the scan
modes time from ``host_cs_n`` to ``clk``. The shift-mode repair ended with that endpoint still
missing by 1.75 ns.

Commit be4f039 leaves synchronizer first stages out of the strips. The flow's hold after routing
became +0.127 ns in the functional and shift modes, and a run of the slack check alone passed 84
of 84 items.

The chip was then rebuilt from a clean clone of be4f039 with ``make signoff
SIGNOFF_ARGS=--record`` (5 minutes to the filled GDS, 25 for the sign-off command)::

   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          28 of 28 items passed
   OPEN  electrical   25 of 37 items passed
   SIGNOFF OPEN g2d_chip (not signed off): 27 passed; open: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record

The electrical check is open for the cause recorded since run 04 (31 bidirectional and
three-state pad pins at 10.24 to 10.39 pF against tables that end at 10 pF). The lock check has
nothing to compare in a clone without locked limits beside it, and passes in the landing checks.
The project's checks in the same target passed but for the listed cell count::

   chain 0: 1023 flops, 2046 bits checked ... chain 7: 1024 flops, 2048 bits checked
   SCAN PASS
   MBIST status 802 after 10535 clk cycles
   check_floorplan: pass
   check_chains: pass
   Verdict: EQUIVALENT (exit 0)
   placed cells 45198, target about 32000, +41.2%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - worst setup slack (ns)
     - +0.349
     - +0.703
   * - worst hold slack (ns)
     - +0.087
     - +0.124
   * - synthesized cells (flow, sign-off count)
     - 38,981, 38,956
     - 39,080, 39,055
   * - placed cells, routed cells
     - 45,126, 48,669
     - 45,198, 49,193
   * - scan-enable buffer tree
     - 1,398 buffers, 8,191 pins
     - 1,582 buffers, 8,449 pins
   * - cell area (um2)
     - 920,512
     - 915,724
   * - workload power (mW)
     - 84.3
     - 83.7
   * - static IR drop
     - 0.521%
     - 0.507%
   * - clock latency, skew, port skew (ns)
     - 2.37, 0.67, 0.31
     - 2.14, 0.68, 0.54
   * - macro clock lead, lowest and highest (ns)
     - 0.498, 0.654
     - 0.542, 0.574

``make views`` wrote the hand-off views from the same build. Not run: the kit's extra DRC
rules, as in every run on this die, and the stricter antenna deck, which found no marker on the
GDS of run 09.
