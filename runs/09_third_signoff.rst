09: whole sign-off of the frozen design
=======================================

The chip was rebuilt from a clean clone of commit 7c43f98 (register-group clock gates, hold
repair with delay cells, the core fixed at the RTL freeze, the new density fill) with
``make signoff SIGNOFF_ARGS=--record``. Synthesis to the filled GDS took 5 minutes and the
sign-off command 26, on up to twelve cores. The layout is the same as that of run 08. The
command gave::

   PASS  drc          3 of 3 items passed
   PASS  lvs          28 of 28 items passed
   PASS  slack        84 of 84 items passed
   PASS  gatesim      22 of 22 items passed
   OPEN  electrical   25 of 37 items passed
   SIGNOFF OPEN g2d_chip (not signed off): 27 passed; open: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record

Every check passed but electrical, whose cause is unchanged since run 04: 31 bidirectional and
three-state pad pins see the 10 pF board load plus their own pad-pin capacitance and some
bond-pad wiring, past the 10 pF end of their delay tables. The lock check was not applicable in
the clone, which has no locked limits beside it to compare; it passed 2 of 2 in the working
folder in run 07. The record check wrote the 16 figures of runs/signoff.csv.

The project's own checks in the same target passed, apart from the cell count, which is a
listed miss::

   chain 0: 1023 flops, 2046 bits checked ... chain 7: 1024 flops, 2048 bits checked
   SCAN PASS
   MBIST status 802 after 10535 clk cycles
   check_floorplan: pass (utilization 53.7%)
   check_chains: pass
   Verdict: EQUIVALENT (exit 0)
   placed cells 45126, target about 32000, +41.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 09
   * - worst setup slack (ns)
     - +0.359
     - +0.349
   * - worst hold slack (ns)
     - +0.110
     - +0.087
   * - synthesized cells (sign-off count)
     - 49,778
     - 38,956
   * - routed cells
     - 58,431
     - 48,669
   * - cell area (um2)
     - 984,216
     - 920,512
   * - die (um)
     - 2,500
     - 2,440
   * - workload power (mW)
     - 100.9
     - 84.3
   * - static IR drop
     - 0.911%
     - 0.521%
   * - clock latency, skew, port skew (ns)
     - 2.10, 0.67, 0.40
     - 2.37, 0.67, 0.31
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.6%, 99.1%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
   * - checks open or failed
     - drc, electrical
     - electrical

``make views`` then wrote the hand-off views from the same build: GDS, LEF, the slow and fast
Liberty views and SPEF, each corner in a run of its own, the routed netlist and the SDC.

Not run: the kit's extra DRC rules, left out as in every run on this die (``[decks]
extra_rules = false``), and the stricter antenna deck of the kit.
