Runs
====

Each row is a run of the layout flow that decided something. Slack is in ns at the slow corner
in the functional mode, with 5% OCV and 0.2 ns setup uncertainty. Until the clock tree is
built, clocks are ideal and hold is not judged. Area is the standard-cell area in um2, without
the nine SRAM macros (632,509 um2) and the pad ring.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01 (first placement)
     - 62a1a55
     - placement
     - -4.676 (psram_ck ports), +0.127 (clk)
     - -83.365
     - not judged
     - not routed
     - not routed
     - 53,122
     - 933,113
   * - 02 (four limiters, setup repair at placement)
     - ae0f182
     - placement
     - -4.039 (psram_ck ports), +0.875 (clk)
     - -69.467
     - not judged
     - not routed
     - not routed
     - 55,462
     - 943,570
   * - 03 (clock trees, routing, GDS)
     - 5fca104
     - routed, filled GDS
     - +0.140 (host_sclk), +1.066 (clk)
     - 0
     - +0.139 (clk, fast)
     - 0
     - 0 router markers
     - 58,643
     - not measured
   * - 04 (first whole sign-off)
     - 8bc9dd9
     - sign-off, all modes
     - +0.426 (func, slow)
     - 0
     - +0.125 (fast)
     - 0
     - 38 (density rules only)
     - 58,643
     - 987,175
   * - 05 (second whole sign-off)
     - f4e0234
     - sign-off, all modes
     - +0.359 (func, slow)
     - 0
     - +0.110 (fast)
     - 0
     - 37 (density rules only)
     - 58,431
     - 984,216
   * - 06 (register groups behind their own clock gates)
     - b6c76ca
     - routed, filled GDS
     - +0.334 (psram_ck), +0.628 (clk)
     - 0
     - +0.114 (jtag_tck, fast)
     - 0
     - 0 router markers
     - 49,839
     - 865,808 (placed)
   * - 07 (hold cells; whole sign-off of the clock-gated chip)
     - 4d48f2c
     - sign-off, all modes
     - +0.402 (func, slow)
     - 0
     - +0.115 (fast)
     - 0
     - 0 (only the stale pending row failed)
     - 49,249
     - 920,100
   * - 08 (fixed core, no setup repair at placement)
     - db17c6b
     - routed, filled GDS
     - +0.279 (psram_ck), +0.999 (clk)
     - 0
     - +0.095 (clk, fast)
     - 0
     - 0 router markers
     - 48,669
     - 864,776 (placed)
   * - 09 (whole sign-off of the frozen design)
     - 7c43f98
     - sign-off, all modes
     - +0.349 (func, slow)
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 48,669
     - 920,512
   * - 10 (gate test enables on scan enable; whole sign-off of the final design)
     - be4f039
     - sign-off, all modes
     - +0.703 (func, slow)
     - 0
     - +0.124 (fast)
     - 0
     - 0
     - 49,193
     - 915,724
   * - 11 (fill waits for T1; whole sign-off of the final design)
     - 96037b0
     - sign-off, all modes
     - +0.524 (func, slow)
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 49,137
     - 921,131
   * - 12 (ECO stage after routing, copies of the run 11 build)
     - 19a196c
     - ECO, filled GDS
     - +0.003 (host_io in the flow's extraction), +0.835 (clk)
     - 0
     - +0.096 (clk, fast)
     - 0
     - 0 router markers
     - 49,138
     - 921,131
   * - 13 (closing sign-off with the ECO stage; stricter antenna deck and extra DRC rules on the final GDS)
     - 1fba250
     - sign-off, all modes
     - +0.524 (func, slow)
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 49,138
     - 921,131
   * - 14 (release run, ``--release`` on the run 13 clone)
     - 1fba250
     - sign-off, all modes
     - +0.524 (func, slow)
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 49,138
     - 921,131
   * - 15 (revision 1.1: functional ECO on the release database, both levels signed off)
     - 55317fc
     - sign-off, all modes, both levels
     - +0.255 (func, slow, revision 1.1); +0.524 (release 1.0)
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 49,185 (47 added by the ECO)
     - 921,575
   * - 16 (pad ring switching analysis; revision 1.2, a derivative with its own pad ring, signed off in the working build)
     - 9dfa5f5 to the release 1.2 commit
     - sign-off of ``g2d_chip-r12``, all modes
     - +0.103 (revision 1.2, a PSRAM data output)
     - 0
     - +0.111 (fast)
     - 0
     - 0
     - 48,864
     - 917,756
   * - 17 (revision 1.2 built again with the upper PSRAM byte lane on the falling clk edge; switching check mended; signed off in the working build)
     - 13e8b0c to 75ad533
     - sign-off of ``g2d_chip-r12``, all modes
     - +0.305 (revision 1.2)
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 49,778
     - 925,678
   * - 18 (whole sign-off of every level on a clean clone; switching study of PSRAM and panel on one edge)
     - f6c40bb (sign-off), f292d55 (study)
     - sign-off, all modes, all three levels
     - +0.305 (revision 1.2); +0.255 (revision 1.1); +0.524 (release 1.0)
     - 0
     - +0.095 (fast, release 1.0)
     - 0
     - 0
     - 49,778 (revision 1.2)
     - 925,678
   * - 19 (revision 1.3, functional ECO on revision 1.2's database)
     - 5d41d45 (patch), b41f879 (bench and switching)
     - sign-off, all modes, revision 1.3
     - +0.305
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 49,852
     - 926,378
   * - 20 (whole sign-off of the four levels on a clean clone, three streams side by side)
     - b41f879
     - sign-off, all modes, all four levels
     - +0.305 (revisions 1.2 and 1.3); +0.255 (revision 1.1); +0.524 (release 1.0)
     - 0
     - +0.095 (fast, release 1.0)
     - 0
     - 0
     - 49,852 (revision 1.3)
     - 926,378
   * - 21 (release 1.3 signed off on a clean clone, five streams, make sso with the package solve)
     - 427b1e3
     - sign-off, all modes, all four levels
     - +0.305 (revisions 1.2 and 1.3); +0.255 (revision 1.1); +0.524 (release 1.0)
     - 0
     - +0.095 (fast, release 1.0)
     - 0
     - 0
     - 49,852 (revision 1.3)
     - 926,378
   * - 22 (revision 1.4, a new layout from synthesis with the handshake and reset fixes)
     - c789a7c (first layout), 53e3545 (sign-off)
     - sign-off, all modes, revision 1.4
     - +0.369
     - 0
     - +0.082 (shift and capture, fast)
     - 0
     - 0
     - 49,051
     - 924,898
   * - 23 (make signoff on a clean clone with five levels; four sign-off commands stopped out of memory and run again in the clone)
     - adb233b
     - sign-off, all modes, all five levels
     - +0.369 (revision 1.4); as run 21 for the others
     - 0
     - +0.082 (fast, revision 1.4)
     - 0
     - 0
     - 49,051 (revision 1.4)
     - 924,898
   * - 24 (functional ECO of revision 1.5's RTL on revision 1.4's database, two attempts, not kept)
     - 026fa87 (RTL patch), working build
     - ECO on the routed database, flow timing
     - -0.926, -0.850 (host_sclk, ``host_cs_n`` into the SCLK-side flops)
     - -4.226 (first attempt)
     - +0.096 (fast)
     - 0
     - 0
     - 49,051 + 383 added
     - not recorded
   * - 24 (revision 1.5, a new layout after two ECO attempts on revision 1.4 missed the host port's budget)
     - 1524a41 (first layout), 88f5af4 (sign-off)
     - sign-off, all modes, revision 1.5
     - +0.118
     - 0
     - +0.111 (fast)
     - 0
     - 0
     - 49,102
     - 917,945
   * - 25 (make signoff on a clean clone with four levels, exit 0)
     - 8e9f6bd
     - sign-off, all modes, all four levels
     - +0.118 (revision 1.5); as runs 22 and 23 for the others
     - 0
     - +0.082 (fast, revision 1.4)
     - 0
     - 0
     - 49,102 (revision 1.5)
     - 917,945
