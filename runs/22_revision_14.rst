22: Revision 1.4, a new layout with the handshake and reset fixes
=================================================================

Full-screen blend position
--------------------------

The bench's full-screen run (``+test=fullscreen``) blends an 800 x 8 band and
reports the rate from PERF_PIXELS and PERF_CYCLES. A copy of revision 1.3's
bench with three printouts (the frame start seen by the panel model, the CLEAR
that starts the measurement and the read that ends it) showed where the band
falls in the frame, and copies of the case with a wait before the CLEAR moved
it into the active lines. The printouts and the changed cases were not kept.
A line is 928 pixel clocks, 27.9 us.

.. list-table:: Full-screen blend by position, revision 1.3
   :header-rows: 1
   :widths: 30 35 35

   * - Wait before the CLEAR
     - Lines of the frame drawn
     - Mpixel/s
   * - none (the committed case)
     - 0 (vertical sync) to 43
     - 5.33
   * - 15,000 ``clk``
     - 4 to 49
     - 5.12
   * - 40,000 ``clk``
     - 10 to 55
     - 5.14
   * - 80,000 ``clk``
     - 21 to 66
     - 5.14

Lines 0 and 1 of this frame are its vertical sync and back porch, in which
scanout fetches nothing once its line FIFO is full, so the committed case
draws its first two lines faster. Release 1.0 gives 5.34 with the committed
case (run 13).
