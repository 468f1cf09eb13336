04: first whole sign-off run
============================

The routed and filled layout of run 03, rebuilt after the clock-tree naming fix (commit 8bc9dd9,
RTL of commit f806865), was given to the sign-off command whole, in all four modes at the slow,
typical and fast corners. It took 49 minutes on ten cores. The verdict was SIGNOFF FAIL with 22
checks passed and eight failed::

   PASS  slack        72 of 72 items passed
   PASS  clocks       38 of 38 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          30 of 30 items passed
   FAIL  drc          3 of 10 items passed
   FAIL  electrical   25 of 37 items passed
   SIGNOFF FAIL g2d_chip (not signed off): 22 passed; failed: equiv, rtl, crossings,
     placement, drc, electrical, exceptions, record

Timing closed in every mode and corner with extracted parasitics and 5% OCV: the worst setup
slack is +0.426 ns (func, slow) and the worst hold slack +0.125 ns (func and scan, fast). Clock
latency is 2.27 ns at the slow corner, skew 0.70 ns, the spread of the port registers 0.41 ns
and the clock slew 54 ps. The workload draws 101.4 mW, 57.5 of them in the pads, and the
static drop is 0.913% (11.0 mV) against the limit of 1.6%.

.. list-table:: Failures and what followed
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - rtl, equiv
     - the inserted scan enable hold matches nothing in the final netlist
     - the hold named the buffer's output pin; it now names the input pin
   * - placement
     - eight flops outside their region
     - legalization after the clock tree moved flops of the pad-flop strips out of their
       regions; the regions are now removed before the tree
   * - crossings
     - 500 unlisted crossings in func and mbist, 234 in capture
     - no entries were listed; 19 entries were written and tested on this layout (23 of 25
       items passed), and the remaining fault, rst_n releasing the test-mode arming flag on TCK
       without a synchronizer, is fixed in the RTL
   * - exceptions
     - four exceptions match no path
     - the TCK-to-SCLK bound of func and mbist became empty once test mode was set at its
       buffer; removed
   * - drc
     - density rules only (AFil.g, GFil.g, M2.j and the 800 um coverage of Metal2 to Metal5)
     - the kit's fill script leaves metal short and fills no Activ or GatPoly; an own fill is
       being written. No spacing or width marker; 955 markers where the kit's bond pad meets its
       I/O cell are not counted by the check
   * - electrical
     - 31 pad pins at 10.24 to 10.39 pF
     - the 10 pF board load plus the pad's own bond-pad metal exceeds the 10 pF end of the
       bidirectional and three-state pads' delay tables; open
   * - record
     - no row in runs/signoff.csv
     - the run was not started with --record

The fixes above are not yet confirmed by another whole run.
