08: fixed core and no setup repair at placement
===============================================

After the clock gates, the setup repair at placement found only the 19 PSRAM port endpoints
failing, at -3.69 ns, because the forwarded clock is ideal until the tree is built. It could not
mend them and resized 4,169 cells and rebuilt 255 cones of logic on the way. The repair found
19 endpoints that missed setup and ended with all 19 still missing.

Commit db17c6b leaves setup to the stage after the clock tree, and fixes the core at the size
that the floorplan derived from this netlist (the RTL freeze): 1,696.32 x 1,697.22 um on a
2,440 um die with a 90 um pad pitch. The floorplan stage now stops when a netlist would fill
the fixed core outside 50 to 56%; with the core widened to 1,800 um it stopped at 48.9%. The
run routed with no overflow and no router or antenna marker, with these flow figures (ns,
functional mode, extracted wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - placed cells
     - 45,314
     - 45,126
   * - routed cells
     - 49,249
     - 48,669
   * - setup, slow, clk
     - +0.627
     - +0.999
   * - setup, slow, worst group
     - +0.330 (psram_ck)
     - +0.279 (psram_ck)
   * - hold, fast, clk
     - +0.130
     - +0.095
   * - utilization of the core less the keep-out
     - 53.7%
     - 53.7%
