==============================
Veneer-G2D verification manual
==============================

Veneer-G2D is verified at its pins. One self-checking testbench, ``g2d_tb``,
drives ``g2d_chip`` through models of the SPI host, the PSRAM, the panel and a
JTAG tester, and compares what reaches the PSRAM and the panel with a
bit-exact reference model. The same bench runs on the synthesized and the
routed netlists, and the layout is checked by the sign-off command and by the
project's own make targets. The pins and registers that these
checks rely on are specified in the Veneer-G2D interface specification, and
the implementation in the Veneer-G2D design specification.

Testbench
=========

The testbench runs at the chip's own clocks: ``clk`` at 7.518 ns, ``host_sclk``
at 20 ns and ``jtag_tck`` at 50 ns. A run is selected by ``+test=NAME`` and
reads four files from ``tests/cases/NAME``: the host script, the PSRAM
preload, the expected PSRAM blocks and the expected panel frames. The script
sends display-list words as the host would, waits for READY and not BUSY,
reads registers, pulses resets and drives the TAP.

A run is divided into named checks. At each name the testbench closes the
previous check and prints ``CHECK name passed`` or ``CHECK name FAILED``,
according to whether any error was counted during it. A run ends with
``BENCH PASS`` or ``BENCH FAIL``. Errors are counted by the script's own
compares and by four monitors:

* the PSRAM model checks the command, the CE_N and CK timing, the phase of
  DQ and DQS changes against CK, bus contention and the length of every
  burst,
* the SPI host checks the pins of every transfer,
* the panel monitor checks the sync and DE timing of every frame and captures
  pixels for the frame compares,
* the JTAG driver checks each captured value.

From revision 1.3 on, a fifth monitor checks the phase of the panel outputs
against the lower PSRAM lane and CE_N at the pins (section `Revision 1.3`_).

Drawing checks only send primitives. Their pixels are compared in the run's
``_image`` check, after a FLUSH, against the PSRAM image and the panel frames
of the reference model. An error in drawing therefore fails the ``_image``
check of its run. The RTL assertions are active in every run, and a failing
assertion stops the run. A watchdog ends a run that gives no verdict in its
time limit.

The testbench looks inside the chip at one place only, the SRAM macros, and
only in the build of ``make bench-macros``. There a probe is bound to every
port of the kit's macro models by module name, and it counts the reads and
writes that each port takes on its BIST clock pin while BIST_EN is high. The
collars compare the reads on the same gated clocks as the macros, so a macro
that is never clocked still gives a passing status, and only these counts
show it. The sign-off bench check refuses a bench that reaches inside the
design, so the probes and their ``mbist`` run are kept out of the bench files
and runs in ``design.json``. Without the probes, a script that asks for
their counts fails.

Runs
----

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Content
   * - workload
     - bilinear, alpha-blended textured primitives with texture and
       framebuffer resident in both caches, scanout running at the real
       800-pixel line timing, and the hit-rate figure
   * - fullscreen
     - an ARGB4444 texture blended at 1:1 over a full-width RGB565 band of
       800 x 8 pixels through the PSRAM-bound path with scanout running, and
       the full-screen figure
   * - resets
     - ``rst_n`` and ``jtag_trst_n`` alone in mid-traffic, an access at the
       first edge after each, ``rst_n`` released inside a transfer, and the
       SPI framing cases
   * - tap
     - IDCODE, BYPASS, the pause states, MBIST, a TAP reset after MBIST,
       IDCODE across ``rst_n``, scan mode and function after it
   * - formats
     - every texture format, RLE, the CLUT, color key, wrap and clamp, and
       the error flags, with textures loaded by MEM_WRITE
   * - raster
     - coverage from the limiters: quadratic edges, band, threshold,
       anti-aliased triangles, union pairs and the lowest bit of each limiter
   * - hazards
     - textured triangle and circle, and back-to-back small primitives that
       share framebuffer words
   * - barriers
     - the barriers and cache invalidation of CLUT_LOAD, TEX_SETUP, FLUSH and
       MEM_WRITE
   * - blend
     - every blend factor on both framebuffer formats, saturation, and
       framebuffer and texture cache conflicts
   * - host
     - registers over SPI, unknown commands, bad packets, FIFO overflow, IRQ,
       CLEAR, panel polarity and panel disable
   * - pacing
     - cycle counts and bus pacing that the drawn images cannot show:
       performance cycles over a row of texture fills, an odd-width panel,
       the lines that scanout reads, and the gaps between RLE stream bursts
   * - mbist
     - MBIST seen at the macro ports, run only by ``make bench-macros``

The workload and fullscreen runs set the real 800-pixel line timing, with the
vertical sync and back porch cut to one line each so that the measurement
does not fall in vertical blanking. They compare the first 8 panel lines. The
other runs use small panels of 32 or 64 pixels and compare whole frames.

Checks
------

.. list-table:: Checks by run
   :header-rows: 1
   :widths: 14 36 50

   * - Run
     - Check
     - Covers
   * - workload
     - ``workload_setup``
     - CHIP_ID and STATUS after reset
   * -
     - ``workload_resident``
     - eight bilinear blends of a resident 32 x 16 ARGB8888 texture over a
       32 x 32 box, and ``FIGURE hit_pixels_per_kcycle`` of at least 990
   * -
     - ``workload_image``
     - the blended box in the PSRAM and the first 8 panel lines
   * - fullscreen
     - ``fullscreen_setup``
     - panel started at the 800-pixel line timing
   * -
     - ``fullscreen_band_800x8``
     - the band drawn and flushed, PERF_PIXELS, and
       ``FIGURE fullscreen_mpixel_per_s``
   * -
     - ``fullscreen_image``
     - the band in the PSRAM and the first 8 panel lines
   * - resets
     - ``resets_first_read_after_rst``
     - a STATUS read as the first access after each of two resets
   * -
     - ``resets_rst_mid_traffic``
     - ``rst_n`` inside a long MEM_WRITE transfer while a blend is still
       cached, then drawing again
   * -
     - ``resets_trst_mid_traffic``
     - ``jtag_trst_n`` cuts a TAP shift during drawing, and IDCODE is read
       from the first TCK edge after it
   * -
     - ``resets_spi_partial_word``
     - a word cut by CS_N is dropped and the packet completes from the next
       transfer
   * -
     - ``resets_read_abort``
     - READ transfers aborted after 3, 15 and 1 edges, each followed by a
       read
   * -
     - ``resets_last_word_early_cs``
     - CS_N raised right after the last edge of a WRITE
   * -
     - ``resets_rst_release_in_transfer``
     - ``rst_n`` released five nibbles into a WRITE, whose later nibbles
       frame a WRITE of three IRQ packets: all are dropped, so STATUS shows no
       IRQ, ``host_irq`` stays low and FIFO_FREE reads 256
   * - tap
     - ``tap_idcode_after_trst``
     - instruction capture and IDCODE after ``jtag_trst_n``
   * -
     - ``tap_bypass``
     - BYPASS and six unused codes
   * -
     - ``tap_pause_states``
     - IR and DR scans through Pause-IR and Pause-DR
   * -
     - ``tap_mbist``
     - MBIST straight after reset with all units idle, started from the TAP:
       the whole status reads 0x802 (done and pass, no fail bit) within
       50,000 ``clk`` cycles
   * -
     - ``tap_trst_after_mbist``
     - after the passing run and ``rst_n``, ``jtag_trst_n`` pulsed while two
       blended boxes are drawn: the MBIST register then reads 0x000, and the
       boxes are in the PSRAM
   * -
     - ``tap_idcode_across_rst``
     - an IDCODE shift that ``rst_n`` interrupts midway
   * -
     - ``tap_scan_mode``
     - ``panel_data[7:0]`` not driven in scan mode
   * -
     - ``tap_function_after_test``
     - STATUS, FIFO_FREE and drawing after scan mode and ``rst_n``
   * - formats
     - ``formats_setup``
     - small panel
   * -
     - ``formats_mem_write``
     - textures and RLE streams written by MEM_WRITE and read back from the
       PSRAM, and a CLUT load
   * -
     - ``formats_every_format``
     - ARGB8888, RGB565, ARGB4444, ARGB1555, A8, I8 and AI44 point-sampled
   * -
     - ``formats_clut_swap``
     - a partial CLUT_LOAD before an AI44 draw
   * -
     - ``formats_bilinear_scaled``
     - bilinear filtering at scale and rotation
   * -
     - ``formats_wrap_pow2``
     - wrap on a power-of-two texture with negative and rotated coordinates
   * -
     - ``formats_clamp``
     - clamp outside the texture
   * -
     - ``formats_color_key``
     - color key on ARGB8888 texels and on CONST_COLOR
   * -
     - ``formats_rle_clipped``
     - RLE in RGB565 and I8, left-clipped boxes, runs across lines, a raw
       packet of 100 texels, and the same texture drawn again from its first
       row
   * -
     - ``formats_wrap_odd_error``
     - wrap on a width of 6 sets ERR_WRAP and clamps
   * -
     - ``formats_rle_bilinear_error``
     - bilinear and scaled RLE set ERR_RLE
   * -
     - ``formats_rle_restart``
     - a 16 x 48 RLE texture drawn from rows 32 to 47 and then from rows 0
       to 15 without a TEX_SETUP between, so that the decoder starts again
       from TEX_BASE
   * -
     - ``formats_rle_clamped_rows``
     - a 72 x 4 RLE texture in a 64 x 12 box from row -3, whose repeated
       first and last rows miss behind the decoder
   * -
     - ``formats_image``
     - all of the above in the PSRAM and on the panel
   * - mbist
     - ``mbist_macros``
     - MBIST straight after reset with all units idle, seen at the 13 macro
       ports (nine macros, four of them with two ports): at least 2,560 BIST
       reads and 2,560 BIST writes on each, which is March C- with two
       backgrounds on 256 words, and status 0x802
   * -
     - ``mbist_trst_after_run``
     - ``rst_n`` after the run, then ``jtag_trst_n``: no BIST operation on
       any macro port over the next 12,000 ``clk`` cycles, and the MBIST
       register reads 0x000
   * - raster
     - ``raster_setup``
     - small panel and blend setup
   * -
     - ``raster_circle``
     - one quadratic pair
   * -
     - ``raster_ring_invert``
     - two quadratic pairs, one inverted
   * -
     - ``raster_band``
     - band filter with and without threshold
   * -
     - ``raster_threshold``
     - a thresholded triangle of three limiters
   * -
     - ``raster_triangle_aa``
     - anti-aliased triangles at two scales
   * -
     - ``raster_union``
     - union pairs 0 and 1
   * -
     - ``raster_plain_and_invert``
     - no limiter enabled, and one inverted limiter
   * -
     - ``raster_distance_ramps``
     - distances crossing every power of two up to 128 pixels
   * -
     - ``raster_limiter_lsb``
     - the lowest bit of START, XADD, YADD and YADD2 of each limiter
   * -
     - ``raster_image``
     - all of the above in the PSRAM and in two panel frames
   * - hazards
     - ``hazards_setup``
     - small panel and an RGB565 texture
   * -
     - ``hazards_textured_triangle``
     - u and v stepped over uncovered positions (triangle at du/dx = 1)
   * -
     - ``hazards_textured_circle``
     - point-sampled and bilinear textured circles
   * -
     - ``hazards_adjacent_dots``
     - back-to-back dots on both halves of one word, one dot drawn twice, and
       random overlapping dots
   * -
     - ``hazards_line_edges``
     - ARGB8888 dots that straddle 32-byte lines
   * -
     - ``hazards_forwarding_rows``
     - long blended rows where every pixel reads the word that the one
       before writes
   * -
     - ``hazards_image``
     - all of the above in the PSRAM and on the panel
   * - barriers
     - ``barriers_setup``
     - small panel and copy setup
   * -
     - ``barriers_palette_swap``
     - CLUT_LOAD between two I8 draws
   * -
     - ``barriers_clut_behind_miss``
     - CLUT_LOAD behind a primitive that misses on every line
   * -
     - ``barriers_render_to_texture``
     - a surface drawn, flushed and then used as a texture
   * -
     - ``barriers_tex_setup_invalidates``
     - TEX_SETUP of a second texture of the same size, and of an RLE texture
       twice
   * -
     - ``barriers_mem_write_texture``
     - MEM_WRITE over a cached texture
   * -
     - ``barriers_mem_write_over_dirty``
     - MEM_WRITE over dirty framebuffer lines
   * -
     - ``barriers_flush_complete``
     - PSRAM compared as soon as ``host_irq`` rises behind FLUSH and IRQ
   * -
     - ``barriers_mem_write_behind_clean_lines``
     - MEM_WRITE behind a write-back scan that passes 61 clean lines between
       two dirty ones
   * -
     - ``barriers_texture_behind_flush``
     - a texture fill of a line that the preceding FLUSH writes back after
       61 clean lines
   * -
     - ``barriers_image``
     - the panel frame
   * - blend
     - ``blend_setup``
     - small panel, ARGB8888 surface and texture
   * -
     - ``blend_factors_argb8888``
     - every code in each of the four factor fields over a destination with
       its own alpha
   * -
     - ``blend_saturation``
     - ONE, ONE twice over the same box
   * -
     - ``blend_factors_rgb565``
     - every color factor code on RGB565
   * -
     - ``blend_eviction``
     - five rows that share one framebuffer cache set
   * -
     - ``blend_texture_conflicts``
     - texels 16 rows apart that share a texture cache set
   * -
     - ``blend_texture_tag_aliases``
     - strips that differ from the one before in one tag bit
   * -
     - ``blend_image``
     - all of the above in the PSRAM and on the panel
   * - host
     - ``host_registers``
     - STATUS, FIFO_FREE, CHIP_ID, the counters and unused addresses over
       SPI
   * -
     - ``host_unknown_command``
     - transfers with unknown command bytes are ignored
   * -
     - ``host_packets``
     - NOP, REG to unused addresses, TEX_SETUP and a DRAW
   * -
     - ``host_bad_packet``
     - ERR_BAD_PACKET, ``host_irq`` and CLEAR
   * -
     - ``host_overflow``
     - a 300-word transfer against a full FIFO sets ERR_OVERFLOW
   * -
     - ``host_irq_packet``
     - IRQ_PENDING and ``host_irq`` from an IRQ packet
   * -
     - ``host_last_word_early_cs``
     - CS_N raised right after the last edge of a WRITE
   * -
     - ``host_panel_polarity``
     - two panel timings with both sync polarities, and FRAME_COUNT
   * -
     - ``host_panel_disable``
     - scanout disabled and enabled again
   * -
     - ``host_image``
     - the framebuffer in the PSRAM
   * - pacing
     - ``pacing_span_over_fills``
     - a 128 x 1 RGB565 textured row over a cached framebuffer, which needs
       eight texture fills: PERF_CYCLES at least 7 x (4 x 8 + 26) = 406
   * -
     - ``pacing_odd_width_lines``
     - a 33-pixel panel (17 words a line, the last one half shown): whole
       frames, no underflow, and every PSRAM read inside the 8 active lines
   * -
     - ``pacing_rle_stream``
     - an A8 RLE row started at u = 960, so that about 60 stream bursts
       follow one another: at most 16 ``clk`` from one burst's CE_N rise to
       the next one's fall (9 seen)

Assertions
----------

The RTL assertions that guard the timing exceptions are checked in every run.
They are listed in the design specification, section Memory port. The 2P
wrapper asserts that no read and write reach the same word in one cycle, and
the texture fill buffer asserts the spacing of its read words. The texture
unit asserts that no fill writes the banks while T1 holds an item, whose bank
data T3 has not yet taken. That assertion failed in the formats run before the
fill was made to wait (design review, D6).

Reference model and test cases
==============================

``model/g2d_model.py`` executes the display list bit for bit on a 16 MB PSRAM
image. It holds the registers, both caches as far as they decide what is
visible, the panel timing and the error flags. A result that the interface
specification leaves undefined, such as texels read from framebuffer data not
yet flushed or an unloaded CLUT entry, raises ``ModelError`` instead of giving
a value, so no check can depend on it. A PSRAM compare that covers lines still
dirty, or lines that a reset cut off, is refused for the same reason.

Each run has a generator, ``tests/cases/gen_RUN.py``, which builds the script
with the packet builders of ``tests/cases/display_list.py`` and runs every
packet through the model with NUM_LIMITERS set to 4. Each generator seeds its
own random source, so the files are reproducible. ``make cases`` runs the
model's self-check, generates every run again and compares the result with
the committed files.

Figures
=======

The bench figures were measured by the sign-off bench check at commit 9bcea85
with NUM_LIMITERS 6, again by ``make bench`` at commit 2b41d89 with
NUM_LIMITERS 4, and again on the frozen RTL with its clock gates in runs 09,
10, 11 and 13, each time with the same values. In run 13 the eleven runs took
18.3 s of simulation time, within the 40 s allowed.

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 30 14 28 28

   * - Figure
     - Value
     - Measured as
     - Goal
   * - ``hit_pixels_per_kcycle``
     - 1000.0
     - 8,192 pixels in 8,192 cycles
     - at least 990
   * - ``fullscreen_mpixel_per_s``
     - 5.34
     - 6,400 pixels in 159,412 cycles
     - none, compared with the estimate in the design specification,
       section PSRAM bandwidth and blend rate

Other figures come from a unit's own simulation or from the netlist, and are
not chip bench measurements.

.. list-table:: Other figures
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Value
     - Source
   * - resident texture rate
     - 1,024 pixels in 1,024 cycles
     - texture unit's own simulation
   * - lowest line FIFO level at 800 x 480
     - 118 words, 114 with 16-word texture bursts
     - memory port's own simulation
   * - MBIST run
     - 10,258 ``clk`` cycles
     - test unit's own simulation
   * - MBIST through the TAP, status polled
     - 10,475 ``clk`` cycles
     - ``+test=tap: tap_mbist`` on the RTL
   * - MBIST through the TAP, status polled
     - 10,535 ``clk`` cycles
     - ``make mbist-sim`` on the stitched placed netlist and on the routed
       netlist

The blend-rate bounds, port budgets, SRAM read path and IR-drop limit in the
design specification, section Sizes and margins, are estimates.

Coverage
========

The sign-off coverage check of run 13, on the frozen RTL, counted 99.6% of
lines (2,351 of 2,361) and 99.1% of branches (1,049 of 1,058) over the eleven
runs, against a bar of 90% for each. No code is excluded from coverage. Nine
places were not reached. The RLE restart that waits for an outstanding burst
(``g2d_tex_fill.sv`` 163), not reached in run 11, is reached by
``formats_rle_restart``.

.. list-table:: Code not reached
   :header-rows: 1
   :widths: 34 66

   * - Place
     - Code
   * - ``g2d_decoder.sv`` 170, 203, 212
     - a REG packet with a count of zero, a DRAW held while the pending
       queue is full, and CLUT_LOAD with a count of zero
   * - ``g2d_fb_control.sv`` 225, ``g2d_mbist_seq.sv`` 97,
       ``g2d_tex_expand.sv`` 129, ``g2d_tex_fill.sv`` 183
     - default arms of state and format cases
   * - ``g2d_mbist_collar.sv`` 105
     - a compare that fails, which needs a defective macro
   * - ``g2d_spi_slave.sv`` 82
     - a READ whose reply has not arrived by the first data edge, which
       then shifts out zeros

Mutants
=======

The clock gates at the RTL freeze changed the draw. On the frozen RTL the
sign-off mutant check caught 23 of 30 mutants over all modules and 13 of 20 in
the control logic, under the bars of 26 and 14. The ``pacing`` run was added
for the survivors that a user of the chip could see, and each of its checks
was seen to fail with its mutant applied by hand to a copy of the RTL
(mutants 0, 7, 9 and 109). With it the check catches 26 of 30 (86.7%, bar 85%)
and 14 of 20 (70%, bar 70%), with the same survivors in the whole sign-off
runs 09, 10, 11 and 13. The checks added for the design review in run 13 caught no
further mutant of the draw.
Each remaining survivor was reasoned from the RTL to find whether any test at
the ports could show it.

.. list-table:: Mutants caught by the pacing run
   :header-rows: 1
   :widths: 7 33 30 30

   * - Mutant
     - Place and change
     - Check
     - Without and with the mutant
   * - 0
     - ``g2d_blend.sv`` 788, ``span_open`` inverted in ``busy``
     - ``pacing_span_over_fills``, PERF_CYCLES at least 406
     - 590, 191
   * - 7
     - ``g2d_rle_decoder.sv`` 37, ``texel_take`` stuck at 0 in
       ``slot_empties``
     - ``pacing_rle_stream``, at most 16 ``clk`` between stream bursts
     - 9, 24
   * - 9
     - ``g2d_scanout.sv`` 69, the constant 1 in ``h_active + 1`` inverted
     - ``pacing_odd_width_lines``, whole frames of a 33-pixel panel
     - pass, 232 pixels wrong and ERR_UNDERFLOW
   * - 109
     - ``g2d_scanout.sv`` 110, ``lines_left`` not reloaded at
       ``frame_begin``
     - ``pacing_odd_width_lines``, reads inside the active lines
     - pass, reads at 0x040400 and beyond

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 7 27 66

   * - Mutant
     - Place and change
     - Why no test at the ports shows it
   * - 14
     - ``g2d_decoder.sv`` 267, ``write_done`` not cleared on
       ``mw_req_ready``
     - The decoder ends a MEM_WRITE a few cycles early. BUSY and every
       barrier still wait on the memory port until the burst ends, so only
       the spacing of MEM_WRITE bursts could change, and no pace is specified
       for them.
   * - 18
     - ``g2d_fb_control.sv`` 82, ``line_set[3]`` stuck at 1 in the lookup
       set
     - In the netlist the fault sits in the ``line_set`` arm of the set
       multiplexer, which is used only while the controller is busy and the
       tag hit is masked, so no lookup result is read.
   * - 19
     - MBIST collar of way 1 port B, ``memory_enable_hold``
     - While BIST_EN is high the macro ignores its functional pins, so the
       hold matters only in the cycle on each side of a BIST_EN change, when
       functional access is forbidden. The MEN-low rule that it protects is
       electrical and is not in the macro model.
   * - 24
     - ``g2d_host.sv`` 166, ``request_seen`` never reset
     - A stale ``request_seen`` turns on the host clock and is overwritten at
       the first gated edge during the reset. The one extra register capture
       it can cause is replaced by the next READ before any data leaves the
       chip.
   * - 90
     - ``g2d_mbist_seq.sv`` 91, ``wait_count``
     - It only lets ``wait_count`` wrap in the last LEAVE cycle, and IDLE
       reloads it before WAKE reads it. The status reads 0x802 after 10,475
       ``clk`` cycles, as without the mutant.
   * - 91
     - ``g2d_decoder.sv`` 235, ``flush_done`` stuck at 1 in the logic of
       ``flush_valid``
     - The mutant drops ``flush_valid`` one cycle after raising it. The
       barrier has left the framebuffer controller idle with an empty
       pipeline, so that cycle always starts the flush, and the decoder still
       waits for ``flush_done``. Only the controller's return to idle moves
       one cycle earlier.
   * - 94
     - ``g2d_blend.sv`` 788, clock-enable term of ``busy`` stuck at 1
     - The term only keeps the blend unit's clock running. No register changes
       an output without an input, a setup item, a flush or an open span, so
       it changes power only.
   * - 100
     - collar of texture bank 2 ignores test mode
     - It differs only while SCAN is loaded during an MBIST run, for which no
       MBIST result is specified.
   * - 101
     - collar of texture bank 3, read compare off
     - It can only hide a fail bit on a defective macro, and the simulation
       model has no defects.
   * - 102
     - collar of way 0 port A, port select inverted
     - Port A is then tested during the port-B pass with the same addresses
       and data, which on a fault-free macro gives the same status in the same
       time.

The check for mutant 7 rests on the RLE decode rate that the design
specification, section Texture, states. The interface specification gives no
rate for RLE streams.

Gate-level simulation
=====================

The sign-off gatesim check runs the eleven bench runs on the synthesized
netlist and on the final routed netlist, each from three random initial states
and from all ones. In run 13 all 22 items passed, and each of the 88
simulations ended with ``BENCH PASS``.

``make signoff`` also simulates the routed netlist after its ECO stage (``eco.v``)
with the kit's cell models.

.. list-table:: Routed-netlist simulations
   :header-rows: 1
   :widths: 24 76

   * - Simulation
     - Result
   * - scan shift
     - all eight chains pass (1,023 to 1,025 flops, 2,046 to 2,050 bits a
       chain)
   * - MBIST through the TAP
     - status 0x802 after 10,535 ``clk`` cycles

Project checks
==============

These checks run outside the bench as make targets. Each was seen to fail once
on a bad input.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 20 52 28

   * - Target
     - Check
     - Seen to fail on
   * - ``make bench-macros``
     - the testbench built with the macro probes, and its ``mbist`` run
     - the MBIST term removed from the unit clock gates' test enable (no
       macro port clocked, status still 0x802)
   * - ``make xcheck``
     - four-state simulation of the RTL from power-up, with both resets
       pulsed: no control output is unknown after reset. A second simulation
       leaves TRST_N high from power-up, so that the TAP state and
       instruction stay unknown, and checks every control output but
       ``jtag_tdo``
     - a pad driven unknown
   * - ``make check-floorplan``
     - pad sides and slots, the macro-free east column, keep-out and
       utilization on the placed database
     - a cell moved into the keep-out
   * - ``make check-chains``
     - the stitched chains on the placed database
     - one scan-data pin cut from its net (an open chain, 367 flops on no
       chain, lengths over 2% apart)
   * - ``make scan-sim``
     - shift simulation of all eight chains with the kit's cell models, 0011
       and then its complement over twice the chain length
     - a cut link
   * - ``make mbist-sim``
     - MBIST through the TAP: status 0x802 after 10,535 ``clk`` cycles at
       7.518 ns, limit 50,000
     - an SRAM model with a stuck bit (status 0x3e2)
   * - ``make equivalence``
     - the placed netlist proved equal to the RTL in functional mode, with
       scan enable held at 0 (under a minute in run 13)
     - one nand2 of the placed netlist made a nor2 (no proof within the
       500 s budget, exit 2)

``make scan-sim`` and ``make mbist-sim`` run on the stitched placed netlist,
and ``make signoff`` runs them again on the routed netlist after the ECO (section
`Gate-level simulation`_). ``make bench`` builds the testbench and runs the
eleven runs with their figures, as the sign-off bench check does. ``make cases`` runs the model's self-check,
generates every run again and compares the result with the committed files.
``make model`` runs the two protocol models outside CI, and each model was
seen to fail with a rule broken (design specification, section Protocol
models). The floorplan stage itself stops on a netlist that would fill the
fixed core outside 50 to 56%, and did so at 48.9% with the core widened to
1,800 um. The landing checks run the sign-off lock, design, bench, coverage and
mutant checks, the placement, ``make equivalence``, ``make check-floorplan``,
``make check-chains``, ``make scan-sim``, ``make mbist-sim`` and
``make xcheck``, and the early sign-off check of every level on the DEF that
they placed or patched (``make early-g2d_chip`` and so on).

Revision 1.1
============

Revision 1.1 is verified on a patched copy of the sources (``make eco-src``):
the RTL patch, the bench patch, the model with CHIP_ID 0x7D2D0001 and every
test case generated again from it. The sign-off configuration ``g2d_chip-r11``
runs the bench, coverage, mutants and gate-level simulation on that copy. The
bench gains a twelfth run.

``+test=testmode`` starts a long fill and holds a CHIP_ID read open, so that
the chip drives every pad, loads SCAN during a PSRAM write and runs eight
rounds of 23 shift cycles and one capture cycle at 25 MHz. In every cycle the
22 pads are read once released, where the pull-ups show a chip driving 0, and
once held low by the testbench, which shows a chip driving 1, because the
simulator resolves two drivers to 1. ``psram_ce_n`` must be high and
``psram_ck`` low in every cycle. In capture the testbench drives a random
pattern and reads it back. The run leaves test mode three times, through
``jtag_trst_n``, TMS and ``rst_n``, and after each exit reads CHIP_ID, draws,
checks memory and a frame, and reads the IDCODE. On the release 1.0 RTL it
fails with 41 errors, the first ``host_io[0] reads 0010 in shift cycle 0 with
the pads released``.

.. list-table:: Checks of revision 1.1
   :header-rows: 1
   :widths: 24 48 28

   * - Target
     - Check
     - Seen to fail on
   * - ``+test=testmode``
     - the pins in every test-mode cycle and after each exit, as above
     - the release 1.0 RTL (35 errors), an RTL that drives the data pads in
       capture, one that holds the pads until ``rst_n`` and one where the
       instruction alone sets test mode
   * - ``make eco-scan-sim``
     - the chain flush of ``make scan-sim`` on the netlist after the
       functional ECO, and in every shift and capture cycle the 22 pads at
       ``z`` when released, ``psram_ce_n`` high and ``psram_ck`` low; in
       capture from loads of ones the pads driven by the testbench go to no X,
       and each of the 20 pads that the core reads is captured by a scan flop
     - the release 1.0 netlist (``SCAN FAIL``, 164,320 released-pad errors,
       7,702 on ``psram_ce_n`` and 7,345 on ``psram_ck``), and a netlist with
       the input from ``psram_dq[5]`` cut
   * - ``make eco-mbist-sim``
     - MBIST on the netlist after the functional ECO
     - as ``make mbist-sim``
   * - ``make eco-xcheck``
     - the four-state check of ``make xcheck`` on the patched RTL
     - as ``make xcheck``
   * - ``make eco-equivalence-synth``
     - the synthesized netlist of the patched RTL against the patched RTL,
       scan enable held at 0 and test mode free
     - the RTL of release 1.0 with only the identification codes changed
       (undecided, exit 2)
   * - ``make eco-functional``
     - the same netlist in functional mode (scan enable and test mode held at
       0) against the RTL of release 1.0 with only the identification codes
       changed
     - the unchanged RTL of release 1.0 (not equivalent at exactly
       ``idcode_register[27]``, ``idcode_register[28]`` and
       ``read_data[28]``)
   * - ``make eco-equivalence``
     - the netlist after the functional ECO against the patched RTL, scan
       enable held at 0, test mode free, the scan-out muxes' chain inputs tied
       low as the RTL has them
     - does not pass: 216 register inputs of the blend unit (the
       ``b0_row_offset`` register among them), which layout repair
       restructured, stay undecided within 600 s and within 1,800 s. A listed
       miss in ``signoff/pending``

The final netlist is proved equal to the patched synthesized netlist in
functional mode by sign-off's equivalence check, so with
``make eco-equivalence-synth`` and ``make eco-functional`` the patch is proved
in two steps. The test-mode gates of the final netlist are covered by
``make eco-scan-sim`` (simulation) and not by a proof.

Revision 1.2
============

Revision 1.2 is verified on a copy of the sources of revision 1.1 (``make
r12-src``) with the two supply pads renamed by their new sides, the upper
PSRAM byte lane on the falling ``clk`` edge, the identification codes at
0x8D2D0001 and the pad drives of ``eco/r12_drives``. Its bench, model and test
cases are those of revision 1.1 with three changes: the model and the bench
expect CHIP_ID and IDCODE 0x8D2D0001, the test cases are generated again from
that model, and the bench's PSRAM model checks the two lanes apart: DQ[7:0]
and DQS[0] may change no earlier than one ``clk`` after a CK edge, DQ[15:8] and
DQS[1] only half a ``clk`` after it or, at the end of a burst, two and a half
``clk`` or more after the last edge, and every change at least one ``clk``
before the next edge. The gate-level runs carry no RTL assertions, so there
the bench's rule is the only check of the lanes' timing. The sequencer's assertions ``lane_load_phase`` and
``lane_follows_lower`` give the lane's load rule, on which its timing
exceptions rest, and run in every bench run. It has the same twelve runs. The sign-off configuration
``g2d_chip-r12`` runs the bench, coverage, mutants and gate-level simulation
on that copy. The pad wrappers changed, so the sign-off's draw of mutants
shifted by one slot and now holds a fifth survivor, ``cfg_addr >= 8'h40``
stuck at 1 in the memory port's ``panel_write``. It opens the port's clock
gate only while the port is idle, which reloads its flops with their own
values, so no behaviour that the specification defines changes. A search of
all five survivors with extra scenarios (resets across READ transfers, the
panel disabled mid-frame, MBIST started while drawing) found no difference at
any pin. The score of 25 of 30 is a listed miss.

.. list-table:: Checks of revision 1.2
   :header-rows: 1
   :widths: 24 48 28

   * - Target
     - Check
     - Seen to fail on
   * - ``make r12-scan-sim``, ``r12-mbist-sim``, ``r12-xcheck``,
       ``r12-check-floorplan``, ``r12-check-chains``, ``r12-cells``,
       ``r12-equivalence``
     - the checks of release 1.0 and revision 1.1 on the derivative's own
       netlist, layout and RTL, the floorplan check against its slot table
     - as the checks they repeat
   * - ``make pad-timing-r12``
     - every signal port at 10 pF against its budget, on the sign-off
       parasitics of ``g2d_chip-r12``, at the slow and fast corners
     - the first layout of the derivative (ten PSRAM read inputs, up to
       -0.053 ns)
   * - ``make io-activity``
     - the workload run with a monitor bound into the chip, counting each
       output pad's driven transitions and enable edges
     - a pin that the chip does not have, a pin left out, a missing monitor
       line, all counts zero, a failed run
   * - ``make sso``, ``make sso-g2d_chip``, ``sso-r11``, ``sso-r12``
     - simultaneous switching of the pad ring against the budgets of the
       specification, section I/O power integrity, and the I/O supply's
       average current of the workload run
     - the pad ring of revision 1.1 (budgets missed), an unsettled start
       (0.051 V before the first edge), a kit file that is missing, a supply
       pad that the ring does not hold, a simulation that did not finish
       in its time, the east I/O ground pad left unbonded (``make
       sso-drop-pad``), and ``host_sclk``'s window opened at its own edge
       (90.2 ps against 50, run 17)

Revision 1.3
============

Revision 1.3 is verified on a copy of revision 1.2's sources with
``eco/r13_rtl.patch``, the design change, and ``eco/r13_bench.patch``, which
adds RTL assertions and bench checks only (``make r13-src``; the synthesized
netlist is byte for byte the same with and without the second patch). The
model, bench and test cases expect CHIP_ID and IDCODE 0x9D2D0001. It has the
same twelve runs.

.. list-table:: Bench checks added in revision 1.3
   :header-rows: 1
   :widths: 26 46 28

   * - Check
     - Rule
     - Seen to fail on
   * - pin monitor, ``tb/g2d_tb.sv`` (pin phase)
     - outside test mode and reset, no rising ``clk`` edge changes both a
       panel data or timing pin and a lower-lane PSRAM pin or
       ``psram_ce_n``; each pin change is charged to the last rising edge
       before it, so it also holds on the netlists
     - revision 1.2's sources: 210 edges in the workload run, 1 in
       fullscreen
   * - ``host_mem_write_done`` (host run)
     - a 40-word MEM_WRITE followed by an unknown opcode: ``host_irq``
       (ERR_BAD_PACKET) rises only after the CE_N rise that ends the third
       write burst, since a MEM_WRITE is done when its last write has
       completed (interface specification, Display list)
     - the decoder's ``write_done`` left set after the first burst (sign-off
       mutant 14): ``host_irq`` one ``clk`` before that CE_N rise
   * - ``tap_mbist_while_drawing`` (tap run)
     - MBIST started through the TAP while eight DRAWs run; status 0x802
     - with the assertions below
   * - ``burst_starts_on_even_phase``, ``panel_apart_from_lower_lane``
       (``g2d_memport``)
     - the phase rule (specification, section Memory port)
     - revision 1.2's sources, workload and fullscreen runs
   * - ``gate_closed_while_idle`` (memory port, raster, texture, blend and
       host units)
     - each unit clock gate's enable is low while the unit has no work, and
       in the first cycle of a reset
     - the memory port's ``panel_write`` with ``cfg_addr >= 8'h40`` stuck at
       1 (sign-off mutant 29); one enable term stuck at 1 in each other unit;
       the host's ``request_seen`` not reset (mutant 24)
   * - ``one_request_per_client`` (``g2d_memport``)
     - each client has at most one request outstanding
     - mutant 14
   * - ``no_functional_access_in_bist``, ``enables_low_around_bist_change``,
       ``macro_off_in_test_mode`` (SRAM wrappers)
     - the macro's functional enables are low while BIST_EN is high, for a
       cycle on each side of a change, and in test mode (2P macros)
     - a collar's ``memory_enable_hold`` stuck at 0 (mutant 19) and two
       variants
   * - ``scan_loaded_follows_instruction`` (``g2d_test``)
     - test mode is set only while SCAN is the instruction
     - ``scan_loaded`` not cleared in Test-Logic-Reset (testmode run,
       206.7 us)

Each assertion was seen to fail with its mutant applied by hand to a copy of
the RTL. The sign-off mutant check reads the RTL without its assertions
('signoff help function'), so only the two pin checks can catch one of its
mutants.

Sign-off's mutant check draws the same 30 mutants for revision 1.3 as for
revision 1.2. With ``host_mem_write_done`` it catches 26 of them (bar 26) and
14 of the 20 in control logic (bar 14), run 19. Four survive. Mutant 18 is
left standing for the reason given in section `Mutants`_. Mutants 19, 24 and
29 change rules that the specification defines, a macro's functional
enables around a BIST_EN change and a unit clock gate's enable while the
unit is idle, and the assertions above fail with each of them applied by
hand. No pin shows either rule, since the macro ignores its functional pins
while BIST_EN is high and an idle unit's flops reload their own values, so
they are left standing in the sign-off check.

.. list-table:: Checks of revision 1.3
   :header-rows: 1
   :widths: 24 48 28

   * - Target
     - Check
     - Seen to fail on
   * - ``make r13-scan-sim``, ``r13-mbist-sim``, ``r13-xcheck``,
       ``r13-check-floorplan``, ``r13-check-chains``, ``r13-cells``,
       ``pad-timing-r13``
     - the checks of revision 1.2 on revision 1.3's final netlist and RTL;
       floorplan, chains and placed cells are revision 1.2's, which the
       patch keeps (sign-off's frozen check)
     - as the checks they repeat
   * - ``make r13-equivalence-synth``
     - the patched synthesized netlist against the patched RTL, test mode
       free
     - as ``eco-equivalence-synth``
   * - ``make r13-decode``, ``r13-decode-bad``
     - the input of the test-mode buffer and the select of every clock mux
       and scan-out mux come from one flop through buffers and inverters
     - revision 1.2's final netlist (12 of 12 pins fail)
   * - ``make r13-testmode-sim``, ``r13-testmode-sim-bad``
     - the integration notes' entry and exit on the final netlist: no change
       on the 22 data pins, CE_N or CK, no clock edge on the upper lane's
       flops while ``clk`` is stopped, pads undriven and IDCODE 0x9D2D0001
       after the exit
     - ``clk`` stopped low at the exit (18 lane flops clocked), no park load
       (pads driven at the exit), revision 1.2's netlist (IDCODE only)
   * - ``make sso-r13``, ``sso-r13-panel-phase``
     - the switching check with the group ``psram_panel``: PSRAM writes and
       scanout at the phase that revision 1.3 allows
     - the panel's data pins put on the lower lane's edge (revision 1.2's
       phase): seven of ten points miss, quiet ``psram_dq[7]`` up to 0.681 V
       (run 21, all ten points)

Revision 1.4
============

Revision 1.4 is verified on a copy of revision 1.3's sources with
``eco/r14_rtl.patch``, the design and model change, and ``eco/r14_bench.patch``
(``make r14-src``). The model, bench and test cases expect CHIP_ID and IDCODE
0xAD2D0001, and the display-list library models IRQ_COUNT and the CLEAR that
acknowledges the last STATUS read. The bench keeps its twelve runs, which take
13.2 s of CPU together in Verilator. Every design assertion is evaluated in
the sign-off bench: Verilator compiles them, and a failed one stops the run.

.. list-table:: Bench checks added in revision 1.4
   :header-rows: 1
   :widths: 26 46 28

   * - Check
     - Rule
     - Seen to fail on
   * - ``host_irq_not_lost``, ``host_clear_keeps_later_error`` (host run)
     - two frames in one WRITE, each ending with FLUSH and IRQ; the host
       follows the notes' flow (``host_irq``, STATUS, CLEAR) until
       ``host_irq`` is low, and the IRQ_COUNT values read add up to 2; an
       error set after the STATUS read survives the CLEAR
     - revision 1.3: ``host_irq`` low for 200,000 cycles with one IRQ lost
   * - ``tap_mbist_read_after_start``, ``tap_mbist_run_without_tck``,
       ``tap_mbist_start_during_rst`` (tap run)
     - a capture 2.5 TCK after the starting Update-DR reads 0x000 or 0x001;
       a run with TCK stopped 100 us ends with 0x802 and the next start runs;
       a start during ``rst_n`` is dropped (0x000 after 2,000 TCK cycles
       with ``rst_n`` high) and the start after those cycles runs
     - revision 1.3: 0x802 right after a start, no run after the stopped
       TCK, every start ignored after the one in ``rst_n``
   * - ``resets_pclk_after_rst`` (resets run)
     - ``rst_n`` low for 2 to 21 ``clk`` cycles, then every PCLK phase lasts
       two ``clk`` cycles from the first edge
     - revision 1.3: first high phase one cycle, at every length
   * - ``testmode_scan_in_write_back``, ``testmode_scan_in_mem_write``
       (testmode run)
     - SCAN's Update-IR inside a write-back and inside a MEM_WRITE burst at
       133 MHz; CE_N high, CK low and the data pins undriven for 400 cycles;
       function after the exit and ``rst_n``; no design assertion fails
     - revision 1.3: ``write_window_on_step``, ``lane_load_phase`` and
       ``one_request_per_client`` fail
   * - ``resets_rst_in_mbist``, ``resets_macros_after_mbist_rst`` (resets run)
     - ``rst_n`` for 2, 4 and 7 cycles in a run reads 0x000; then a scene
       that uses all nine macros and a new run (0x802), with no design
       assertion failing
     - revision 1.3: ``enables_low_around_bist_change`` on all nine macros
   * - ``host_cs_n_with_last_edge`` (host run)
     - a WRITE, a CLEAR and a READ whose CS_N rises in the time step of
       their last SCLK edge, with CS_N applied first; the WRITE's last word
       and the CLEAR act
     - revision 1.3: the last word and the CLEAR lost

Sign-off's mutant check draws another 30 mutants for revision 1.4, since its
RTL changes moved the draw. The first sign-off run caught 24 of them. Mutant
15 cleared the record of the last STATUS read at every edge of the host
unit's gated clock, which no event ticked between a read and its CLEAR in the
bench, and ``host_clear_after_other_reads`` (host run), which reads two other
registers and pushes a word between them, catches it. The bench then catches
25 of 30 (bar 26) and 14 of the 20 in control logic (bar 14), run 22. Mutants
19, 20, 25 and 29 are revision 1.3's survivors 18, 19, 24 and 29 (sections
`Mutants`_ and `Revision 1.3`_). Mutant 22 drops the reset of ``start_toggle_seen``, which the
three settle cycles after every core reset load from the synchronized toggle
before anything reads it, so no input sequence shows it. The score is a
listed miss.

The zero-delay bench can show the CS_N race only with CS_N applied ahead of
the SCLK edge in the same time step, which is the outcome that a fast CS_N
clear can give in silicon. A STATUS read cut at its address edge in that way
returns no data and is not recorded by revision 1.4; the interface allows
either, so the check reads STATUS again before its CLEAR. The four-state
simulator ran the host, tap, resets and testmode runs on both revisions, with
the same verdicts and every failed assertion reported, and the other eight
runs on revision 1.4.

.. list-table:: Checks of revision 1.4
   :header-rows: 1
   :widths: 24 48 28

   * - Target
     - Check
     - Seen to fail on
   * - ``make r14-scan-sim``, ``r14-mbist-sim``, ``r14-testmode-sim``,
       ``r14-testmode-sim-bad``, ``r14-xcheck``, ``r14-check-floorplan``,
       ``r14-check-chains``, ``r14-cells``, ``r14-equivalence``,
       ``r14-decode``, ``pad-timing-r14``
     - the checks of revisions 1.2 and 1.3 on revision 1.4's own layout and
       RTL
     - as the checks they repeat
   * - sign-off's timing in the capture mode
     - scan enable timed from ``host_cs_n`` with the 16 ns scan budget
       (``constraints/capture_r14.sdc``)
     - revision 1.3's layout: hold -0.485 ns (slow, 263 endpoints) and
       -0.275 ns (fast, 583), flow timing
   * - ``make tdo-rising-r14``
     - TDO 20 ns before the rising TCK edge at 20 MHz, on the sign-off
       parasitics
     - revision 1.4 itself (a listed miss)

Revision 1.5
============

Revision 1.5 is verified on a copy of revision 1.4's sources with
``eco/r15_rtl.patch``, the design and model change, and ``eco/r15_bench.patch``
(``make r15-src``). The model, bench and test cases expect CHIP_ID and IDCODE
0xBD2D0001, and the display-list library's status model drops an error that
comes again from the record of the last STATUS read, as the reference model
does. The new checks are in the host run, so the bench keeps its twelve runs,
which take 14 to 24 s of CPU together in Verilator on a loaded machine.

.. list-table:: Bench checks added in revision 1.5
   :header-rows: 1
   :widths: 26 46 28

   * - Check
     - Rule
     - Seen to fail on
   * - ``host_clear_keeps_repeated_error`` (host run)
     - an error that the STATUS read showed comes again during a FLUSH, and
       the CLEAR is swept from about 6 ``clk`` before to 6 ``clk`` after
       the new event (14 passes with ERR_BAD_PACKET, 9 with ERR_RLE); once
       BUSY is clear, the bit must be set and ``host_irq`` high in every pass
     - revision 1.4: STATUS 0x80000000 and ``host_irq`` low in the 12 passes
       where the CLEAR acts 1 to 6 ``clk`` after the event
   * - ``host_shared_sclk_cut_word`` (host run)
     - 60 WRITEs cut after seven nibbles of a DRAW word, CS_N rising 1 to
       9 ns after the last edge, then 2 to 21 SCLK edges for another device;
       PERF_PIXELS must count only the 59 whole DRAW words. Cut CLEARs and
       cut READs the same way must not act and must not be recorded
     - revision 1.4: 10 cut words completed (PERF_PIXELS 69), and a cut
       CLEAR acts
   * - ``host_cs_n_before_last_edge`` (host run)
     - CS_N rises 1 ps, 1 ns and 6 ns before the last SCLK edge of a WRITE,
       a CLEAR and a STATUS READ; none of them may count
     - revision 1.4: the word and the CLEAR count

The cut-READ parts of the last two checks also pass on revision 1.4, whose
``clk`` side records a STATUS read only while its synchronized CS_N is low.
They were seen to fail on a copy of revision 1.4 with that guard removed.

``host_cs_n_with_last_edge`` raised CS_N ahead of the last SCLK edge in the
same time step, the outcome that a fast clear from CS_N could give in
revision 1.4. Revision 1.5 samples CS_N at each edge, and the host port's
input timing (CS_N 0 to 9 ns after the edge, hold met at 0 ns) guarantees
that the edge sees it low. The check now raises CS_N in the time step of the
last edge after that edge's flops have sampled, and keeps its expectations.
In the old form it fails on revision 1.5, as it must, since CS_N is then
high at the edge.

Sign-off's mutant check draws the same 30 mutants as for revision 1.4, and
the bench catches the same 25 (bar 26) and 14 of the 20 in control logic
(bar 14), run 24. The score is a listed miss.

.. list-table:: Checks of revision 1.5
   :header-rows: 1
   :widths: 24 48 28

   * - Target
     - Check
     - Seen to fail on
   * - ``make r15-scan-sim``, ``r15-mbist-sim``, ``r15-testmode-sim``,
       ``r15-testmode-sim-bad``, ``r15-xcheck``, ``r15-check-floorplan``,
       ``r15-check-chains``, ``r15-cells``, ``r15-equivalence``,
       ``r15-decode``, ``pad-timing-r15``
     - the checks of revision 1.4 on revision 1.5's own layout and RTL
     - as the checks they repeat
   * - ``make tdo-rising-r15``
     - TDO 20 ns before the rising TCK edge at 20 MHz, on the sign-off
       parasitics
     - revision 1.5 itself (a listed miss)

Not run yet
===========

* The kit's extra DRC rules are left out of every whole sign-off run on this
  die. They ran separately on the final GDS of release 1.0 (run 13), revision
  1.1 (run 15), revision 1.3 (``make r13-drc-extra``, run 21), revision 1.4
  (``make r14-drc-extra``, run 22) and revision 1.5 (``make r15-drc-extra``,
  run 24, 61 minutes on one core).
* The kit's antenna deck, made stricter so that a diode that only a higher
  metal joins does not count (``make antenna-strict``), found no marker on
  the GDS of runs 09 and 13, of revision 1.1 (run 15), of revision 1.3
  (``make r13-antenna-strict``, run 21), of revision 1.4 (run 22) and of
  revision 1.5 (``make r15-antenna-strict``, run 24). It has not been seen to
  fail on a bad input: no layout with a known antenna fault has been made for
  it.
* The bench was not run in the four-state simulator on revision 1.5.
* ``make bench`` builds the bench with cell models that hold no model of the
  4 mA bidirectional pad, which revisions 1.2 and later use, so it serves only
  release 1.0's sources. Sign-off's bench check, which does not use that
  file, runs the revisions' benches.

The chip bench's frame check is forked with ``join_none`` inside the script
loop and reads its argument after the loop has read the next script word. The
bench runs in Verilator, which copies the argument at the fork, so it checks
the right frame there. In the four-state simulator the workload run fails with
``frame 12 missing``, so ``make io-activity`` runs the bench in Verilator as
sign-off does.

These cases have no check yet:

* RGB565 and ARGB8888 pixels blended into one framebuffer word (the
  read-modify-write model's bypass counterexample).
* Power-up with ``jtag_trst_n`` high and the instruction register at SCAN.
* A READ cut by CS_N after its request (address edge 4) and before its
  reply. The ``clk`` side must answer such a request without data to keep
  the request and reply flags paired, but at 133 MHz it loads every reply
  long before edge 12, so an unanswered request changes no later read at the
  pins. Only a reply that is late, which the specified clocks never give,
  would show it.
* An RLE texture drawn with wrap, which also sends the decoder back to
  TEX_BASE.
* RLE textures with 3 or 4 bytes per texel.
* A PSRAM with extra latency at page boundaries, which the bench's PSRAM model
  cannot show.
