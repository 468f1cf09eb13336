========================
Veneer-G2D design review
========================

Before design work started, the plan was reviewed against the requirements by
reviewers who had no part in it and saw only the requirements and the plan.
Each looked for one kind of failure: ordinary operation, limits and mode
changes, or budgets. A finding was accepted only with a failing case worked
through the plan. The plan was then fixed, and no requirement was eased.
The findings are R1 to R15.

A second review of the revised plan found five more cases, S1 to S5. Each of
them held for the plan as it then stood, and each fix is part of the
specification.

The interface decisions that followed were reviewed in the same way, by
working concrete cases through them (area and pins, budgets over corners,
clocks and resets, hazards) and through the test unit as first written. Those
findings are C1 to C9.

The register-group clock gates added before the RTL freeze change the clock
structure, so the change was reviewed in the same way by a reviewer who had no
part in it. Those findings are D1 to D6.

Revision 1.1, the functional ECO that holds the host and PSRAM pads in test
mode, was reviewed by a reviewer who had no part in it and received the
requirements and the ECO plan, with the first ECO database. The review looked
at mode changes, port timing and the test program. Those findings are E1 to
E11. Shown by simulation or timing where the row says so, else by reading.

The analysis of simultaneous switching in the pad ring and the first fix that
it proposed were reviewed by a reviewer who had no part in them and received
the requirements, the pad plan and the analysis plan, with the first
simulation decks. The review reran decks and small circuits of its own. Those
findings are P1 to P15.

Severity is serious where the chip would give wrong results, hang or fail a
target, moderate where it depends on the board or on use, and minor where a
document or a figure was wrong. Bench checks are named by run and check as the
bench prints them (``+test=RUN: check``), the project's own checks by their
make target, and sign-off checks by their name in the sign-off report. The
checks are described in the Veneer-G2D verification manual.

The Run column gives the whole sign-off run, as listed in Runs, whose bench,
sign-off checks and own checks included the row's covering checks and passed
them. It reads none where no check covers the fix or the check failed, and
not applicable where the fix was to a document. Figures in the rows name
the runs that gave them.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - R1
     - Triangle (31,0), (31,31), (0,31) with du/dx = 1. Row 10 starts at
       x = 21, but T0 stepped only the covered pixels and gives the u of
       x = 0 there. Each row is sheared by a different amount.
     - serious
     - All box positions go to the texture unit and step u and v.
       Positions with zero coverage are dropped after T0.
     - ``+test=hazards: hazards_textured_triangle``,
       ``hazards_textured_circle``
     - 13
   * - R2
     - A 2x2 dot at x = 11 to 12, then one at x = 9 to 10 on the same rows.
       Pixel (10,20) of the second dot reads word {10,11} in the cycle that
       pixel (11,20) of the first dot writes it. The macro has no collision
       handling, and the kit's model hides the fault.
     - serious
     - A read that meets a write of its word in the same cycle is held for one
       cycle. The 2P wrapper asserts that no read and write reach one word in
       one cycle.
     - ``+test=hazards: hazards_adjacent_dots``, and the 2P wrapper assertion
       in every bench run. With the hold removed the assertion fires. The
       read-modify-write model also finds the case (design specification,
       section Protocol models), but it runs outside the sign-off and is part
       of no run in Runs.
     - 13
   * - R3
     - TEX_SETUP, CLUT_LOAD(P1), a rectangle A that misses on each line,
       CLUT_LOAD(P2), rectangle B. A's late fills expand with P2, and B hits a
       mix of P1 and P2 lines.
     - serious
     - TEX_SETUP, CLUT_LOAD and FLUSH are barriers until all earlier pixels are
       done and no fill is in flight. CLUT_LOAD and FLUSH invalidate the
       texture cache.
     - ``+test=barriers: barriers_palette_swap``,
       ``barriers_clut_behind_miss``, ``barriers_render_to_texture``
     - 13
   * - R4
     - A 75-texel-wide texture with wrap, bilinear at u = 74.5. Texels 74 and 0
       are both even and lie in bank 0, which can serve one read.
     - serious
     - Wrap only on power-of-two sizes. Wrap on another size sets ERR_WRAP and
       clamps.
     - ``+test=formats: formats_wrap_pow2``, ``formats_wrap_odd_error``
     - 13
   * - R5
     - RLE 64x64 texture, bilinear at 1:1 with a half-texel offset. A fill of
       row 1 needs the stream position of row 1, which depends on row 0 not yet
       decoded. Left-clipped boxes, mid-row refetches and a 65-byte raw packet
       fail the same way.
     - serious
     - RLE is point-sampled at 1:1. The decoder reads its own stream bursts,
       keeps its position from line to line and discards texels left of the
       first one used. Any other use sets ERR_RLE.
     - ``+test=formats: formats_rle_clipped`` (left-clipped boxes, runs across
       lines, a raw packet of 100 texels), ``formats_rle_bilinear_error``
     - 13
   * - R6
     - ``rst_n`` rises while CS_N is high. The SPI side leaves reset only on
       SCLK edges, and the first transfer loses two nibbles. A read aborted after
       three edges leaves a flag that the next read takes early.
     - serious
     - The SPI side is held in reset while CS_N is high or ``rst_n`` is low and
       released by CS_N falling. The ``clk`` side drops words until it has seen
       CS_N high after its own reset, and answers a read pending at CS_N high
       without data.
     - ``+test=resets: resets_first_read_after_rst``, ``resets_read_abort``,
       ``resets_rst_mid_traffic``, ``resets_spi_partial_word``, and
       ``resets_rst_release_in_transfer``, which releases ``rst_n`` five
       nibbles into a WRITE whose later nibbles frame IRQ packets that must be
       dropped. A read answered without data after CS_N has risen has no check
       that can see it (C3).
     - 13
   * - R7
     - ``rst_n``, then an MBIST start with all units idle. The macros hang
       below idle functional clock gates. No macro is clocked and all nine
       fail.
     - serious
     - BIST_CLK tied to CLK in the wrapper, and each gate's test enable on
       while MBIST runs. The collar holds MEN and BIST_MEN low around BIST_EN
       changes. Scan modes force MEN, BIST_MEN and BIST_EN low.
     - ``make bench-macros`` (``+test=mbist: mbist_macros``), which runs
       MBIST straight after reset with all units idle, counts the BIST reads
       and writes at the clock pin of every macro port and requires at least
       2,560 of each. The collars alone cannot show the fault, because they
       compare the reads on the same gated clocks as the macros. The target
       runs at every landing and in ``make signoff``.
     - 13
   * - R8
     - ``jtag_trst_n`` held high and TCK idle. The instruction register powers
       up holding SCAN, CS_N becomes the scan enable and the core resets are
       held off. ``rst_n`` cannot recover the chip.
     - serious
     - First fixed by resetting the TAP with ``rst_n``. S5 reversed that, and the
       board now holds ``jtag_trst_n`` low at power-up (integration notes), and
       test mode also needs an Update-IR since the last ``rst_n`` (C1).
     - ``+test=tap: tap_idcode_after_trst``, ``tap_idcode_across_rst``, and the
       four-state check (``make xcheck``), whose second simulation leaves
       TRST_N high from power-up, so that the TAP state and instruction stay
       unknown.
     - 13
   * - R9
     - A 2,160 um die less 2 x (180 um pad + 140 um bond pad and seal ring)
       leaves 1,520 um of pad row, which is 19 slots, and a core of at most
       1,485 um at 58% utilization.
     - serious
     - Die 2,340 um for 20 slots at 85 um, core about 1,600 um, cells about
       680,000 um2. The measured cell area gave a 2,480 um die and a
       1,737.6 um core in run 01. The core fixed at the RTL freeze is
       1,696.32 x 1,697.22 um in a 2,440 um die (run 08, design
       specification, section Die, core and utilization).
     - ``make check-floorplan`` (utilization 53.7% in run 13), and the
       floorplan stage, which stops on a netlist that would fill the core
       outside 50 to 56%
     - 13
   * - R10
     - PSRAM data and CK leave through like paths. Hold checked on the same
       edge fails by 0.58 ns at the fast corner, and delay cells to mend it
       break setup at the slow corner. The 1.5 ns mismatch budget is really
       about 0.6 ns.
     - serious
     - A one-cycle hold multicycle on the DQ and DQS output flops, proved by an
       assertion on the phase enable. CK and data flops at their pads on one
       balanced branch. Mismatch budget 0.48 ns after pad mismatch.
     - assertion ``output_load_phase`` in every bench run, and sign-off slack
       in func at the slow, typical and fast corners
     - 13
   * - R11
     - Counted to the rising edge, TDO has 25 - 20 - 0.2 = 4.8 ns, and the tri-
       state pad at 10 pF alone takes more than 4.3 ns before any TCK tree or
       flop delay.
     - serious
     - The tester strobes TDO on the falling edge, a 30 ns budget. The figure
       against the rising edge is also reported.
     - sign-off slack on ``jtag_tdo`` against the falling edge in every mode
       (output setup +21.624 ns at the slow corner, run 13), and ``make
       pad-timing``, which reports the figure against the rising edge
       (-3.376 ns at the slow corner and +1.386 ns at the fast corner at
       20 MHz, run 13).
     - 13
   * - R12
     - The display-list FIFO and framebuffer way 0 on the north edge fill 1,446
       of 1,560 um. CK and the northern DQ flops land 300 to 700 um from
       their pads.
     - serious
     - Framebuffer ways set back from the north and east edges. A macro-free
       column at least 80 um wide along the east edge and round the corner.
     - ``make check-floorplan`` (east column), and sign-off slack on the PSRAM
       ports in func at all three corners (worst output setup +0.524 ns,
       ``psram_dq[0]`` at the slow corner, run 13)
     - 13
   * - R13
     - 64-byte bursts imply 10.8 CK of overhead, and 32-byte render lines plus
       texture rows give about 5.5 to 5.9 Mpixel/s, not 8.
     - minor
     - Rates derived from the device's command and latency cycles for each
       source (design specification, section PSRAM bandwidth and blend rate).
     - ``+test=fullscreen: fullscreen_band_800x8``
       (``FIGURE fullscreen_mpixel_per_s``, 5.34 in run 13)
     - 13
   * - R14
     - The comment on the locked cell bar allowed 1.5 x 64,000 = 96,000 cells,
       three times the target.
     - minor
     - Comment corrected. The placed-cell count is measured by the project's
       own script.
     - the placed-cell check in ``make signoff`` and at every landing, which
       counted 45,402 placed cells in run 13 and passed against the corrected
       plan of 45,400 within 5%. The estimate of about 32,000 was missed
       (design specification, section Cell count).
     - 13
   * - R15
     - The south I/O supply pair was placed both at the south-west corner and
       at the south side's east end.
     - minor
     - I/O pair at the east end, core VDD and VSS in front of the keep-out.
     - ``make check-floorplan`` (pad sides and slots)
     - 13

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case (held for the plan)
     - Severity
     - Fix
     - Covered by
     - Run
   * - S1
     - CS_N rises half an SCLK period after the last edge of a WRITE. The plan
       held the whole SCLK side in reset while CS_N was high, which cleared the
       completed word and its flag before the ``clk`` side's synchronizer (up
       to three ``clk`` periods) had seen the flag. The last word of each
       transfer was lost.
     - serious
     - The word register and its flag are reset by ``rst_n`` only. CS_N high
       resets only the shifter and nibble counter.
     - ``+test=resets: resets_last_word_early_cs``,
       ``+test=host: host_last_word_early_cs``
     - 13
   * - S2
     - DRAW, then FLUSH at once. The plan's barrier waited only until the
       pixels had passed the texture tag stage. Pixels still in the filter and
       blend stages reached the cache after the write-backs and stayed there.
       A FLUSH also counted as done before its writes completed, and a
       SCAN_BASE change behind it could show lines that urgent scanout read
       ahead of their write-back.
     - serious
     - The barrier waits until all units are idle. FLUSH ends only when the
       last write-back has completed at the PSRAM.
     - ``+test=barriers: barriers_flush_complete``,
       ``barriers_texture_behind_flush``,
       ``barriers_mem_write_behind_clean_lines``. The message model also checks
       the fix, but it runs outside the sign-off and is part of no run in Runs.
     - 13
   * - S3
     - Load an I8 texture and its palette at power-up. The plan had no way to
       write the PSRAM except framebuffer write-backs in RGB565 or ARGB8888,
       so no indexed, alpha-only or RLE texture could ever be stored.
     - serious
     - The MEM_WRITE packet, a barrier that writes back and invalidates the
       framebuffer cache and invalidates the texture cache before writing.
     - ``+test=formats: formats_mem_write``,
       ``+test=barriers: barriers_mem_write_texture``,
       ``barriers_mem_write_over_dirty``
     - 13
   * - S4
     - Draw texture A, then TEX_SETUP texture B of the same size at another
       base. Texture tags hold coordinates only, and TEX_SETUP did not
       invalidate. B was drawn with A's texels. An RLE decoder kept A's
       stream position.
     - serious
     - TEX_SETUP is a barrier and invalidates the texture cache and the RLE
       decoder.
     - ``+test=barriers: barriers_tex_setup_invalidates``
     - 13
   * - S5
     - A board tester holds the TAP in MBIST, and a supervisor pulses ``rst_n``.
       The plan reset the TAP with ``rst_n``. The instruction returned to
       IDCODE and the tester's next DR scan shifted the IDCODE register
       instead of the MBIST status. IEEE 1149.1 keeps test logic independent of
       system reset for this reason.
     - serious
     - The TAP is reset by ``jtag_trst_n`` alone (or TMS high for five TCK).
       The board holds ``jtag_trst_n`` low at power-up.
     - ``+test=tap: tap_idcode_across_rst``
     - 13

Interface review
================

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run
   * - C1
     - A board that pulls TRST_N up, as many debug headers expect, with TCK
       idle. At power-up the instruction register can hold 0b0100 (SCAN). Test
       mode then holds the core resets off, turns ``panel_data[7:0]`` into
       inputs and makes CS_N the scan enable. ``rst_n`` has no effect and the
       chip does not start.
     - serious
     - Test mode requires a flag that any Update-IR sets and ``rst_n`` clears,
       so an instruction register that powers up as SCAN does nothing until
       the tester loads an instruction. The TAP itself stays independent of
       ``rst_n``. The integration notes still ask for TRST_N held low at
       power-up.
     - the four-state check (``make xcheck``), whose second simulation leaves
       TRST_N high from power-up. The TAP state and instruction stay unknown,
       so a test mode decoded from them alone would leave outputs unknown after
       ``rst_n``. No run powers up with the instruction register holding SCAN
       as a known value.
     - 13
   * - C2
     - MBIST run to done (start flag now 1), ``rst_n``, drawing starts, then a
       debugger pulses ``jtag_trst_n``. The start flag returns to 0, the
       ``clk`` side sees it change and starts March C- on all nine macros while
       the display-list FIFO, both caches and the line FIFO are in use.
     - serious
     - The ``clk`` side starts a run only on the rising edge of a request that
       Update-DR raises and that stays high until the synchronized running
       flag is seen. A TAP reset can then only withdraw a request.
     - ``+test=tap: tap_trst_after_mbist`` pulses ``jtag_trst_n`` during
       drawing after a passing run and ``rst_n``, and requires an MBIST
       register of 0x000 and the drawn boxes in the PSRAM.
       ``make bench-macros`` (``+test=mbist: mbist_trst_after_run``) also
       finds no BIST operation on any macro port after the pulse.
     - 13
   * - C3
     - READ of STATUS, CS_N high after address edge 4, before the reply. If
       the ``clk`` side cancels the reply without answering, the request flag
       stays one ahead of the reply flag (neither is cleared by CS_N). The next
       READ finds them equal at once and shifts out the old reply.
     - serious
     - The ``clk`` side answers each request it sees, without data once CS_N
       has risen, and the flags stay paired.
     - no check. ``+test=resets: resets_read_abort`` aborts reads after 3, 15
       and 1 edges. The request is raised at the fourth edge, and after 15
       edges it has long been answered, so the ``clk`` side never sees a
       request after CS_N has risen.
     - none
   * - C4
     - RLE 128x64 texture, a DRAW of rows 32 to 47, then a DRAW of rows 0 to 15
       with the same texture. Both pass the ERR_RLE check, but the forward-only
       decoder would have to go back. A box taller than the texture (clamped
       rows of a texture wider than 64 texels) and wrap fail the same way.
     - serious
     - A fill of a line behind the decoder's position restarts decoding from
       TEX_BASE. The result is correct and slower.
     - ``+test=formats: formats_rle_restart`` (rows 32 to 47, then rows 0 to
       15 with no TEX_SETUP between) and ``formats_rle_clamped_rows`` (a
       72-texel-wide texture in a box taller than the texture), whose pixels
       ``formats_image`` compares. Wrap is not run on RLE.
     - 13
   * - C5
     - The reset panel timing is 928 x 525 pixel clocks at 33.25 MHz, which is
       68.25 Hz, not 60 Hz. Scanout then takes 54.2% of the PSRAM instead of
       47.6%, and the bound of 6 Mpixel/s holds only at that timing (an RGB565
       point-sampled blend reaches 6.6 Mpixel/s at 60 Hz).
     - minor
     - The reset values stay, because the registers are programmable. The
       specification gives the 60 Hz setting (H_FRONT = 168) and the rates for
       both timings.
     - ``+test=fullscreen: fullscreen_band_800x8`` measures at the reset line
       timing with vertical sync and back porch of one line
     - 13
   * - C6
     - A texture fill of 64 bytes from 0x0003F0 crosses a 1 KB boundary. A
       PSRAM that adds latency at page boundaries then delivers late beats
       that the controller, which ignores DQS, samples as data.
     - moderate
     - None in the design, because the assumed device has fixed latency. The
       integration notes make it a device requirement, and keeping base
       addresses and strides at multiples of 64 bytes keeps each burst inside
       one 64-byte block.
     - no check, because the bench's PSRAM model has fixed latency
     - none
   * - C7
     - The MBIST register was given both as {fail, pass, done, running} and as
       running [0], done [1], fail [10:2]. A tester written to one layout
       misreads the other.
     - minor
     - Running [0], done [1], fail [10:2], pass [11]. A passing run reads
       0x802.
     - ``make mbist-sim`` and ``+test=tap: tap_mbist``, which both compare
       the whole status with 0x802
     - 13
   * - C8
     - The host draws, MBIST runs through the TAP, and drawing continues. The
       framebuffer tags still mark lines valid and dirty whose words now hold
       March patterns. The next FLUSH writes those patterns to the PSRAM.
     - moderate
     - None in the design, because MBIST is a test-floor step. The integration
       notes require the chip idle before MBIST and ``rst_n`` after it.
     - no check, because the fix is a rule of use in the integration notes
     - none
   * - C9
     - RASTER_CTRL with quadratic pair 0 and union pair 0 both set. One rule
       drops limiter 1 as a term and the other uses it inside
       max(e0, e1). The model and the RTL can disagree.
     - minor
     - The interface specification makes the combination unsupported.
     - no check, because the combination is unsupported (a host rule)
     - none

C1 and C2 are fixed in the test unit. C6 and C8 rest on the
integration notes.

Clock-gate review
=================

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - D1
     - The enable of ``g_limiter[1].u_limiter.u_xadd_gate`` stuck at 0. Every
       gate took ``test_mode`` as its test enable, so every gate was open in
       the capture mode, and no scan pattern could see a fault on an enable or
       on logic that feeds only an enable. In use, limiter 1's XADD never
       loads. About 224 group enables were unobservable in this way.
     - moderate
     - The group gates take scan enable as their test enable, and the unit
       gates scan enable or a running MBIST. The gates are open only while
       the chains shift, and capture runs on the functional enables.
     - ``make scan-sim`` (every gate open while the chains shift), and sign-off
       slack in the capture mode. No check shows that capture runs on the
       functional enables, or that a running MBIST opens the unit gates (R7).
     - 13
   * - D2
     - The modes table said that all clock gates open while MBIST runs. The
       group gates stay closed, which the bench relies on.
     - minor
     - The table says which gates open.
     - document only
     - not applicable
   * - D3
     - The cell-count figures disagreed: the reduction was taken from 49,803
       cells while the table gave 49,520, 39 of the 263 gates existed before,
       and the introduction still gave 46,600 synthesized cells.
     - minor
     - The figures name their runs, the gates added are given as 224, and
       the introduction gives the frozen netlist's count.
     - document only
     - not applicable
   * - D4
     - The macro clock-lead table came from run 03. With the group gates only
       part of each unit's flops sit directly below the unit gate, the lead is
       measured against those, and the host unit's lead was 0.491 ns (run 07)
       and 0.498 ns (run 09), under the 0.6 ns aimed at with its 0.1 ns
       tolerance. The tree step only shortens a lead.
     - minor
     - The table comes from run 10 and says which flops it counts. There
       every lead lies within 0.542 to 0.574 ns. A short lead costs hold
       margin only, which sign-off checks.
     - sign-off slack (hold +0.095 ns at the fast corner, run 13), and the tree
       step's macro-clock report, which warns of a lead outside 0.5 to 0.7 ns
       and gave 0.576 to 0.635 ns in run 13 without a warning
     - 13
   * - D5
     - A comment in the PSRAM sequencer said that MBIST opens a group gate.
     - minor
     - Reworded.
     - none needed
     - not applicable
   * - D6
     - T1 holds a pixel while the blend unit stalls, the next item misses at
       T0, and the fill writes the banks. When T1 moves on, T3 takes the bank
       DOUT many cycles after the read, across those writes. The
       specification said that the design relies on DOUT only in the cycle
       after a read. The kit's model holds DOUT through writes, and the
       datasheet does not say what DOUT shows then. The case predates the
       clock gates.
     - moderate
     - A fill request waits until T1 is empty, so no fill writes the banks
       under an item that T3 has not yet taken. The wait is short, because
       T0 cannot pass a miss to T1 anyway.
     - the RTL assertion that no fill writes the banks while T1 holds an item,
       in every bench run. Before the fix it failed in ``+test=formats`` (run
       11).
     - 13

Revision 1.1 review
===================

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - E1
     - Timing on the release database: ``u_spi.io_oe`` reaches the four
       ``host_io`` enables through one ``sg13g2_buf_2`` with +0.003 ns of
       setup slack at the slow corner in the functional and MBIST modes. The
       synthesized AND gate in series gave -0.208 ns in the first ECO trial.
     - serious
     - Each new AND or OR gate that drives pads becomes a NAND or NOR with a
       strong inverter, and the buffer that the patch leaves without loads is
       taken off the flop's net (its input tied low), which removed 370 um of
       wire from it. The host_sclk group then has +0.233 ns.
     - sign-off slack in the functional and MBIST modes of ``g2d_chip-r11``,
       and the ECO's timing summary (run 15)
     - 15
   * - E2
     - Twelve of the new DQ-enable gates took test mode from the net ahead of
       the kept buffer ``u_test_mode_buf``, which has the same value. The
       modes set test mode at the buffer's output, so those enables were not
       constant in shift and capture, and TCK flops got timed paths to
       ``psram_dq`` (-10.048 ns of setup in the first ECO trial).
     - serious
     - The ECO takes the scan enable and test mode buffers as anchors. Their
       outputs are used as they are, and no net ahead of them is reused.
     - ``make eco-functional`` with test mode held at the anchor, and
       sign-off slack and constrained in every mode (run 15)
     - 15
   * - E3
     - Simulation: after a scan load that leaves CE_N low and the DQ enables
       on, a TAP reset ends test mode and the pins are driven at once, against
       the tester. The core runs on from the loaded state until ``rst_n``.
       Leaving through ``rst_n`` can pulse the pins between test mode falling
       and the core reset.
     - moderate
     - Test program: a park load that puts the reset values into the pad
       flops, then the 22 pins released, then an ``rst_n`` pulse, then a TAP
       reset (integration notes, section Test mode). No RTL change. The pulse
       width on the ``rst_n`` exit was not measured and stays open.
     - ``+test=testmode`` leaves test mode through ``jtag_trst_n``, TMS and
       ``rst_n`` and checks the pins and functional use after ``rst_n``
     - 15
   * - E4
     - ``psram_ck`` toggled with the scan data while CE_N was held high,
       against the rule that CK is low while CE_N is high, and could be high
       when CE_N fell at the exit.
     - moderate
     - ``psram_ck`` is held low in test mode as well.
     - the pin checks on ``psram_ck`` in every shift and capture cycle of
       ``make eco-scan-sim`` and ``+test=testmode``, which fail on release
       1.0 (7,345 and ``psram_ck is 1 in shift cycle 1``)
     - 15
   * - E5
     - Timing: driven by the tester in capture with a minimum input delay of
       0 ns, ``psram_dq`` to ``psram_dq_in_q`` misses hold by 1.708 ns at the
       fast corner. The capture constraints bound these pins by one test
       clock and cut their hold, for pads that nobody drove in release 1.0.
     - moderate
     - Tester rule: the 22 pins change only after the last shift edge of a
       load and hold past the capture edge, which the capture constraints'
       reason now states. No new exception.
     - sign-off exceptions and slack in the capture mode (run 15)
     - 15
   * - E6
     - Simulation: with the RTL patch alone, ``+test=tap`` failed with 9
       errors, since the testbench, the model and the test cases still
       expected 0x6D2D0001.
     - serious
     - The bench patch steps CHIP_ID in the testbench and the model, and the
       build regenerates the cases in the patched copy.
     - ``+test=tap``, ``+test=host``, ``+test=resets`` and
       ``+test=workload`` on the patched RTL
     - 15
   * - E7
     - The plan's bench check was not yet written. The existing scan-mode
       test checked ``panel_data[7:0]`` only.
     - moderate
     - ``+test=testmode`` and the pin checks of the scan simulation. Both
       fail on release 1.0.
     - ``+test=testmode``, ``make eco-scan-sim``
     - 15
   * - E8
     - The plan gave idle units as the reason for leaving MBIST unchanged, but
       MBIST during operation is a legal case, and MBIST right after a scan
       session starts from the loaded pad flops.
     - moderate
     - Reason reworded: holding the pins in MBIST would cut a burst in
       progress. The MBIST procedure starts with an ``rst_n`` pulse after a
       scan session.
     - none; a document change
     - not applicable
   * - E9
     - The SCAN decode is not registered, so an Update-IR between two codes
       around 0100 (0110 to 0101) could glitch test mode, and now CE_N, for a
       few gate delays.
     - minor
     - Not fixed. Listed as a known weakness in the interface specification,
       section TAP. It was present in release 1.0 for the clock and reset
       muxes as well.
     - none
     - none
   * - E10
     - Integration notes, SDC comments, pinout and specification described
       release 1.0's pins in test mode.
     - minor
     - Updated for revision 1.1.
     - none needed
     - not applicable
   * - E11
     - The first ECO run stopped when a pad pin was rewired under a
       dont_touch.
     - minor
     - Released cells are dont_touch only around repair, and a kept net takes
       a new pin with its flag lifted for the edit.
     - the ECO stage itself (run 15)
     - 15

Revision 1.2 review
===================

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - P1
     - The first fix, PSRAM pads at 16 mA and panel pads at 4 mA on the pad
       ring of revision 1.1, had not been simulated. Its east group left a
       quiet PSRAM data pin at 0.667 V against the 0.6 V budget.
     - serious
     - Drive strength alone is not enough, so revision 1.2 also moves an I/O
       ground pad to the middle of the east side (slot E11) in exchange for the
       east core ground pad, as a derivative built by the release flow.
     - ``make sso`` on the final DEF of ``g2d_chip-r12`` (run 16), whose east
       group did not finish in the check's time; its rising edge was
       simulated apart from the check. In run 17, with the operating point
       seeded, that layout left the quiet pin at 0.825 V, and the upper PSRAM
       byte lane was moved half a ``clk`` ahead (specification, section I/O
       power integrity); the second build meets the budget at 0.364 to
       0.532 V
     - 17
   * - P2
     - The east decks did not start from a settled state. The operating point
       failed and the transient start left the I/O ground 0.133 V high, with
       about 1.5 A in the ground wires, because the resistors' substrate node
       was tied to one ring node through 1 ohm.
     - serious
     - The substrate node goes to the board ground through 1 Mohm. The edges
       follow a 2 ns pre-roll, and the check fails unless every rail node is
       within 20 mV of its supply in the last 0.5 ns before the first edge.
     - the rest item of ``make sso`` (run 16)
     - none
   * - P3
     - Only neighbouring wires were coupled, and the input wires not at all.
       Coupling every pair of a side raised the quiet-low pin from 0.688 to
       0.832 V in the reviewer's deck, and ``jtag_tck`` picked up 0.26 to 0.31
       V from the panel wires.
     - serious
     - Every pair of wires on a side is coupled, inputs included, and the
       threshold shift counts the pad's own bounce and crosstalk.
     - ``make sso`` (run 16)
     - none
   * - P4
     - Only the east group had quiet pins. A forwarded clock that glitches
       while its data change gives a false edge at the memory or the panel.
     - serious
     - ``psram_ck`` is a quiet low pin of the east group and ``panel_pclk`` a
       quiet high pin of the south-west group, at the levels they hold while
       their data change.
     - ``make sso`` (run 16)
     - none
   * - P5
     - The groups are simulated one at a time, but PSRAM write bursts and panel
       scanout can switch on the same ``clk`` edge, and the south I/O pair
       feeds both.
     - serious
     - Not fixed. A deck of both groups did not finish in the review's time.
       Run 18 simulated it on revision 1.2 (``make sso-east-panel``, the panel
       on the lower lane's edge): the quiet ``psram_dq[7]`` reaches 0.621 V
       at a lane delay of 3.53 ns and 0.641 V at 4.41 ns against 0.6 V, the
       3.97 ns run gave no result in 5,400 s, and the clocks' shifts stay at
       29.6 to 38.2 ps. A listed miss; the panel on the falling edge, with the
       upper lane, met the budget at four delays (0.469 to 0.510 V) and did not
       converge at the fifth, a candidate for a later revision. Revision 1.3
       starts bursts at one phase of the panel's pixel clock, so the panel's
       outputs never change with a lane on one ``clk`` edge, and the group
       psram_panel of the check meets every budget at every delay (quiet
       ``psram_dq[7]`` 0.333 to 0.512 V, run 19). Revision 1.2 keeps the
       listed miss.
     - ``make sso-east-panel`` (run 18); ``make sso-r13``,
       ``sso-r13-panel-phase`` (run 19); ``make sso`` on revision 1.3 and
       all ten points of ``sso-r13-panel-phase`` (run 21)
     - 18, 19, 21
   * - P6
     - The static check could never fail: the charge per edge selected its
       currents by a name that no vector had, so it was always zero.
     - serious
     - The charge is read from the IOVDD wires' currents, and the check fails
       when no such current is in the waveforms.
     - the static lines of ``make sso`` (run 16)
     - none
   * - P7
     - The reported figures did not come from the committed script (the core
       capacitance and the probes differed), and the clock of one group was
       never reported although every input saw the same shift.
     - moderate
     - Every run is made from the committed script and settings, and every
       clock is checked in every group.
     - ``make sso`` (run 16)
     - none
   * - P8
     - The jitter figure was the peak shift. Setup uncertainty covers period
       jitter, which can reach the spread from the highest to the lowest shift.
     - moderate
     - The budget is applied to the spread. When in the bounce a ``clk`` edge
       arrives is not used, so the figure is an upper bound for ``clk``.
     - ``make sso`` (run 16)
     - none
   * - P9
     - The trip point's direct current sensitivity misses the receiver's delay
       change with the core supply: a 0.2 V step of VSS moved the delay by 31.5
       ps where the sensitivity predicts 17.8 ps.
     - moderate
     - Not fixed. Listed as a limit of the analysis; a simulation of clock
       edges through the pad at several offsets would replace it.
     - none
     - none
   * - P10
     - The board edge's slope used the fast corner's 3.6 V swing, and the board
       requirements gave the clock the whole 0.2 ns of uncertainty with no edge
       rate.
     - moderate
     - The slope uses the 3.0 V swing of the lowest I/O supply, and the
       integration notes require 0.10 ns of source jitter and 0.31 ns edges on
       ``clk``, ``host_sclk`` and ``jtag_tck``.
     - none, a document and setting change
     - not applicable
   * - P11
     - Input flips were judged against a fixed 0.66 V, which the local ground's
       bounce alone can pass or hide.
     - moderate
     - The core-side output is judged against half of its own pad's local core
       supply at every time step.
     - ``make sso`` (run 16)
     - none
   * - P12
     - The 4 mA panel pads have edges of about 14 ns at 10 pF at the slow
       corner, and their delay rises to 8.6 to 8.7 ns.
     - moderate
     - Port timing and sign-off are run on revision 1.2: the panel budget
       holds, and the 13 output pads at 4 mA carry the board load inside their
       tables. The slow edges are stated in the integration notes.
     - sign-off slack and ``make pad-timing-r12`` (run 16)
     - none
   * - P13
     - The core is modelled as 440 pF and a constant current. The core pads'
       wires and that capacitance ring near 165 to 200 MHz, and the core's own
       switching current is not in the decks.
     - moderate
     - Not fixed. Listed as a limit of the analysis.
     - none
     - none
   * - P14
     - ``host_irq``, ``jtag_tdo`` and the other groups' drivers are in no deck,
       and the receivers of the bidirectional pads are not checked for flips.
     - moderate
     - Not fixed. Listed as a limit of the analysis.
     - none
     - none
   * - P15
     - The rail stress between IOVDD and IOVSS has no budget, the check with a
       supply pad left out passes on any failure, and each input was modelled
       twice at its slot.
     - minor
     - Inputs are modelled once, held low. The rail stress and the dropped-pad
       check are reported in the run record with their figures.
     - none
     - not applicable

Revision 1.2, PSRAM lanes
=========================

The change that moves the upper PSRAM byte lane to the falling ``clk`` edge
was read by a reviewer with no part in it, from the sources, constraints and
the reports of run 17. Rows L8 and L9 came later, from reading the RTL of
revision 1.2 against the integration notes' test-mode exit.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - L1
     - The integration notes gave the upper lane about half a ``clk`` of hold
       after each CK edge, while the chip's timing holds it only 0.77 ns at
       the slow corner against a device hold of 0 ns (4.5 ns for the lower
       lane).
     - serious
     - The integration notes give the guaranteed 0.77 ns, within which the
       device's hold and the board's skew must stay. The constraints keep a
       minimum output delay of 0 ns, since the requirements give no PSRAM
       part.
     - ``make pad-timing-r12`` (run 17)
     - 17
   * - L2
     - The specification's Groups section gave the lane delays of an earlier
       port timing (2.72 to 4.43 ns).
     - minor
     - It gives those of the check, 2.65 to 4.41 ns.
     - none
     - 17
   * - L3
     - The bench let an upper lane that loads on the rising edge pass; only
       the RTL assertion, which gate-level simulation lacks, caught it.
     - minor
     - The bench takes upper-lane changes only half a ``clk`` after a CK edge
       or two and a half ``clk`` or more after the last one.
     - the bench on a copy with the lane mux held at the rising edge
     - 17
   * - L4
     - The interface specification did not say that DQ[15:8] is driven half
       a ``clk`` before CE_N falls, so the device must release it within three
       and a half ``clk`` of CE_N rising after a read. The bench's PSRAM model
       releases DQ at once, so that turnaround is not simulated.
     - minor
     - The interface specification states it. The turnaround stays
       unsimulated.
     - none
     - 17
   * - L5
     - The lane's inverter and the mux input that it feeds are never used in
       test mode, so scan cannot find their faults.
     - minor
     - Not fixed, listed.
     - none
     - none
   * - L6
     - The lane runs on the port's clock ahead of its gate, so its 18 flops
       and their branch toggle while the port is idle.
     - minor
     - Not fixed; the power figure of run 17 includes it.
     - none
     - none
   * - L7
     - The duty-cycle allowance of 0.376 ns was thought to be counted twice in
       the lane delays.
     - none
     - No change. The delays come from the timer's arrivals at a 50% duty
       cycle (the slacks' difference with the lane's extra uncertainty added
       back), and the duty cycle then moves them by 0.376 ns either way.
     - none
     - not applicable
   * - L8
     - The test program's park load named the PSRAM enables of releases 1.0
       and 1.1 only. On revision 1.2 the upper lane's enables are
       ``lane_dq_oe_q`` and ``lane_dqs_oe_q``, and their clock rises once when
       test mode ends with ``clk`` low, so a sequencer left busy by the last
       load could turn DQ[15:8] or DQS[1] on for a few gate delays before the
       core reset.
     - moderate
     - The integration notes (section Test mode) add both flops and the
       sequencer's ``busy`` flop to the park load.
     - none, a document change; the exit is not simulated
     - not applicable
   * - L9
     - A test-mode pulse from an Update-IR around the SCAN code (a listed
       weakness since release 1.0) also switches the lane mux twice, which
       can give the upper lane an extra clock edge in the middle of a burst.
     - minor
     - Not fixed in revision 1.2; the integration notes say it with the
       SCAN decode's weakness. Revision 1.3 registers the decode (rows of
       section `Revision 1.3 review`_).
     - ``make r13-decode`` (revision 1.3)
     - 19

Revision 1.3 review
===================

Revision 1.3's change (the registered test mode, the burst phase rule, the
clk-stopped entry and exit, and the ECO plan that patches revision 1.2's
database) was read by a reviewer with no part in it, from the requirements,
the specification, the patches, the plan and the reports of run 19, with a
netlist tracer and a simulation of the memory port alone (3,473 bursts, a
core reset in mid-traffic, the panel disabled and enabled again, no
assertion fired, step and ``pixel_phase`` of opposite parity in every one of
222,948 busy cycles).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - N1
     - The integration notes named ``make r13-testmode-sim`` and the
       sign-off target called it, but it did not exist, and the new entry
       and exit had never run on any model.
     - serious
     - A netlist testbench of the five steps, with the park load found by
       coded scan loads, and its bad-input twin with ``clk`` stopped low at
       exit.
     - ``make r13-testmode-sim``, ``r13-testmode-sim-bad``
     - 19
   * - N2
     - The phase rule separates ``clk`` edges, not pins. The 4 mA panel pads
       take 3.9 to 4.5 ns, so at the pins the upper lane, launched on the
       falling edge after the panel's, can overlap the panel's switching.
     - serious
     - The switching check simulates the panel with both lanes at their own
       delays, as a group of the check on revision 1.3.
     - ``make sso-r13``, group ``psram_panel``
     - 19
   * - N3
     - The rule was checked only by RTL assertions, which the gate-level
       runs do not carry, so a wrong phase term in the ECO's rebuilt arbiter
       cone would pass every netlist simulation.
     - minor
     - A pin monitor in the chip bench charges each pin change to the last
       rising ``clk`` edge and fails when a panel output and a lower-lane
       pin or CE_N change for the same edge. It fails on revision 1.2
       (210 edges in the workload run, 1 in fullscreen).
     - the bench on the RTL and in sign-off's gatesim on both netlists
     - 19
   * - N4
     - The specification and the memory port's comment gave the step counter
       the same parity as ``pixel_phase``; it is the opposite.
     - minor
     - Wording corrected in both places.
     - none
     - not applicable
   * - N5
     - The Memory port section still gave ``req_ready`` at v + 2 in its first
       paragraph.
     - minor
     - v + 2 or v + 3 from revision 1.3 on, in both places.
     - bench runs of run 19 (latency probe, not delivered)
     - 19
   * - N6
     - Run 19 was cited before it existed.
     - minor
     - The run record.
     - none
     - 19
   * - N7
     - ``idcode_register[28]`` holds its bit inverted under a name of a
       reset-to-0 flop, against the naming rule that the integration notes
       give the test house.
     - minor
     - The exception is stated in the integration notes, section Test mode.
     - ``make r13-scan-sim`` (chains shift through it)
     - 19
   * - N8
     - ``make r13-decode`` checked four pins, not every user of test mode.
     - minor
     - It also checks the eight scan-out mux selects. The reset bypasses,
       pad holds and SRAM disables hang on the same buffer tree, which the
       reviewer traced by hand (61 loads); the check does not walk the tree.
     - ``make r13-decode``
     - 19
   * - N9
     - The flow's MBIST timing report reads ``mbist.sdc`` without
       ``lane.sdc`` and shows -5.5 ns on the upper lane for revisions 1.2 and
       1.3, so it cannot show a change in that mode.
     - minor
     - Fixed after run 20: where the stage's own constraints read
       ``lane.sdc`` (revisions 1.2 and 1.3), the flow's MBIST report reads
       it too. On revision 1.3's patch at the slow corner, ``psram_ck``
       went from -5.515 to +0.214 ns, and MBIST now reads as the
       functional mode (+0.210 ns setup, +0.247 ns hold).
     - the flow's MBIST report; sign-off slack check
     - 21
