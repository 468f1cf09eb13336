11: fill waits for T1, and the whole sign-off of the final design
=================================================================

The review of the clock-gate change also found a case that predates it (design review, D6): a
texture item held at T1 by a stall further on takes its bank data into T3 only when it moves,
and a fill for the next item could write the banks in between. An RTL assertion that no fill
writes the banks while T1 holds an item failed in the bench's formats run on commit 062277f::

   texture banks filled under an item held at T1

The kit's model keeps DOUT through writes, so the images were still right, but the datasheet
does not promise it. Commit 96037b0 makes a fill request wait until T1 is empty; the bench then
passed with the same figures, and the mutant check with the same draw and survivors.

The chip was rebuilt from a clean clone of 96037b0 with ``make signoff SIGNOFF_ARGS=--record``
(5 minutes to the filled GDS, 28 for the sign-off command)::

   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          28 of 28 items passed
   OPEN  electrical   25 of 37 items passed
   SIGNOFF OPEN g2d_chip (not signed off): 27 passed; open: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record

The electrical check stays open for its known cause, and the lock check has nothing to compare
in the clone. The project's checks in the same target passed but for the listed cell count::

   chain 0: 1023 flops, 2046 bits checked ... chain 3: 1025 flops, 2050 bits checked ...
   SCAN PASS
   MBIST status 802 after 10535 clk cycles
   check_floorplan: pass
   check_chains: pass
   Verdict: EQUIVALENT (exit 0)
   placed cells 45402, target about 32000, +41.9%

The new placement crosses between clock trees more often: twelve lockup latches, against eight
in run 10, and chains of 1,023 to 1,025 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - worst setup slack (ns)
     - +0.703
     - +0.524
   * - worst hold slack (ns)
     - +0.124
     - +0.095
   * - synthesized cells (flow, sign-off count)
     - 39,080, 39,055
     - 39,484, 39,459
   * - placed cells, routed cells
     - 45,198, 49,193
     - 45,402, 49,137
   * - cell area (um2)
     - 915,724
     - 921,131
   * - workload power (mW)
     - 83.7
     - 83.8
   * - static IR drop
     - 0.507%
     - 0.502%
   * - clock latency, skew, port skew (ns)
     - 2.14, 0.68, 0.54
     - 2.36, 0.62, 0.37
   * - lockup latches
     - 8
     - 12

``make views`` wrote the hand-off views from the same build. Not run: the kit's extra DRC
rules, and the stricter antenna deck on this GDS.
