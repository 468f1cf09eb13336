================================
Veneer-G2D design specification
================================

Veneer-G2D is a 2D drawing coprocessor for industrial HMI panels, built in IHP
SG13G2 with a 133 MHz core clock. A small microcontroller streams a display
list to it over quad SPI. The chip rasterizes anti-aliased primitives with
half-plane limiters, textures and blends them at one pixel per clock, renders
into an external x16 DDR PSRAM and scans an 800x480 RGB565 framebuffer out to
a panel. It is one flat chip with nine SRAM macros and 70 pads, signed off as
the single level ``g2d_chip``. It was estimated at about 32,000 placed cells,
and its planned size is corrected to the measured 45,400 (section `Cell
count`_).

The rendering model follows the half-plane rasterizer, texture path and blend
stage described in "RA8P1 2D drawing engine: performance counters and
pipeline", sections 3 and 4. What is seen at the pins and registers is
specified in the Veneer-G2D interface specification. This document covers the
implementation, its floorplan and clocking, and the sizes and margins behind
them. It describes revision 1.2, a derivative of revision 1.1, the functional
ECO on the layout of release 1.0, with its own pad ring (section
`Revisions`_).

Design
======

The core (``g2d_core``, instance ``u_core``) holds six units. The host unit
receives the display list and decodes packets into register writes and
commands. The raster unit walks the bounding box of each primitive and
computes coverage. The texture unit looks up and filters texels, the blend
unit combines them with the framebuffer in its own cache, and the memory port
arbitrates the PSRAM between the caches, the host and the panel scanout.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 50 20 16

   * - Unit (instance)
     - Contents
     - Macros
     - Cells (estimate)
   * - host (``u_host``)
     - Quad-SPI slave on ``host_sclk``, word handshake into ``clk``,
       display-list FIFO, packet decoder, status and counters, interrupt
     - one 2P 256x32
     - 3,000
   * - raster (``u_raster``)
     - Bounding-box walk, NUM_LIMITERS edge limiters, min/max combine, band
       filter, threshold or clamp to 8-bit coverage
     - none
     - 6,500
   * - texture (``u_texture``)
     - u/v stepping, tag lookup, fill engine with RLE decode and format
       expansion through the CLUT, four banks by texel parity, crossbar,
       color key, bilinear filter
     - four 1P 256x32 banks, one 1P 256x32 CLUT
     - 11,500
   * - blend (``u_blend``)
     - Source alpha, color and alpha factors, 2 KB write-back framebuffer
       cache with a six-cycle read-modify-write
     - two 2P 256x32
     - 5,500
   * - memport (``u_memport``)
     - Arbiter, PSRAM sequencer at CLK/4 DDR, scanout line FIFO, panel timing
     - one 2P 256x32
     - 3,000
   * - test (``u_test``)
     - IEEE 1149.1 TAP, scan control, MBIST sequencer, reset synchronizer
     - none
     - 2,500

The estimates add up to 32,000 placed cells, about 5,600 of them flip-flops.
Synthesis gives far more, and the planned size is corrected to the measured
count (section `Cell count`_).
NUM_LIMITERS is a parameter of ``g2d_core`` that may lie between 4 and 8. It is
set to 4, the count nearest to 32,000 cells. The pixel rate does not depend on
it, only the number of edges that one pass can draw. With an odd count, the
quadratic bit of the incomplete pair is ignored.

Units talk through valid/ready handshakes with a registered ready and a
two-entry skid buffer (``g2d_skid``) at each unit input. No stall therefore
travels combinationally from a cache back to the limiters, and every stall
signal comes from registers. Stalls start only at the texture T0 stage (a
setup item behind another), at the texture tag stage (miss), at the
framebuffer tag stage (miss) and at M1 (hazard). The memory port's request
ports are the exception, as described in section `Memory port`_.

Pixel pipeline
==============

Raster
------

The raster unit takes the shadow register set when it accepts a DRAW and
emits one setup item, then each position of the box row by row. All
positions go on to the texture unit, covered or not, because u and v must step
once per position. Each limiter evaluates a signed distance in the manner of
the half-plane limiters in "RA8P1 2D drawing engine: performance counters and
pipeline", sections 3.1 and 3.3. A pair of limiters forms a quadratic edge by
feeding the odd limiter's value to the even one as its step.

R0
   Holds the one-cycle recurrences. The distance adds XADD per pixel. The next
   row's start value is computed during the current row, which makes a row
   change free, and a quadratic pair steps its row increment by YADD2.
R1, R2
   The min/max tree over the enabled terms, with union pairs taking the
   maximum of two terms.
R3
   Band filter, then threshold or clamp to 8-bit coverage.

The next primitive's registers are written into the shadow set while the
current one draws. ``draw_ready`` is a register, and a DRAW is accepted only
after the previous primitive's setup item has passed R1, because R2 still
takes that primitive's controls from the copy that acceptance overwrites.
Within a primitive one position leaves per clock, and consecutive primitives
are separated by their setup item and one idle cycle.

Instead of hold muxes, each register group has its own clock gate: the shadow
registers, the copy taken at DRAW, the R0 load, the quadratic step and the
pipeline.

Texture
-------

T0
   u/v recurrence and texel coordinates, with wrap or clamp registered at the
   end of the stage. Positions with zero coverage are dropped after this
   stage.
T1
   Four tag compares, because a bilinear quad touches up to four cache lines.
   A miss stalls here.
T2
   Bank read.
T3
   Bank output registers (128 bits).
T4
   Parity crossbar, A8 color merge and color key.
T5
   Eight horizontal interpolations (two texel pairs, four channels).
T6
   Four vertical interpolations.

T0 takes the coordinates so that T1 holds only the compares, for timing. A
setup item waits at T0 while another setup item is between T0 and T4, so that
CONST_COLOR and COLOR_KEY reach T4 with their own primitive. This costs a few
cycles only between very small primitives. ``setup_latched``, ``err_wrap`` and
``err_rle`` are registered pulses one cycle after a setup item enters T0, and
the error pulses fire only for primitives with the texture enabled. The
last-position flag is carried through but lost when the last position has zero
coverage, and the blend unit does not use it.

The cache holds 4 KB of expanded ARGB8888 texels in four single-port banks.
A texel goes to bank 2 x (v & 1) + (u & 1). The four texels of a bilinear
quad thus lie in four different banks, or coincide where a clamp makes two of
them the same texel. Wrap is therefore allowed only on power-of-two widths
and heights, and wrap on another size sets an error and clamps. The cache is
direct-mapped with 64 lines of 16 texels from one row, and one fill is one
PSRAM burst. The fill engine expands the indexed, alpha-only, 16-bit and
32-bit formats to ARGB8888 through the CLUT at one texel per clock. Format
codes 7 to 15 are expanded as ARGB8888 with 4 bytes per texel. The fill
buffer needs its read words at least two cycles apart. The PSRAM delivers one
every four cycles, and an assertion guards the spacing.

RLE streams have no random access. An RLE texture is therefore drawn
point-sampled at 1:1 with its rows in order. Its decoder reads the compressed
stream in 4-word bursts from TEX_BASE onwards, each one only into an empty
buffer. It keeps its address and partial run from one line of a row to the
next, and decodes and discards the texels left of the first
one used. It decodes one byte of a packet header or raw texel per clock, like
the other formats, so while it skips texels the next burst is requested as
soon as the buffer empties, at most 16 ``clk`` after the previous burst ends. A fill of a line behind the decoder's position (a later primitive
higher up, a clamped row drawn again, or a wrap) restarts decoding from the
start of the stream, which is slow but correct. Bilinear filtering or other
stepping on an RLE texture sets an error instead, and the unit then puts out
texel 0 without the color key. With the texture disabled it puts out
CONST_COLOR, also without the color key.

Blend
-----

The blend unit computes the pixel address and source alpha in two stages, B0
and B1, and then runs the framebuffer read-modify-write in six, M1 to M6. The
factor selects sit in M3 rather than ahead of the cache, because codes 4 and 5
need Ad, which exists only after the read.

skid
   Input skid buffer.
B0
   Row offset y x stride (11 x 16 bits), column address base + x x bytes per
   pixel, and mul8(texel.a, coverage). A setup item copies the shadow
   registers here, and ``setup_latched`` pulses one cycle later.
B1
   24-bit address add and As = mul8(..., CONST_ALPHA). The tag lookup works
   on the B1 registers, one stage ahead of the read.
M1
   Hazard check (10-bit compares) and a read of the hit way only.
M2
   SRAM output into a read-data register for each way, through one 2:1 mux
   that selects the bypass from M6.
M3
   Way mux, half select, RGB565 expansion and the four factor selects.
M4
   Eight mul8.
M5
   Sums, saturation and packing.
M6
   Masked write on port B.

Neighbouring RGB565 pixels share a 32-bit word, but each write carries the
pixel's own mask, and neighbours do not wait on each other. A pixel that
overlaps an earlier write still in flight waits in M1, or takes that write's
data through the bypass instead of reading the SRAM. Forwarding runs from the
M6 write-data register into the M2 mux, and the SRAM output passes only that
mux before its register. Because the macro has no collision handling, a read
is also held for one cycle when its word is the one being written in that
cycle. The 2P wrapper asserts that no read and write reach the same word in
one cycle. The exact hold, bypass, miss and flush rules are listed in section
`Protocol models`_.

The framebuffer cache is 2-way set-associative with 32 sets of 32-byte lines,
one 2P macro for each way (port A reads, port B writes). Tags, valid, dirty and
LRU bits are flip-flops looked up one stage ahead, and only the hit way is
enabled. Fills and write-backs use the SRAM ports while the pixel pipeline is
stalled.

The unit's clock stays on while a primitive's cycle count is open, that is
until the next setup item or a FLUSH closes it, so that PERF_CYCLES counts
every cycle of the span.

Memory port
-----------

The arbiter registers its winner in the cycle before the sequencer becomes
free. A request raised in cycle v on an idle port sees ``req_ready`` in cycle
v + 2 (v + 2 or v + 3 from revision 1.3 on, below), and back-to-back bursts
lose no cycle. The request ports have no skid
buffer. ``req_ready`` comes from a flop, and a client holds its request until
``req_ready`` is high. A client gives the length of an n-word burst as n - 1
in a 4-bit field, so a field of 0 is a one-word burst. Each client has at most
one request outstanding.

The sequencer counts steps from t = 0, the cycle in which ``req_ready`` is
high. Word m of an n-word burst is numbered from 0.

.. list-table:: Burst steps
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Step
   * - CE_N falls, command loaded
     - end of t = 0
   * - CK edge e (r0 is e = 0)
     - end of t = 2e + 1
   * - write word m taken from the client
     - end of t = 19 + 4m
   * - ``wdata_pop`` for word m
     - t = 20 + 4m
   * - ``rdata_valid`` for word m
     - t = 27 + 4m
   * - CE_N rises
     - end of t = 22 + 4n
   * - ``wr_done``
     - t = 23 + 4n
   * - next burst's t = 0, at the earliest
     - t = 26 + 4n

The pad flops are ``psram_ck_q``, ``psram_ce_n_q``, ``psram_dq_q``,
``psram_dq_oe_q``, ``psram_dqs_q``, ``psram_dqs_oe_q`` and ``psram_dq_in_q``
in ``u_memport.u_psram_seq``. Each of the 18 data and mask pads has its own
output-enable flop (``psram_dq_oe_q`` is 16 bits and ``psram_dqs_oe_q`` 2 bits),
so that every pad flop can be placed beside its pad. From revision 1.1 on, the
CK, CE_N and enable outputs pass through the test-mode gates of section
`Scan`_ between these flops and the pads. Every output flop but CK loads only
at even steps. ``psram_dq_in_q`` samples on every clock, and a beat
is used two edges after the edge that made its CK edge. The path from
``psram_dq`` to that flop is therefore a two-cycle path (setup 2, hold 1).

From revision 1.2 on, the data pads leave in two byte lanes. ``psram_dq_q``,
``psram_dq_oe_q`` (8 bits each), ``psram_dqs_q`` and ``psram_dqs_oe_q`` (one
bit each) hold the lower lane, DQ[7:0] and DQS[0], and load on the rising
``clk`` edge as above. ``lane_dq_q``, ``lane_dq_oe_q``, ``lane_dqs_q`` and
``lane_dqs_oe_q`` hold the upper lane, DQ[15:8] and DQS[1], with the same
load conditions, but load on the falling ``clk`` edge inside the same load
cycle, half a ``clk`` earlier, so that no more than nine of the east side's 18
drivers switch on one edge (section `I/O power integrity`_). Their clock is
the memory port's clock ahead of its gate, inverted by ``u_lane_mux`` while
test mode is off and passed as it is in test mode, where they shift on the
rising edge with every other scan flop. Their data paths from the sequencer
are half-cycle paths. Their outputs leave one and a half ``clk`` before the
CK edge that takes them and half a ``clk`` after the one before, which
``constraints/lane.sdc`` states as a setup multicycle of two launch cycles;
the hold multicycle of the lower lane then checks them against the CK edge
before. The same file adds 0.376 ns of setup uncertainty between the two
edges of ``clk`` (5% of the period, for a duty cycle of 45 to 55%), and to
the hold check of the lane's outputs. Revision 1.2's layout flow reads it
through ``constraints/func_r12.sdc``; its sign-off reads it in the functional
and MBIST modes. The lane mux switches asynchronously when test mode changes,
like the clock muxes of ``host_sclk`` and ``jtag_tck``; outside a load phase
the lane's flops reload their own values, and the case of a pulse too short to
clock them cleanly was not analysed (run record Run 17).

From revision 1.3 on, a burst starts only in a cycle with ``pixel_phase`` even.
The arbiter takes ``sequencer_free_next`` only while ``pixel_phase`` is odd, so
it registers a winner only then, and the burst starts in the next cycle. A
burst lasts 4n + 26 cycles from start to the earliest next start, an even
number, so the step counter has the opposite parity to ``pixel_phase``
throughout every burst, and back-to-back bursts lose no cycle. The lower lane and CE_N change
only at the end of even steps, which are the edges that end an odd
``pixel_phase``, and CK only at the end of odd steps. The panel's data and
timing outputs change on the edge that ends ``pixel_phase`` 0. They therefore
never change on a ``clk`` edge on which either byte lane or CE_N changes,
since the upper lane changes only on falling edges. At the pins the panel's
slow 4 mA pads bring its switching close to the upper lane's, which the
switching check simulates (section `I/O power integrity`_). ``panel_pclk`` toggles on the edges
that end ``pixel_phase`` 1 and 3, which are lower-lane edges, and CK on
the panel's edges. Each is one driver, and the switching check simulates both
where they fall (section `I/O power integrity`_). Moving ``panel_pclk`` instead
would change its relation to the panel data at the pins. A request that
reaches an idle port with ``pixel_phase`` at the wrong parity waits one cycle
more, so ``req_ready`` follows in cycle v + 2 or v + 3. The full-screen blend
rate moves from 5.34 to 5.33 Mpixel/s and the pixel rate with both caches
hitting stays at 1,000 per 1,000 cycles (bench runs of run 19).

The timing exceptions of the PSRAM and panel outputs rest on phase rules
inside one clock domain. Each rule is an assertion in the RTL and is checked in
every bench run.

.. list-table:: Phase assertions
   :header-rows: 1
   :widths: 30 24 46

   * - Assertion
     - Module
     - Rule
   * - ``output_load_phase``
     - ``g2d_psram_seq``
     - PSRAM output flops other than CK load only in the cycle before a CK
       edge
   * - ``lane_load_phase`` (revision 1.2)
     - ``g2d_psram_seq``
     - the upper lane's flops load only on the falling edge inside a load
       cycle, the cycle before a CK edge (on the rising edge after it in
       test mode)
   * - ``lane_follows_lower`` (revision 1.2)
     - ``g2d_psram_seq``
     - through an edge phase, the upper lane's output enables equal the lower
       lane's
   * - ``read_beat_phase_low``, ``read_beat_phase_high``
     - ``g2d_psram_seq``
     - a beat is taken from ``psram_dq_in_q`` exactly two ``clk`` edges after
       the CK edge that carried it, the low half after a rising edge and the
       high half after a falling one
   * - ``write_window_on_step``
     - ``g2d_psram_seq``
     - in a write burst the write window is open from step 19 until the step
       of the last CK edge, and closed otherwise
   * - ``output_tick_phase``
     - ``g2d_panel_timing``
     - panel outputs change only at the end of a ``pixel_tick`` cycle
   * - ``pixel_tick_after_pclk_rise``
     - ``g2d_memport``
     - ``pixel_tick`` is the cycle right after the ``panel_pclk`` rise
   * - ``burst_starts_on_even_phase`` (revision 1.3)
     - ``g2d_memport``
     - a burst starts only in a cycle with ``pixel_phase`` even
   * - ``panel_apart_from_lower_lane`` (revision 1.3)
     - ``g2d_memport``
     - outside test mode, no ``clk`` edge changes both a panel data or timing
       output and a lower-lane output, its enable or CE_N

Scanout requests a 16-word burst whenever its FIFO has room for it, counting
words requested but not yet written, and turns urgent at 128 words or fewer.
``panel_pclk_q`` and its 2-bit phase counter run on the free ``clk``, because
the panel clock keeps running while the unit's clock gate is closed.
``frame_start`` pulses in the cycle in which VSYNC goes active, never while the
panel is disabled. ``scanout_underflow`` pulses once for each pixel shown as
0. The unit's idle output counts client requests only, not scanout reads.

Barriers and coherence
----------------------

TEX_SETUP, CLUT_LOAD, FLUSH, MEM_WRITE and IRQ are barriers. The decoder holds
each one until it has nothing pending and the raster, texture, blend and
memory port units are all idle. All earlier pixels are then in the
framebuffer cache and no fill is in flight. TEX_SETUP, CLUT_LOAD, FLUSH and
MEM_WRITE then invalidate the texture cache. No expanded texel outlives its
palette or its source surface, and the single-port CLUT is not written while a
fill reads it. FLUSH writes back all dirty lines and finishes when the last
write has completed at the PSRAM. MEM_WRITE first writes back and invalidates
the whole framebuffer cache, to avoid either cache holding an old copy of what
it writes.

Throughput
----------

While both caches hit, one pixel leaves the blend unit per clock, 133 Mpixel/s.
On the chip bench, eight bilinear, alpha-blended primitives over a resident
texture gave 8,192 pixels in 8,192 cycles (``FIGURE hit_pixels_per_kcycle``
1000.0, goal at least 990). A full-screen blend is bound by the PSRAM, which it
shares with scanout. The figures are derived in section `PSRAM bandwidth and
blend rate`_, and the runs that gave the measured ones are listed in the
Veneer-G2D verification manual, section Figures.

Protocol models
---------------

Two Murphi models (``make model``, run outside CI) check line ownership,
data, order and deadlock in the cache protocol and in the read-modify-write.
``g2d_messages`` covers the messages between the framebuffer cache, the
texture cache, the arbiter, scanout, MEM_WRITE and the PSRAM, FLUSH included.
``g2d_rmw`` steps the read-modify-write pipeline cycle by cycle from the tag
stage to M6, with its holds, bypass and misses.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 16 30 14 8 32

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``g2d_messages``
     - 1 set, 3 lines, 2 data values
     - 1,175,554
     - 21 s
     - no error, liveness "every client can go quiet" holds
   * - ``g2d_rmw``
     - 2 ways, 1 set, 3 lines, each pixel a half or a whole word
     - 2,536,558
     - 59 s
     - no error, cover points reached (bypass, one-cycle hold, neighbour read
       while the other half is in flight)

Each model was also run with a rule deliberately broken and failed. Without
the M2 to M4 hold, ``g2d_rmw`` reports "pixel missed an earlier pixel's
write". Without the texture invalidate at FLUSH, ``g2d_messages`` reports
"texture hit returned a stale line after FLUSH".

The models fixed these rules, which the RTL follows:

1. The hold compares the pixel's own address, a 16-bit half or a 32-bit word.
   The one-cycle hold compares whole words against M6. Comparing whole words
   for the hold as well would make neighbours wait.
2. A pixel in M1 waits while an overlapping write is in M2 to M4. When that
   write reaches M5, the pixel moves on without reading the SRAM, and its
   read-data register takes the M6 write data. This is one cycle earlier than
   waiting for M6 and needs no extra register.
3. The bypass is used only when the M5 write covers every half that the M1
   pixel needs. Otherwise the pixel waits until the write is done and reads
   the SRAM. This matters only where RGB565 and ARGB8888 primitives touch the
   same word.
4. The SRAM write uses the pixel's own mask, and the write data holds an
   RGB565 pixel in both halves.
5. On a miss, M1 to M6 empty first, because the victim may still have a pixel
   in flight. The victim is an invalid way if there is one, otherwise the LRU
   way. Dirty and LRU are set in the tag stage on a hit.
6. The fill starts only after the write-back's ``fb_wr_done``, because each
   client has one request outstanding.
7. A flush writes back each dirty line and waits for its ``fb_wr_done``
   before the next. The lines stay valid and become clean. It then pulses
   ``flush_done`` and waits for ``flush_valid`` to drop. The invalidate
   requested by ``flush_invalidate`` happens at the end.
8. A read requested after FLUSH, or after a finished MEM_WRITE, of a line
   with no later pixel write must return the last value written. No other
   read is constrained.
9. FLUSH and MEM_WRITE invalidate the texture cache. MEM_WRITE flushes and
   invalidates the framebuffer cache before writing.

The models leave out the address and factor stages, FLUSH in ``g2d_rmw``,
and burst lengths. A fill or write-back is one request and one response in
``g2d_messages`` and one cycle in ``g2d_rmw``. ``g2d_rmw`` tracks the data of
one pixel chosen freely, and ``g2d_messages`` lets scanout win or lose any
arbitration, whatever its FIFO level.

The counterexamples found while the models were written are drawn again on
the chip bench where a run covers them.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 24 46 30

   * - Broken rule
     - Failing sequence
     - Bench check
   * - whole-word write
     - An RGB565 high half is written, then the low half three cycles later.
       The low write overwrites the high half with stale data.
     - ``+test=hazards: hazards_adjacent_dots``, dots on both halves of
       one word in turn, compared after FLUSH in ``hazards_image``
   * - M2 to M4 hold removed
     - One pixel drawn by three back-to-back one-pixel primitives reads stale
       data.
     - ``+test=hazards: hazards_adjacent_dots`` (one dot drawn twice and
       random overlapping dots), ``hazards_forwarding_rows``
   * - one-cycle hold removed
     - A high half, another high half, then the low half of the same word.
       The wrapper assertion fires.
     - ``+test=hazards: hazards_adjacent_dots``, with the wrapper assertion
       active in every run
   * - bypass on any overlap
     - RGB565 pixel x = 1, RGB565 pixel x = 0, then an ARGB8888 pixel on that
       word four slots later takes the wrong high half.
     - not yet covered, because no run draws RGB565 and ARGB8888 pixels
       into one word
   * - no texture invalidate at FLUSH
     - Pixel write, texture fill of that line, FLUSH, then a texture hit
       returns stale data.
     - ``+test=barriers: barriers_render_to_texture``,
       ``barriers_texture_behind_flush``
   * - dirty bit cleared before ``fb_wr_done``
     - FLUSH can finish before its last write-back has completed.
     - ``+test=barriers: barriers_flush_complete`` (PSRAM compared as soon
       as ``host_irq`` rises behind FLUSH), ``barriers_texture_behind_flush``

Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 26 34 18 22

   * - Instance
     - Macro
     - Use
     - Placement
   * - ``u_host.u_dl_fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - display-list FIFO
     - north-west edge, pins south
   * - ``u_blend.u_fb_way0``, ``u_blend.u_fb_way1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - framebuffer cache ways
     - north-east quarter, set back, facing each other
   * - ``u_texture.u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - texture banks
     - centre, two facing two
   * - ``u_texture.u_clut``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - CLUT
     - centre-east, on the fill path
   * - ``u_memport.u_line_fifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - scanout line FIFO
     - south edge, east of the keep-out, pins north

Each macro sits behind a wrapper (``g2d_sram_1p256x32`` or
``g2d_sram_2p256x32``) that ties each port's BIST_CLK to its CLK and A_DLY and
B_DLY to 1, and holds an MBIST collar for each port. Inside the wrapper the
macro is ``u_macro`` and the collars are ``u_collar`` (1P) or ``u_collar_a``
and ``u_collar_b`` (2P). Every kit cell inside a wrapper, pad wrappers
included, is ``u_cell``. Both ports of a 2P macro
run on the unit's gated ``clk``. Each collar registers the macro's DOUT
(``read_word``) before comparing it, which keeps the compare off the SRAM read
path. In both scan modes MEN, BIST_MEN and BIST_EN
are forced low. The collar holds MEN and BIST_MEN low for one cycle on each
side of a BIST_EN change, as the datasheet requires. Signal pins lie on the
bottom edge in Metal2 and supply pins on Metal4, and the macros block Metal1 to
Metal4.

The timing below is taken from the kit's Liberty views at the smallest slews,
as the larger of the rise and fall figures, and from the SRAM datasheets
(RM_IHPSG13_1P_256x32_c2_bm_bist and RM_IHPSG13_2P_256x32_c2_bm_bist, section
Timing Characteristics). The fast views are characterized at -55 C and stand
in for the -40 C fast corner.

.. list-table:: SRAM timing (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arc
     - 1P slow
     - 2P slow
     - 1P fast
     - 2P fast
   * - Clock to DOUT (rise, fall)
     - 5.13, 5.02
     - 5.25, 5.15
     - 1.88, 1.84
     - 1.91, 1.87
   * - ADDR setup, hold
     - -0.59, 0.85
     - -0.59, 0.85
     - -0.18, 0.34
     - -0.18, 0.34
   * - DIN and BM setup, hold
     - -0.74, 0.91
     - -0.86, 1.03
     - -0.23, 0.36
     - -0.27, 0.40
   * - WEN, REN, MEN setup, hold
     - 0.46, 0.42
     - 0.46, 0.42
     - 0.21, 0.19
     - 0.21, 0.19

Clock to DOUT takes two thirds of the 7.518 ns period, and DOUT goes straight
into a register through at most one 2:1 mux. The input holds are long. The
macros' clock pins therefore have their own branch for each unit, built to
arrive about 0.6 ns ahead of the unit's flip-flops at the slow corner
(section `Clock trees`_). That covers most of the DIN and BM hold and gives
the same time back to the read path. The hold left after the early clock
(about 0.43 ns at the slow corner) exceeds the clock-to-Q of a short path, and such paths get delay
cells. The datasheet does not say what DOUT shows after a cycle without a
read. The kit's model holds the last read data through idle and write
cycles. The design relies on DOUT only while no write comes between the read
and the register that takes the data. A texture item held at T1 by a stall
further on takes its bank data into T3 only when it moves, so a texture fill
waits until T1 is empty before it starts (design review, D6).

Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock (SDC name)
     - Source
     - Period
     - Contents
   * - ``clk``
     - pad, north
     - 7.518 ns (133 MHz), 40 ns in scan modes
     - everything but the two domains below
   * - ``host_sclk``
     - pad, north
     - 20 ns (50 MHz), asynchronous
     - SPI shifter, word and read handshake registers (about 100 flops)
   * - ``jtag_tck``
     - pad, west
     - 50 ns (20 MHz), asynchronous
     - TAP controller and instruction register (never scanned), IDCODE,
       BYPASS and MBIST data registers
   * - ``psram_ck``
     - generated on port ``psram_ck``, CLK/4
     - 30.072 ns
     - forwarded, DDR
   * - ``panel_pclk``
     - generated on port ``panel_pclk``, CLK/4
     - 30.072 ns
     - forwarded

The setup uncertainty of 0.2 ns on every clock is divided as follows: 0.10 ns
for the jitter of the board's clock source, 0.05 ns for the shift of the input
pad's threshold while the pad ring switches (section `I/O power integrity`_)
and 0.05 ns for supply noise on the clock tree. The hold uncertainty of 50 ps
covers the tree's own noise only, because a threshold shift moves the launching
and the capturing edge of a hold check together.

No logic runs on a divided clock. PSRAM and panel logic runs on ``clk`` with
phase enables, and the forwarded clocks come from flip-flops placed beside
their pads. Each unit has its own clock gate (``g2d_clock_gate`` on
sg13g2_slgcp_1) whose test enable is on while the scan chains shift and while
MBIST runs. The macros are thus clocked during MBIST however idle their units
are, and in the capture mode the gates follow their functional enables.

Below the unit gates, every register group that loads on a common condition
has a gate of its own in place of a hold multiplexer on each bit: tag entries,
shadow and configuration registers, pipeline stages that hold on a stall,
skid buffers, address and length registers, and counters that move only on an
event. A group of one or two bits, or one whose load condition comes late in
the cycle (the texture unit's T0 and T1 stages and its u/v stepping, which wait
on the tag compare), keeps its multiplexer. The group gates take scan enable
as their test enable, without the MBIST term of the unit gates, so they open
for the shift but not for MBIST, and an MBIST run leaves the functional
registers exactly as the hold multiplexers did. A capture pattern thus sees
the enables of every gate, as it saw the multiplexers' selects. The
``host_sclk`` branch and the TAP's data registers pass through test clock
muxes (``g2d_clock_mux``) that select ``clk`` in test mode. All scan flops are
then on ``clk``, spread over three trees.

.. list-table:: Crossings (all through ``g2d_sync``, two flops per bit)
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - host word
     - SCLK to clk
     - held word register qualified by a synchronized toggle. The FIFO memory
       takes the word straight from the SCLK-side register, which is held for
       at least two ``clk`` cycles.
   * - read request and reply
     - SCLK to clk and back
     - request toggle after the address, then a held reply qualified by the
       returned toggle. A request that finds CS_N high is answered without
       data, so the toggles stay paired.
   * - ``host_cs_n``
     - pad to clk
     - level synchronizer
   * - MBIST start
     - TCK to clk
     - start toggle, two-flop synchronizer, acted on when it changes
   * - MBIST status
     - clk to TCK
     - done, running and ``result_tag`` synchronized, fail bits held and
       qualified by done and the tag (section `MBIST`_)
   * - ``rst_n`` release
     - pad to clk
     - reset synchronizer ``u_test.u_reset_sync``
   * - ``rst_n`` release
     - pad to TCK
     - reset synchronizer ``u_test.u_tap_reset_sync`` on the falling TCK
       edge, for the test-mode arming flag

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Set by
     - Conditions
   * - ``func``
     - default
     - ``clk`` at 133 MHz, SCLK and TCK asynchronous
   * - ``shift``
     - TAP instruction SCAN, ``host_cs_n`` high
     - ``clk`` at 25 MHz, scan enable 1, core resets held inactive, host and
       PSRAM pins held as inputs, PSRAM deselected with CK low
   * - ``capture``
     - TAP instruction SCAN, ``host_cs_n`` low
     - ``clk`` at 25 MHz, scan enable 0, core resets held inactive, host and
       PSRAM pins held as inputs, PSRAM deselected with CK low
   * - ``mbist``
     - TAP instruction MBIST and a start through the MBIST register
     - ``clk`` at 133 MHz, the unit clock gates and the macro clocks open
       while the run lasts, the register-group gates on their enables, pins
       on the functional logic

Each mode has its own constraint file.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in the ``clk`` domain. The SPI side has no release synchronizer,
because SCLK runs only during a transfer. The TAP is reset only by
``jtag_trst_n`` (or by five TCK cycles with TMS high), because IEEE 1149.1
keeps test logic independent of the system reset. The table gives what each
reset does when it is asserted alone.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Resets
     - Leaves alone
   * - ``rst_n``
     - All ``clk`` flops, released two ``clk`` edges after ``rst_n`` rises.
       The display-list FIFO is emptied, registers return to their reset
       values, both caches are invalidated, a PSRAM burst in progress is cut
       off (CE_N high, CK low, DQ released), the panel is disabled and an MBIST
       run stops. On the SPI side, the shifter, the held word, and the request
       and reply flags. A transfer in progress is lost. On the TAP side, the
       MBIST start toggle, so a start whose Update-DR comes during ``rst_n``, or
       at the first rising TCK edge after it, is dropped.
     - The TAP, its instruction and its data registers. The PSRAM contents,
       apart from the words of a write burst that was cut off. In test mode
       the core flops are left alone, but a low ``rst_n`` clears the
       test-mode arming flag and so ends test mode (section `Scan`_).
   * - ``jtag_trst_n``
     - The TAP controller (Test-Logic-Reset), the instruction register (to
       IDCODE) and the data registers. TDO stops driving. Test mode ends.
     - All ``clk`` and SCLK flops. An MBIST run continues and its status can
       be read later. After leaving test mode the core holds whatever the
       last scan left, the host and PSRAM pins included, and ``rst_n`` must be
       pulsed before functional use.
   * - ``host_cs_n`` high
     - The SPI shifter, edge and nibble counters and mode, for as long as
       CS_N is high, once the ``clk`` side has seen CS_N high through its
       synchronizer (one to three ``clk`` cycles after the rise). The last
       edge of a transfer therefore always loads its word, READ address or
       CLEAR from stable flops, and the clear is released at once when CS_N
       falls. Until the clear, every SCLK flop takes an edge only while CS_N
       is low at that edge, a synchronous term that the host port's input
       budget times, so SCLK edges for another device on the board complete
       no cut word. A partial command or word is dropped and the next
       transfer starts aligned. ``host_io`` stops being driven at once. The ``clk``
       side answers a read still pending without data.
     - A complete word that the ``clk`` side has not taken yet (it is still
       pushed into the FIFO), and everything on the ``clk`` side. In test mode
       ``host_cs_n`` is the scan enable and resets nothing.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low the SPI side is held in reset. After the ``clk`` side leaves
reset it drops host words until it has seen CS_N high. A transfer that began
before then is dropped whole rather than taken misaligned. A READ while
``rst_n`` is low is not answered, and ``host_io`` keeps the board's level,
which the board's pull-downs make zero. After ``rst_n`` rises, STATUS reads
answer not-ready (zero) until the ``clk`` side has left reset. While ``jtag_trst_n`` is
low the TAP stays in Test-Logic-Reset.

In test mode the core resets are held inactive by a mux after the reset
synchronizer, and the SPI side's resets likewise, to let scan control all
flops.

Floorplan
=========

Die and pad ring
----------------

The die is 2,440 um square with 20 pad slots on each side at a 90 um pitch (an
80 um pad and 10 um of filler), fixed since the RTL freeze. Each side adds 180 um for the pad cells and
140 um for bond pads and the seal ring. The 180 um corner cells close the ring.
The sizes are derived in section `Die, core and utilization`_.

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10 52 24 14

   * - Side
     - Signal pads
     - Supply pads
     - Slots used
   * - north
     - ``clk``, ``rst_n``, ``host_sclk``, ``host_cs_n``, ``host_io[3:0]``,
       ``host_irq``, ``psram_ck``, ``psram_ce_n`` (11)
     - 2 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 16 of 20
   * - east
     - ``psram_dq[15:0]``, ``psram_dqs[1:0]`` (18)
     - 1 VDD, 1 VSS
     - 20 of 20
   * - south
     - ``panel_data[15:0]`` (16)
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 20 of 20
   * - west
     - ``panel_pclk``, ``panel_hsync``, ``panel_vsync``, ``panel_de``,
       ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
       ``jtag_trst_n`` (9)
     - 1 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
     - 14 of 20

That is 54 signal pads, ten core supply pads and six I/O supply pads. The slot
of each pad is listed in the interface specification, section Pads. The east
side is full, and its drivers take I/O supply through the ring from the north
and south I/O pairs, which sit at those sides' east ends. The south side's core
VDD and VSS pads sit in front of the keep-out, where the TopMetal mesh crosses
it. The west side's supply pads are spread along its northern part, and its
empty slots face the keep-out. From revision 1.1 on, the east side's drivers
are held off in test mode, so they switch only in functional operation and
MBIST. Revision 1.2 exchanges the east core ground pad and the north I/O
ground pad (slots E11 and N20), because the east side's switching otherwise
bounces the I/O ground beyond its budget (section `I/O power integrity`_).

Core
----

The core is 1,696.32 x 1,697.22 um with its lower left corner at
(372.00, 370.44), centred in the die, and fixed since the RTL freeze. A 300 um square
keep-out at the core's south-west corner is held for a process monitor that is
placed later. It holds no rows, no cells and no Metal1 to Metal5 of any net.
Only TopMetal1 and TopMetal2 straps cross it.

Placement follows the data flow:

* The host logic lies under the display-list FIFO at the north-west edge,
  near the host pads, and the raster logic between the host and the texture
  unit.
* The two framebuffer ways lie in the north-east quarter, set back from the
  north and east edges, with their pins facing a channel that holds the blend
  and cache control logic.
* The memory port runs along the east edge beside the PSRAM pads. A column at
  least 80 um wide, free of macros, runs along the east edge and round the
  north-east corner for the PSRAM output and capture flops, with ``psram_ck``
  and ``psram_ce_n`` at the north side's east end.
* The four texture banks lie in the centre as two rows facing one channel that
  holds the crossbar and filter, with the CLUT at their east end towards the
  memory port.
* The line FIFO and panel timing lie on the south edge east of the keep-out.
* The TAP and MBIST sequencer lie on the west edge north of the keep-out.

Macros keep a halo of at least 40 um. Macro pins face the logic they serve,
which sets each orientation: pins south for the display-list FIFO and the
upper row of banks and the upper framebuffer way, pins north for the line
FIFO, the lower row of banks and the lower framebuffer way.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed by short straps from the ten core
supply pads. A mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) stripes
covers the core, Metal1 followpins run along the rows, and Metal5 straps over
each macro reach its Metal4 supply pins. Signals use Metal1 to Metal5 only.
The stripe pitch is set so that the IR-drop limit holds, as derived in section
`IR-drop budget`_.

Clock trees and routing
=======================

Clock trees
-----------

The trees are built on the stitched placement with a fanout of at most 8.
The pad-flop strips of placement, the regions that keep each pad flop in front
of its pad, are removed first. Tree, repair and hold buffers belong to no
region, and legalizing beside the strips had left eight flops outside their
region.

The pad flops of ``psram_ck``, ``psram_ce_n`` and the DQ and DQS data and
enable bits (38 flops) share one branch, so that CK and the data it strobes
leave the tree together. Their clock arrivals lie within 2.409 to 2.587 ns at
the slow corner (run 13).

The unit clock gates sit only about 0.8 ns above their flops. SRAM clock pins
hung below them would lead the flops by only 0.03 to 0.28 ns, short of the
lead that the macros' data hold needs (section `Memories`_). After the tree is
built, the macro clock pins of each unit are therefore moved to a copy of that
unit's clock gate. The copy has the same enables, is clocked from the top of
the tree and takes the gate's instance name with ``u_macro_cell`` in place of
``u_cell`` (for example ``u_core.u_blend.u_clock_gate.u_macro_cell``).
Repeaters carry its output to a buffer beside each macro, and delay cells
ahead of them trim the lead to 0.6 ns, within 0.1 ns. The step only adds
delay cells, so it can shorten a lead but not lengthen one. The lead is
measured against the flops clocked directly by the unit gate, not those behind
its register-group gates. Run 11 measured these leads at the slow corner.

.. list-table:: Macro clock lead at the slow corner (run 13)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Clock gate
     - Flops
     - Flop arrival (ns)
     - Macro arrival (ns)
     - Lead (ns)
   * - ``u_core.u_blend.u_clock_gate``
     - 802
     - 2.511
     - 1.935
     - 0.576
   * - ``u_core.u_host.u_clock_gate``
     - 177
     - 2.469
     - 1.834
     - 0.635
   * - ``u_core.u_memport.u_clock_gate``
     - 262
     - 2.520
     - 1.942
     - 0.578
   * - ``u_core.u_texture.u_clock_gate``
     - 882
     - 2.523
     - 1.892
     - 0.631

The constraints are then read again with ``clock_tree_built`` set, so that
budgets given at the mean clock arrival follow the built tree. Setup and hold
are repaired at both corners in the functional mode, with a hold margin of
0.1 ns, and hold is repaired again in the shift mode.

Routing
-------

Signals are routed on Metal2 to Metal5, and Metal1 carries cell pins only.
Global routing reduces the capacity of Metal2 by 0.65, of Metal3 by 0.5 and of
Metal4 and Metal5 by 0.15. Antennas are repaired with diodes before detailed
routing. Hold is then repaired again on the extracted wires, because the pad
and bond-pad shapes load each port net and delay the clocks from their pads,
and the nets of new or moved cells are routed again. Filler cells close the
rows without decap cells, which break rule M1.b beside wires. In run 03 global
routing left no overflow, and the router and antenna checks reported no
violation.

ECO stage
---------

The routed design passes through an ECO stage before the GDS is streamed. On
the extracted wires of both corners, slew and capacitance, setup and then hold
are repaired, hold in the functional and shift modes with a 0.05 ns margin.
On the extracted wires the flow's hold slack lies within 1 ps of sign-off's
(run 11), so half the route stage's 0.1 ns margin is kept in hand. Cells that
the repairs leave as they are stay in place, and only the nets whose pins
changed or moved are routed again. The stage stops if the router or the
antenna check reports a violation. When the repairs change no cell and no
connection, the routed database is passed on unchanged and nothing is routed
again. Every mode is timed at both corners before and after the stage. The
GDS, the sign-off DEF and the netlist of the scan and MBIST simulations are
taken from its result.

On the frozen design the stage changes two cells (runs 12 and 13). The delay cell
that the route stage's hold repair puts on the ``host_cs_n`` net to the SPI
resets drives 227 um of wire, which only the final extraction shows, and the
design repair gives that net a stronger edge with one buffer and one resized
cell. Five nets are routed again.

Test
====

Scan
----

The scan flops are ordered by placement into eight chains and stitched on the
placed database. At four limiters the 8,191 scan flops give chains of 1,023 or
1,025 flops (run 13). Twelve lockup latches (sg13g2_dllrq_1) sit where
chains 0 to 4 pass between the ``clk`` tree and the muxed ``host_sclk`` or
``jtag_tck`` tree, two on each of those chains and four on chain 3. Chains start and end near the south pads. Each
synchronizer's first stage is placed directly before its second stage in its
chain, so no chain ends on a first stage. The TAP
instruction SCAN sets test mode, provided an Update-IR has happened since the
last ``rst_n`` (an instruction register that powers up holding SCAN is
ignored). The flag that records this, ``scan_loaded``, is set at Update-IR on
the falling TCK edge and cleared through its own reset synchronizer,
``u_test.u_tap_reset_sync`` (``g2d_reset_sync`` clocked by the inverted TCK).
``rst_n`` clears the flag at once but releases it only on falling TCK edges,
never asynchronously to TCK. Test mode leaves the test unit through one kept buffer,
``u_core.u_test.u_test_mode_buf`` (wrapper ``g2d_scan_buf``), and the
constraints of each mode set it once at that buffer's output pin. In test mode
``panel_data[7:0]`` are the eight
scan inputs, ``panel_data[15:8]`` the eight scan outputs (through the muxes
``u_test.g_scan_out[i].u_scan_out_mux``) and ``host_cs_n`` the scan enable
(through ``u_test.u_scan_en_buf``, which drives a buffer tree with a fanout of
at most 8). Shift hold at
the fast corner through the test clock muxes is repaired with delay cells.

From revision 1.1 on, test mode also holds the host and PSRAM pins.
``g2d_core`` gates the outputs of the host unit and the PSRAM sequencer ahead
of the pads. The output enables of ``host_io[3:0]``, ``psram_dq[15:0]`` and
``psram_dqs[1:0]`` and the output ``psram_ck`` are ANDed with the inverse of
test mode, and ``psram_ce_n`` is ORed with test mode. In shift and capture
these 22 pins are therefore inputs, which the tester may drive in capture, and
a PSRAM on the board stays deselected with CK low. The capture constraints
bound the paths from these pins by one 40 ns test clock period and rely for
hold on the tester's rule (integration notes, section Shift and capture). In
release 1.0 the enables came from scan flops, so the chip could drive these
pins in both scan modes, and CK and CE_N followed the scan data.

Leaving test mode hands the pins back to the functional logic, which holds
whatever the last scan load left until ``rst_n`` is pulsed. A test program
therefore ends with a park load that puts the reset values into
``psram_ck_q`` (0), ``psram_ce_n_q`` (1), ``psram_dq_oe_q``,
``psram_dqs_oe_q`` and ``u_host.u_spi.io_oe`` (0). It then releases the pins
and leaves test mode with an ``rst_n`` pulse (integration notes, section Test
mode). Without the park load, the exit through ``rst_n`` can put a pulse of a
few gate delays on these pins between the fall of test mode and the core
reset. Its width has not been measured.

The SCAN decode (instruction equal to SCAN and ``scan_loaded``) is not
registered, which is a known weakness. An Update-IR that changes the
instruction between two codes around 0b0100, such as 0b0110 to 0b0101, can
pulse test mode for a few gate delays. The pulse reaches the core reset mux
and the test clock muxes, as it did in release 1.0, and from revision 1.1 on
also ``psram_ce_n``, ``psram_ck`` and the output enables. A change between
codes with bit 0 set (IDCODE, MBIST and 0b1111) cannot pass through 0b0100.
The same race arises when an Update-IR replaces a SCAN left in the register
after an exit through ``rst_n``, because it sets ``scan_loaded`` on the same
TCK edge, and the test program resets the TAP first to avoid it. The weakness
is not fixed in revisions 1.0 to 1.2.

Revision 1.3 registers the decode. ``scan_loaded`` loads ``ir_shift`` equal to
SCAN at Update-IR, on the falling TCK edge on which the instruction register
loads, and loads 0 in Test-Logic-Reset. Its reset is the AND of
``jtag_trst_n`` and the output of ``u_tap_reset_sync``, so either clears it at
once. It is set exactly while the instruction is SCAN and an Update-IR has
followed the last low ``rst_n`` (assertion ``scan_loaded_follows_instruction``),
and test mode is its output through ``u_test_mode_buf``. Every user of test
mode, the core reset bypass, the test clock muxes, the pad holds and the
upper lane's clock mux, therefore sees one edge per entry or exit. ``make
r13-decode`` checks on the final netlist that the input of ``u_test_mode_buf``
and the select of each clock mux come from that one flop through buffers and
inverters only, and fails on revision 1.2's netlist. The flop stays off the
scan chains like the rest of the TAP, and adds no sink to the ``jtag_tck``
tree, since it replaces the arming flag.

TAP
---

The TAP has a 4-bit instruction register with IDCODE, BYPASS, SCAN and MBIST.
Unused codes select BYPASS. There is no boundary-scan register. The part is
therefore not an IEEE 1149.1 board-test device, as the integration notes
state. The instructions and data registers are specified in the interface
specification, section TAP. The IDCODE of revision 1.2 is 0x8D2D0001
(version 0x8, part number 0xD2D0, manufacturer 0x000), and the host's CHIP_ID
register holds the same value. Revision 1.1 used 0x7D2D0001 (version 0x7) and
release 1.0 0x6D2D0001 (version 0x6).

MBIST
-----

The sequencer runs March C- with a solid and a checkerboard background on
each port of all nine macros in parallel, through their BIST ports at
133 MHz. It sends a compact command (operation, address, background) that
each collar registers, expands into the macro's BIST pins and checks locally,
so only a few wires run to each macro. Functional accesses are dropped while
BIST_EN is on, so the units must be idle during MBIST.

The TAP starts a run by flipping the toggle ``start_toggle`` at Update-DR. The
``clk`` side takes it through a two-flop synchronizer and starts a run when it
differs from the last value taken, so the start needs no TCK edge afterwards.
While a run is in progress a new value starts nothing but is taken, so that
the run reports under it. After a core reset the reference follows the
synchronized toggle for three cycles before it acts, and ``rst_n`` also clears
the toggle through the TAP side's reset synchronizer, so both sides restart
at zero. The toggle leaves that reset on the second falling TCK edge after
``rst_n`` rises, so a start whose Update-DR comes while ``rst_n`` is low, or at
the first rising TCK edge after it rises, is dropped. ``jtag_trst_n`` leaves
the toggle alone, so a TAP reset never looks like a start. One ``clk`` cycle
after done rises, ``result_tag`` takes the toggle value of the run. The status
crosses to TCK through a three-bit synchronizer (done, running and
``result_tag``), and Capture-DR shows done, pass and the fail bits only while
the synchronized done is 1 and the synchronized tag equals ``start_toggle``. A
new start flips ``start_toggle`` at once, so the result of the run before is
masked before the ``clk`` side clears its fail bits.

MBIST runs with test mode low, and the PSRAM and host pins follow the
functional logic throughout. Revision 1.1 keeps this on purpose. MBIST may be
started during operation (interface specification, section Requests that
meet), when a PSRAM burst or a host transfer can be in progress, and holding
CE_N high or the output enables off there would cut a burst midway and break
the PSRAM protocol. After a scan session the MBIST procedure therefore starts
with an ``rst_n`` pulse, which leaves the PSRAM sequencer idle (CE_N high, CK
low, DQ released) and the host interface idle (integration notes, section
MBIST).

I/O power integrity
===================

The signal pads draw their output current from one I/O ring, the ``iovdd`` and
``iovss`` rails that every pad, filler and corner cell carries round the die
(integration notes, section Pads and I/O supplies). The I/O supply pads feed
the ring from the board through their bond wires and package leads, so a group
of drivers that switches on one edge bounces the ring by the inductance of
those wires. The bounce reaches the board as noise on quiet pins and shifts the
switching threshold of the input pads. ``make sso`` simulates it in the circuit
simulator for each switching group and checks the budgets below. It also
computes the average I/O supply current of the bench's workload.

Circuit model
-------------

Each group is one transient simulation of the whole ring, built by
``scripts/sso.py`` from the final DEF of a level and the kit's views, with the
settings in ``sso/ring.toml``:

* The kit's SPICE netlists of the I/O cells and its device models, included by
  path when the simulation runs, at the corner that draws the most current.
* The four rails of the ring as resistors between neighbouring pads. Each
  cell's resistance comes from the strips of the rail that cross it in the
  kit's LEF and the sheet resistance of their layers in the technology LEF,
  with all layers of a rail in parallel. A corner cell counts as an L of the
  filler's cross-section at the rail's depth.
* Every supply pad cell at its slot, with its clamps, and a bond wire and lead
  to an ideal board supply. Board decoupling at the leads is assumed.
* The core behind the core supply pads, joined to them by 0.05 ohm straps: its
  capacitance between VDD and VSS, taken as 440 pF, which is the total net
  capacitance of the routed core (443 pF in the typical parasitics of
  run 15), and its average current of 70 mA. The core's switching current is
  not modelled.
* The kit's antenna diodes, which every pad cell carries, with their storage
  time set to 0 in the transient runs. The kit fits the diode for reverse bias
  only, and its storage time of 0.7 us gave a forward-biased junction a
  diffusion capacitance of several pF, on which the simulator stopped
  converging (two points of run 18's study). Without it the quiet pins rise by
  3 to 11 mV, so the change errs on the safe side (run 19).
* The group's drivers, each with its bond wire and lead and the 10 pF board
  load. The drivers' core-side inputs rise at 2 ns and fall at 17 ns, with
  output enables on, so both directions are simulated, and the run ends at
  23 ns (27 ns for the east group and 30 ns for the north group, whose
  windows below need it). The first 2 ns are a pre-roll in which the ring
  must come to rest. From revision 1.2 on, the east group's lower byte lane
  switches a delay after its upper lane (section `Groups`_).
* Every input pad of the ring at its slot, held low by a 33 ohm board driver
  through its own bond wire. A held-high input sits about 3 V above the pad's
  threshold, which no bounce approaches.
* Mutual inductance between every two wires of a side, signal and supply.

The substrate node of the pads' resistors is tied to the board ground through
1 Mohm. On-die capacitance between the I/O rails other than the pad cells' own
devices is not modelled, which adds to the bounce. The ring's inductance is
left out, as it is small against the wires'.

The corner is the fast one (fast n and p, VDD 1.32 V, IOVDD 3.6 V, -40 C),
which has the fastest edges and the largest driver currents. The slow corner
is not simulated. The kit's own notes report that its I/O cells do not
simulate at elevated temperature, and at 25 C one driver had not finished in
ten minutes. The simulator runs with a minimum conductance of 1e-7 S on every
junction, because with 1e-8 S or less the run stopped at a quiet instant near
the gate diode of the N clamp. On one driver the bounce was the same with 1e-8
and 1e-7 S to within 0.3%.

The simulator's own search for the operating point, through gmin and source
stepping, took up to half an hour on the supply pads' clamps, and on the east
group of revision 1.2 it had not reached the transient after 27 minutes
(run 16). Each group therefore first solves its operating point in a run of
its own with the simulator's KLU solver, from the rails at their supplies and
every pin at its level, which takes about a minute. The node voltages of that
run are only the starting guess (``.nodeset``) of the transient run, which
solves its own operating point with the default solver to its own
tolerances; KLU is not used for the transient, where it stopped at the first
time step. The figures of the north and south-west groups of revision 1.2
came out as in run 16 to the last digit printed, and those of revision 1.1's
east group within 6 mV (run 17). A group whose first run fails starts its
transient without the guess, and the check says so.

Package assumption
------------------

The requirements give no package. The analysis assumes an 80-lead QFN with a
10 mm body and 0.4 mm lead pitch, whose 20 leads on a side are bonded in slot
order, with 25 um gold wire. Chip integration must confirm it, or give the real
package's figures. The wires run from the bond pads to the lead tips, assumed
4.3 mm from the package centre, and their length includes 15% for the loop.
Their self inductance is that of a straight round wire, 0.2 l (ln(2l/r) - 0.75)
nH for l in mm, and the mutual inductance of two neighbours is
0.2 l (ln(2l/d) - 1 + d/l) nH, with d the mean of the die and lead pitch. Each
lead and its board via add 0.6 nH and 0.02 ohm.

.. list-table:: Bond wires of the supply pads (run 16)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Shortest
     - Longest
   * - wire length (mm)
     - 3.67
     - 4.99
   * - wire and lead inductance (nH)
     - 4.73
     - 6.52
   * - wire and lead resistance (ohm)
     - 0.202
     - 0.268
   * - coupling factor of neighbours
     - 0.14 (five slots apart)
     - 0.42 (neighbours)

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1
   :widths: 28 18 54

   * - Figure
     - Budget
     - Derivation
   * - quiet pin held low, at the board
     - 0.6 V or less
     - 3.3 V LVCMOS input low level of 0.8 V at the receiver, with 0.2 V left
       for the board
   * - quiet pin held high, at the board
     - 2.2 V or more
     - 3.3 V LVCMOS input high level of 2.0 V, with 0.2 V left for the board
   * - core-side output of every input pad held low
     - stays below half its local core supply
     - an input that crosses it flips
   * - ring at rest before the first edge
     - within 20 mV of its supplies
     - else the simulation did not start from a settled state
   * - spread of the threshold shift of ``clk``, ``host_sclk`` and
       ``jtag_tck``, as time
     - 50 ps or less
     - the share of the 0.2 ns setup uncertainty given to the pad ring
       (section `Clocks`_), at the 0.31 ns (20 to 80%) board edge of the
       constraints over the 3.0 V swing of the lowest I/O supply, 5.8 V/ns
   * - current in the ring's I/O rail
     - the metal's direct current limit
     - the technology LEF's limits per um of width, summed over the rail's
       strips

The kit's input pad switches at 0.61 V at the fast corner, below the 0.8 V
input low level of 3.3 V LVCMOS, because its first inverter runs from the core
supply. The input threshold therefore follows the ring's VDD and VSS rails,
not its I/O rails. The shift is the pad's threshold seen from the board, from
its sensitivity to each of its four rails (a direct current sweep of the input
pad in the same run) times the simulated rail bounce at its slot, less the
pad's own bounce and crosstalk. Its spread from highest to lowest is converted
to time at the board edge, because two edges of a clock can meet the shift at
its two extremes, and the period between them changes by the whole spread.

Groups
------

.. list-table:: Switching groups
   :header-rows: 1
   :widths: 16 50 34

   * - Group
     - Drivers
     - Quiet pins
   * - east
     - ``psram_dq[15:0]``, ``psram_dqs[1:0]``, as in a write burst; from
       revision 1.2 on, the lower lane (``psram_dq[7:0]``, ``psram_dqs[0]``)
       2.65 to 4.41 ns after the upper lane, in five runs
     - ``psram_dq[7]`` and ``psram_ck`` held low, ``psram_dq[8]`` held high
   * - north
     - ``psram_ck``, ``psram_ce_n``, ``host_io[3:0]``; for ``host_sclk``
       also a second run with ``host_io[3:0]`` held low
     - none (``host_io[3:0]`` in the second run)
   * - south_west
     - ``panel_data[15:0]``, ``panel_hsync``, ``panel_vsync``,
       ``panel_de``
     - ``panel_pclk`` held high
   * - psram_panel (revision 1.3)
     - the panel's data and timing outputs with ``psram_ck``; one ``clk``
       later the lower lane with ``psram_ce_n`` and ``panel_pclk``; the
       upper lane 2.65 to 4.41 ns before the lower, in ten runs
     - ``psram_dq[7]`` held low, ``psram_dq[8]`` held high

Every group is checked against every budget. The data quiet pins sit at the
middle of the east side, between the strobes, where the ring is farthest from
the I/O supply pads of release 1.0. The forwarded clocks are quiet while their
data change: the PSRAM data change one ``clk`` before a CK edge and the panel
outputs one ``clk`` after a rising PCLK edge, so a glitch on either clock would
be a false edge at the memory or the panel.

The lower PSRAM lane of revision 1.2 changes on the rising ``clk`` edge after
the falling edge that changes the upper lane (section `Memory port`_). At the
fast corner on the sign-off parasitics of revision 1.2 its pins change 3.03
to 4.03 ns after the upper lane's (``make pad-timing-r12``, setup and hold
arrivals, run 17), and a duty cycle of 45 to 55% moves that by 0.376 ns
either way. The check runs the east group at 2.65, 3.09, 3.53, 3.97 and
4.41 ns, each as a group of its own with every budget; delays between these
points are not simulated.

Revision 1.3 starts PSRAM bursts at one phase of the panel's pixel clock
(section `Memory port`_), so PSRAM writes and scanout meet at that phase only,
and the group psram_panel simulates it as part of the check. Its window starts
at the rising edge that changes the panel's outputs and ``psram_ck``. The
lower lane, ``psram_ce_n`` and ``panel_pclk`` follow on the next rising edge,
7.08 or 7.77 ns later at the pads' core-side inputs (the spread of the
panel's and the lower lane's launch paths at the fast corner, from the flow's
parasitics of revision 1.2, whose pads and pad flops revision 1.3 keeps), and
the upper lane comes 2.65 to 4.41 ns before the lower lane as in the east
group, so the upper lane reaches its core-side inputs 2.7 to 5.1 ns after the
panel's. The panel's 4 mA pads take 3.9 to 4.5 ns to their pins and the
PSRAM's 16 mA pads 0.8 to 2.1 ns, so at the pins the upper lane and the panel
can switch together, and the group simulates every combination of the two
delay lists (ten runs).

``host_sclk`` is judged at the only edge of it that the design uses, the
rising edge, which also launches ``host_io[3:0]``. Those drivers switch only
after that edge has passed the input pad, since their flops are clocked
through it, and their pins change at most 10 ns after it: the host output
budget of the functional constraints (20 ns period, 10 ns output delay),
which sign-off's slack check holds. The next rising edge therefore comes at
least 10 ns after their core-side inputs switch. The edge meets the other
drivers of the group at any phase, since ``psram_ck`` and ``psram_ce_n``
run on ``clk``, which is asynchronous to ``host_sclk``, and it meets only the
tail of the ``host_io`` drivers' own noise. Its threshold shift is therefore
the peak-to-peak shift of a second run with ``host_io[3:0]`` driven and held
low, plus the peak-to-peak shift of the full run from 10 ns after each edge
of the stimulus to the next edge or the end (from 12 to 17 ns and from 27 to
30 ns). The two add, as a bound. The full run's shift over its whole length
is printed as well. ``clk`` and ``jtag_tck`` keep the shift of the full run,
because every driver of the group can switch at their edges.

Results
-------

.. list-table:: Simultaneous switching at the assumed package (run 17)
   :header-rows: 1
   :widths: 14 38 16 16 16

   * - Group
     - Figure
     - Releases 1.0 and 1.1
     - Revision 1.2
     - Budget
   * - east
     - quiet ``psram_dq[7]``, low
     - 1.180 V
     - 0.364 to 0.532 V
     - 0.6 V
   * - east
     - quiet ``psram_ck``, low
     - 0.960 V
     - 0.364 to 0.367 V
     - 0.6 V
   * - east
     - quiet ``psram_dq[8]``, high
     - 2.466 V
     - 3.106 V
     - 2.2 V
   * - east
     - threshold shift of the clocks
     - 34.6 to 35.3 ps
     - 14.9 to 21.4 ps
     - 50 ps
   * - north
     - threshold shift, ``clk``, ``jtag_tck``
     - 35.2, 27.9 ps
     - 39.3, 27.0 ps
     - 50 ps
   * - north
     - threshold shift, ``host_sclk``, at its own edge (whole run)
     - 20.1 ps (64.1 ps)
     - 24.5 ps (67.7 ps)
     - 50 ps
   * - north
     - quiet ``host_io[3:0]``, low, in the second run
     - 0.152 to 0.157 V
     - 0.111 to 0.113 V
     - 0.6 V
   * - south_west
     - quiet ``panel_pclk``, high
     - 3.016 V
     - 3.507 V
     - 2.2 V
   * - south_west
     - threshold shift of the clocks
     - 56.2 to 71.8 ps
     - 36.6 to 43.6 ps
     - 50 ps
   * - every group
     - inputs held low, margin to half the local core supply
     - 0.62 V or more
     - 0.58 V or more
     - above 0
   * - every group
     - ring at rest before the first edge
     - 4 mV or less
     - 3 mV
     - 20 mV

The revision 1.2 column holds the worst of the east group's five runs, with
the lower lane 2.65 to 4.41 ns after the upper; the quiet ``psram_dq[7]``
rises from 0.364 V at 2.65 ns to 0.532 V at 3.97 ns and is 0.518 V at
4.41 ns. Releases 1.0 and 1.1 have one run of the east group, every driver on
one edge.

The east group's quiet pins follow the I/O ground of the east side, which in
releases 1.0 and 1.1 reaches the board only through the I/O ground pads at the
ends of its segment, behind the longest wires of the package (6.2 to 6.5 nH in
the corner slots). The clocks' threshold shift is mostly the bounce of the
ring's core rails, which the kit's supply pads couple to the I/O rails, and
the crosstalk of neighbouring wires. ``host_sclk`` sits two to five slots from
the four ``host_io`` drivers, which give most of its shift over the whole
north run, but they switch only after the edge of ``host_sclk`` that the
design uses (section `Groups`_).

The fixes were taken in the order that the requirements give. Drive strength
came first: with the PSRAM pads at 16 mA and the panel pads at 4 mA on the pad
ring of revision 1.1, the south-west group's clock shift fell from 66 to 32 ps
in the first model, but a quiet PSRAM pin still reached 0.667 V, and the final
model couples more wires (run record Run 16). Lower PSRAM drive is not
possible, because 4 mA pads add about 4 ns at 10 pF against 0.1 to 0.5 ns of
PSRAM port slack, and ``host_io`` keeps 16 mA for the same reason (2.4 ns of
slack against about 4.4 ns more). The supply pads came second: the north I/O
ground pad moves to east slot 11, beside the middle of the PSRAM drivers and
on a short wire (4.73 nH), and the east core ground pad takes its north slot.
Every side keeps a core supply pad, and the counts stay at five VDD, five VSS,
three IOVDD and three IOVSS. With both fixes the east group still left the
quiet ``psram_dq[7]`` at 0.825 V (run 17, on the layout of run 16), about half
of it the east I/O ground's own bounce and half the coupling of the
neighbouring wires. The requirements' pad plan allows no further I/O supply
pad on the east side, whose 20 slots the PSRAM pads and its two supply pads
fill, so the third fix is the output timing: the upper byte lane leaves half a
``clk`` ahead of the lower (section `Memory port`_). It cannot leave later,
since the PSRAM outputs have 0.3 to 0.8 ns of setup slack, nor a whole
``clk`` earlier, which would take 7.5 ns off their 4.5 ns of hold slack; half a
``clk`` leaves the upper lane +2.9 ns of setup and +0.77 ns of hold slack at
the slow corner, with the duty cycle's 0.376 ns counted (run 17). Splitting
by byte keeps each lane's mask bit with its data. Revision 1.2 carries all
three fixes and meets every budget of every group of the check.

The check simulates each group alone, but the panel's data and timing outputs
leave on the rising ``clk`` edge, as the lower PSRAM lane does, and a PSRAM
write can meet a panel change on that edge (design review, row P5). A study
outside the check, ``make sso-east-panel`` (``sso/east_panel.toml``), runs the
east group of revision 1.2 with the panel's 19 switching drivers in the lower
lane, at the same five lane delays (run 18). The clocks' threshold shifts stay
at 29.6 to 38.2 ps, but the quiet ``psram_dq[7]`` rises from 0.479 V at
2.65 ns and 0.562 V at 3.09 ns to 0.621 V at 3.53 ns and 0.641 V at 4.41 ns,
against 0.6 V, and the run at 3.97 ns gave no result within 5,400 s. Revision
1.2 therefore misses the quiet-pin budget in that case by up to 41 mV, a
listed miss. Drive strength is at its limit on both groups, and the east side
has no slot for another I/O supply pad. With the panel's outputs on the
falling edge, together with the upper lane, the same study
(``make sso-east-panel-falling``) met the budget at four delays, 0.469 to
0.510 V, and did not converge at 4.41 ns; that is a candidate for a later
revision, whose panel timing would then have to be signed off again.

Revision 1.3 meets every budget of the check with the group psram_panel in
it (run 19, ``make sso-r13``, on its final DEF). Its other groups are revision
1.2's, and with the storage-time change above their figures moved by up to
7 mV and 1.2 ps from run 17's.

.. list-table:: Revision 1.3, PSRAM writes with scanout (run 19)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result, ten runs
     - Budget
   * - quiet ``psram_dq[7]``, low
     - 0.333 to 0.512 V
     - 0.6 V
   * - quiet ``psram_dq[8]``, high
     - 3.149 V or more
     - 2.2 V
   * - threshold shift, ``clk``, ``host_sclk``, ``jtag_tck``
     - 28.3 to 30.5, 31.9 to 36.1, 35.6 to 38.6 ps
     - 50 ps
   * - inputs held low, margin to half the local core supply
     - 0.587 V or more
     - above 0
   * - ring at rest before the first edge
     - 3 mV
     - 20 mV
   * - east group, quiet ``psram_dq[7]`` (five runs)
     - 0.369 to 0.537 V
     - 0.6 V
   * - north, ``clk``, ``jtag_tck``, ``host_sclk`` at its edge
     - 40.5, 26.7, 24.8 ps
     - 50 ps
   * - south_west, threshold shifts
     - 36.1 to 43.7 ps
     - 50 ps

``host_sclk`` missed its budget in run 16 only because the check then took
the shift over the whole north run as jitter, while the ``host_io`` drivers
that cause most of it cannot switch at the edge that the design uses. Neither
drive strength nor the ground pad reached it (67.7 ps), and the windowed
figure is not a change of the design: the host outputs were launched on that
edge from release 1.0 on.

The average I/O supply current of the bench's workload run (282 us, blend and
scanout) is 6.47 mA in the pad ring of revision 1.2 (``make sso``), 2.05 to
2.31 mA on each IOVDD pad, and 7.08 mA in that of releases 1.0 and 1.1 (2.24
to 2.53 mA), whose 30 mA PSRAM drivers draw more charge on a falling edge.
Each switching driver draws 38 to 40 pC from the I/O supply on a rising edge
at the fast corner. The kit gives no current rating for its I/O supply pads.
The ring's rails carry the current with a drop under 1 mV, far inside their
metal's direct current limit of about 1 A.

The largest package inductance that still meets every budget is solved for
by scaling every wire and lead inductance of the package together. Bounce
grows with the inductance, so a group that meets its budgets at one scale
meets them at every lower one. The scale is bisected four times, from 1 to 2
times the assumed package when the chip passes at it (from 0.25 to 1 when it
does not), which brackets the limit to a sixteenth of that range. A trial
simulates only the groups that have not met at a higher scale, the one with
the smallest margin first, and ends as soon as one group misses, since the
trial is then decided; a trial without a result counts as a miss. Until run
21 every group was simulated at three scales a round, in two rounds, to the
same sixteenth; the bisection needs four trials instead of six, and a missed
trial mostly ends with its first simulations. Revision 1.2 meets
every budget up to 1.125 times the assumed package (7.33 nH on the longest
supply wire and lead, against 6.52 nH) and first misses at 1.188 times, where
the east group's quiet ``psram_dq[7]`` at a lane delay of 4.41 ns is the first
to go (run 17, ``make sso``, two rounds). At 1.25 times the east group missed
by 4% of its budget, and at 1.5 and 1.75 times the north group's ``clk``
shift missed first. A package with shorter wires, or a ``clk`` whose duty
cycle is held nearer 50%, leaves more margin.

Revision 1.3, with the group psram_panel among its 17 groups, has the same
limit (run 21, ``make sso`` on its final DEF in the whole sign-off run): every
budget met up to 1.125 times the assumed package (7.33 nH on the longest
supply wire and lead) and first missed at 1.188 times, where the east group's
quiet ``psram_dq[7]`` at a lane delay of 3.97 ns went first.

.. list-table:: Revision 1.3, package solve (run 21)
   :header-rows: 1
   :widths: 16 34 16 34

   * - Scale
     - Outcome, worst margin
     - Groups judged
     - Limiting group
   * - 1.000
     - met, +0.105 (the check)
     - 17
     - east, 3.97 ns
   * - 1.500
     - missed, -0.093
     - 1 (16 stopped)
     - south_west
   * - 1.250
     - missed, -0.052
     - 3 (14 stopped)
     - east, 4.41 ns
   * - 1.125
     - met, +0.024
     - 16 (south_west had met at 1.25)
     - east, 3.97 ns
   * - 1.188
     - missed, -0.012
     - 3 (13 stopped)
     - east, 3.97 ns

The psram_panel group decided no trial: its ten runs met at 1.125 times, and
the trials above were decided by the south-west and east groups. The solve
prints each trial's outcome only, so the margins of the groups that met in a
missed trial are not kept. The run 16
solve of the north group alone (met up to 0.766 times, with the whole north
run taken as ``host_sclk``'s jitter) is superseded.

Sizes and margins
=================

Figures marked as estimates rest on the plan's cell estimate or on Liberty
arithmetic. Measured figures name the run that gave them, and all of them are
figures of release 1.0. Placement run 01 was made at six limiters on the first
floorplan. Revision 1.1 changes the released layout only by its functional
ECO, whose cells, timing and checks are given in the run record Run 15.

Cell count
----------

The plan's estimate of about 32,000 placed cells was missed after three
changes made against the count, each from a measured cause. The planned size
is therefore corrected to the measured count of the frozen design, 45,400
placed cells, derived from its parts below. The project's placed-cell check
(``check_cells.py``) holds each placement to within 5% of it, so that growth
or loss shows. With the gates' test enables on scan enable and the texture
fill waiting for T1 (design review, D1 and D6), the design stands at 39,484
synthesized, 45,402 placed and 49,137 routed cells (run 11), and the ECO stage
adds one (49,138 in run 13, with the same placement).

.. list-table:: Planned size, corrected (run 11)
   :header-rows: 1
   :widths: 46 14 40

   * - Part
     - Cells
     - Source of the figure
   * - flops, texture unit
     - 2,935
     - tags and valid bits, pipeline stages, fill registers
   * - flops, blend unit
     - 2,425
     - tags, valid and dirty bits, pipeline stages
   * - flops, raster unit
     - 1,491
     - four limiters, shadow and active register copies
   * - flops, memory port
     - 689
     - PSRAM sequencer, arbiter, scanout and panel timing
   * - flops, host unit
     - 549
     - SPI slave, decoder, register file
   * - flops, test unit
     - 119
     - TAP, MBIST sequencer and collars
   * - register-group and unit clock gates
     - 263
     - one for each register group and unit (section Clocks)
   * - combinational logic from synthesis
     - 25,700
     - the synthesized netlist with provable synthesis for the
       equivalence proof (about 6% of it)
   * - buffers and inverters from synthesis
     - 3,216
     - the synthesized netlist
   * - tie cells
     - 735
     - one for each unused SRAM input and constant pin
   * - reset buffer tree
     - 1,555
     - reset net of 8,052 flops under the kit's fanout limit of 8, with
       wire-length and capacitance repair
   * - scan-enable buffer tree
     - 1,525
     - scan-enable net of 8,191 flops and 258 gates under the same limit
   * - other buffers of placement repair
     - 4,200
     - slew and capacitance repair on long nets, mostly from the SRAMs
   * - **placed**
     - **45,402**
     - ``place_summary.rpt``, planned as 45,400
   * - lockup latches
     - 12
     - scan stitching (section Scan chains)
   * - clock-tree buffers
     - 1,848
     - tree under the fanout limit, leaves of at most 8 sinks
   * - hold cells
     - 1,720
     - delay cells on inputs without minimum delay and on scan paths
   * - other cells after the tree and routing
     - 155
     - repair after the tree (183 buffers), tie cells (10), diodes (6),
       gate copies (4), other logic (4), less 52 synthesis buffers removed
   * - **routed**
     - **49,137**
     - the routed database

Every flop has a reset pin, and each scan flop has a twin in the kit, so the
flop count sets the size of both buffer trees. The flops exceed the plan's
5,600 because the texture and blend units keep their tags, valid and dirty bits
in flops, and every unit holds a shadow and an active copy of its
per-primitive registers.

.. list-table:: Attempts on the estimate
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Change
     - Synthesized
     - Placed
     - Routed
     - Run
   * - NUM_LIMITERS at its floor of 4
     - 49,803
     - 55,527
     - 58,431
     - 02, 05
   * - register groups behind their own clock gates
     - 38,981
     - 45,314
     - 49,839
     - 06
   * - hold repair with delay cells, no setup repair at placement
     - 38,981
     - 45,126
     - 48,669
     - 07, 08

Synthesis of a scratch copy of the RTL at each limiter count, without the
provable option and before the clock gates, gave these figures.

.. list-table:: Synthesis by limiter count
   :header-rows: 1
   :widths: 30 35 35

   * - NUM_LIMITERS
     - Cells
     - Flops
   * - 4 (chosen)
     - 46,615
     - 8,206
   * - 5
     - 47,034
     - 8,471
   * - 6
     - 48,345
     - 8,771
   * - 7
     - 49,223
     - 9,036
   * - 8
     - 50,237
     - 9,336

Each limiter adds about 900 cells, of which 265 to 300 are flops, so the
limiter count cannot close the gap. Clock-gating inference in synthesis finds
no enable to take, because registers kept by name for the equivalence proof
keep their multiplexers. The RTL therefore puts each register group that
loads on one condition behind a gate of its own (section Clocks). The 224
gates added to the 39 that the raster unit and its limiters had already (263
gate cells in all) removed 3,555 a22oi cells and 3,881 inverters ahead of the
flops, and the buffers that fanned their enables out, 10,822 synthesized cells
in all. The flow then added its hold cells as delay cells rather than strings
of buf_1, and no longer resized cells at placement for the PSRAM ports, which
only the clock tree closes. The first row's synthesized and placed counts are
those of the run 05 RTL through the same flow; run 02 gave 49,520 and 55,462
with the flow of its time.

The breakdown was counted on the placed and routed databases of run 11's
design, by master and by the instance names that each stage gives its cells.
The trees were counted by tracing each placement buffer back through buffers
and inverters to its root driver.

Die, core and utilization
-------------------------

The die, core and pad ring are fixed since the RTL freeze, from the netlist
with the register-group clock gates (run 08). The nine macros take
4 x 96,266.6 um2 (2P) + 5 x 49,488.5 um2 (1P) = 632,509 um2. The core was
sized from the standard-cell area after the scan swap, 816,774 um2, at 52%
utilization of the core less the 90,000 um2 keep-out:

   (632,509 + 816,774) / 0.52 + 90,000 = 2,877,083 um2,

a square of 1,696.2 um. Rounded up to whole sites and rows, the core is
1,696.32 x 1,697.22 um. After placement the cells took 864,776 um2, which is

   (632,509 + 864,776) / (1,696.32 x 1,697.22 - 90,000) = 53.7%

of the core less the keep-out, within the target of 50 to 56%. With the gates'
test enables on scan enable and the fill change (run 11) the cells take
822,163 um2 after the scan swap (52.2%) and 864,788 um2 after placement
(53.7%). Note that the
sign-off command counts the keep-out as core area. The floorplan stage now
takes the core as fixed and stops on a netlist that would fill it outside 50
to 56%.

Each side of the ring holds 20 slots, and the core needs 50 um on each side
between the pads and the core for the core ring and the pad connections. The
pitch is therefore (1,697.22 + 2 x 50) / 20 = 89.9 um, rounded up to a whole
90 um so that the I/O fillers close every gap. With 180 um pad cells and
140 um of bond pad and seal ring at each end, the die is
20 x 90 + 2 x (180 + 140) = 2,440 um square (5.95 mm2), with the core at
(372.00, 370.44). The plan's 2,340 um die and 1,600 um core were sized from the
cell estimate of 680,000 um2; before the clock gates the core was 1,743.8 x
1,746.4 um on a 2,500 um die.

Port budgets
------------

Board loads are 10 pF on each pin. At 10 pF and the slow corner the kit's pad
Liberty gives these delays (ns, rise and fall, with a 0.1 ns input slew):

.. list-table:: Pad delays at 10 pF
   :header-rows: 1
   :widths: 40 30 30

   * - Pad cell
     - Slow
     - Fast
   * - sg13g2_IOPadIn (pad to core)
     - 0.11, 0.65
     - 0.05, 0.28
   * - sg13g2_IOPadOut30mA
     - 4.11, 3.91
     - 1.83, 1.46
   * - sg13g2_IOPadInOut30mA
     - 4.19, 4.03
     - 1.86, 1.52
   * - sg13g2_IOPadOut16mA
     - 4.27, 4.05
     - 1.84, 1.50
   * - sg13g2_IOPadInOut16mA
     - 4.34, 4.18
     - 1.86, 1.56
   * - sg13g2_IOPadTriOut16mA (enable to pad in brackets)
     - 4.37, 4.22 (4.38)
     - 1.88, 1.57 (1.91)
   * - sg13g2_IOPadOut4mA
     - 8.63, 8.60
     - 3.76, 3.60

At 10 pF each output pad is beyond its Liberty capacitance limit (0.66 to
2.6 pF at the slow corner). Each pad's outside pin is therefore listed as a
macro pin in the sign-off configuration. The delay tables of the output-only
pads run to 15 pF (16 mA) and 30 pF (30 mA), but those of the bidirectional
and tristate pads end at 10 pF. The extracted metal of these pads adds up to
0.39 pF to the board load, which puts their pins past the end of the tables
(section `Sign-off status`_).

The margins below are estimates for the slow corner. They count 0.2 ns of
setup uncertainty, 5% OCV, a flop clock-to-Q of 0.45 ns and a clock insertion
of about 1 ns where it does not cancel.

.. list-table:: Port budgets at the slow corner (estimates)
   :header-rows: 1
   :widths: 20 18 46 16

   * - Interface
     - Budget
     - Arithmetic
     - Margin
   * - PSRAM out (``psram_dq*``, ``psram_dqs*``, ``psram_ce_n``)
     - 6.0 ns before each CK edge
     - Data leaves one ``clk`` (7.518 ns) before the CK edge from flops of the
       same kind, so 7.518 - 6.0 - 0.2 = 1.32 ns remain. OCV on two paths of
       about 5.6 ns takes 0.56 ns and the pad mismatch (InOut30mA rising
       against Out30mA falling) takes 0.28 ns.
     - 0.48 ns for tree and placement mismatch
   * - PSRAM in
     - valid 6.5 ns after each CK edge
     - Captured two ``clk`` edges (15.04 ns) after the edge that made CK.
       15.04 - 0.2 - (0.45 + 4.11 + 6.5 + 0.65 + 0.2 wire + 0.2 setup) - 0.27
       OCV.
     - 2.5 ns
   * - Host in (``host_io*``, ``host_cs_n``)
     - 9 ns after SCLK rise
     - 20 - 9 - 0.65 - 0.2 - 0.2.
     - 10 ns
   * - Host out (``host_io*``)
     - 10 ns before the next SCLK rise
     - 20 - 10 - 0.2 - (1.7 SCLK pad and tree + 0.45 + 0.3 + 4.34) - 0.34
       OCV.
     - 3.0 ns
   * - JTAG in (``jtag_tdi``, ``jtag_tms``)
     - 20 ns after TCK rise
     - 50 - 20 - 0.65 - 0.2 - 0.2.
     - 29 ns
   * - JTAG out (``jtag_tdo``), strobed at the next falling edge
     - 20 ns
     - 50 - 20 - 0.2 - (1.2 + 0.45 + 4.38) - 0.3.
     - 23.5 ns
   * - JTAG out, strobed at the next rising edge
     - 20 ns
     - 25 - 20 - 0.2 - 6.03 - 0.3. This is reported but not met at 20 MHz.
     - -1.5 ns
   * - Panel (``panel_*``)
     - 13 ns before each PCLK rise
     - Data changes one ``clk`` after the PCLK edge the panel samples on, so
       three ``clk`` periods (22.55 ns) lead the next one.
       22.55 - 13 - 0.2 - 0.22 mismatch - 0.56 OCV.
     - 8.6 ns
   * - Scan in (``panel_data[7:0]``, ``host_cs_n``)
     - 16 ns at 25 MHz
     - 40 - 16 - 0.65 - 0.2 - 0.2.
     - 23 ns
   * - Scan out (``panel_data[15:8]``)
     - 16 ns at 25 MHz
     - 40 - 16 - 0.2 - (1.5 + 0.45 + 0.3 mux + 4.27).
     - 17 ns

The PSRAM output flops load only in the cycle before a CK edge. Their hold is
therefore checked one ``clk`` back, a one-cycle hold multicycle that the
assertion ``output_load_phase`` proves. Checked on the same edge, the hold of
two like paths would fail by about 0.6 ns at the fast corner, and delay cells
to mend it would break setup at the slow corner. The PSRAM read capture is a
two-cycle path stated in the constraints. Its hold at the fast corner rests on
the CK path (0.15 + 1.46 + 0.05 ns) and leaves about 1.5 ns. Inputs with a 0 ns
minimum delay (``host_io``, ``host_cs_n``, ``jtag_tdi``, ``jtag_tms``, scan in)
need delay cells against the clock insertion at the fast corner, which their
setup margins easily pay for. ``host_irq`` is an asynchronous level and is not
timed. Its 4 mA pad gives edges of about 14 ns at 10 pF.

SRAM read path
--------------

With the macro clock 0.6 ns early, clock to DOUT at the slow corner is
5.25 x 1.05 - 0.6 = 4.91 ns against the capturing flop. A 2:1 mux (0.25 ns),
wire (0.1 ns) and setup (0.2 ns) bring the path to 5.46 ns, against
7.518 - 0.2 = 7.32 ns. That leaves about 1.9 ns (estimate).

PSRAM bandwidth and blend rate
------------------------------

One CK period is four ``clk`` periods (30.07 ns), and the device moves two
16-bit beats per CK. A burst of n words (n at most 16) takes one CK of command
and address, four CK of latency and n CK of data. CE_N then rises three
``clk`` after the last CK edge and stays high for one CK, so that bursts
follow each other every 4n + 26 ``clk``, n + 6.5 CK (section `Memory port`_).

.. list-table:: Burst cost
   :header-rows: 1
   :widths: 30 20 25 25

   * - Burst
     - ``clk``
     - Time
     - Bandwidth
   * - 16 words (64 bytes)
     - 90
     - 676.6 ns
     - 94.6 MB/s
   * - 8 words (one framebuffer line)
     - 58
     - 436.0 ns
     - 73.4 MB/s
   * - 4 words (one 8-bit texture line)
     - 42
     - 315.8 ns
     - 50.7 MB/s

The raw peak is 133 MB/s. CE_N stays low for 22 + 4n ``clk``, at most 86
(647 ns) in a 16-word burst, far below the device's 4 us.

Scanout reads each 800-pixel line (1,600 bytes) as 25 bursts of 16 words,
2,250 ``clk`` or 562.5 CK a line. The panel's pixel clock equals CK, and a
frame of H_total x V_total pixel clocks lasts as many CK. The table compares
the 60 Hz panel setting (H_FRONT = 168) with the reset values of the timing
registers.

.. list-table:: Scanout share of the PSRAM
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Timing
     - Frame (CK)
     - Refresh
     - Scanout share
     - Left for render
   * - 1056 x 525 (60 Hz setting)
     - 554,400
     - 59.97 Hz
     - 270,000 CK, 48.7%
     - 17.1 M CK/s
   * - 928 x 525 (reset values)
     - 487,200
     - 68.25 Hz
     - 270,000 CK, 55.4%
     - 14.8 M CK/s

Scanout thus takes 46.1 MB/s on average at 60 Hz (52.4 MB/s at the reset
timing) and 66.5 MB/s during active lines. In a full-screen RGB565 blend each
framebuffer line of 16 pixels is filled and later written back, 29 CK. A
texture drawn at 1:1 adds one line fill per 16 pixels, and a bilinear one adds
two. A full-width texel row spans 50 lines while the direct-mapped cache
holds four lines of each row, and each texel row is fetched once for each of
the two pixel rows that use it.

.. list-table:: Full-screen blend rate, upper bounds (estimates)
   :header-rows: 1
   :widths: 40 15 22 23

   * - Source
     - CK per 16 pixels
     - Mpixel/s at 60 Hz
     - Mpixel/s at reset timing
   * - constant color
     - 29
     - 9.41
     - 8.18
   * - A8, I8 or AI44, point-sampled
     - 39.5
     - 6.91
     - 6.00
   * - RGB565, point-sampled
     - 43.5
     - 6.27
     - 5.45
   * - ARGB8888, point-sampled
     - 51.5
     - 5.30
     - 4.61
   * - RGB565, bilinear
     - 58
     - 4.71
     - 4.09

An 800x480 screen is 384,000 pixels. An RGB565 texture blend repaints it
about 16 times a second at 60 Hz (14 at the reset timing). The bounds leave
out arbitration gaps and the write-back to fill turnaround.

The chip bench blends an ARGB4444 texture at 1:1 into a full-width RGB565 band
of 800 x 8 pixels at the reset line timing, with vertical sync and back porch
cut to one line each, and measured 5.34 Mpixel/s (6,400 pixels in 159,412
cycles, ``FIGURE fullscreen_mpixel_per_s``). The band is drawn from the
vertical sync line of the first frame to its line 43, so its first two lines
of drawing see no scanout. Drawn wholly within active lines, from 4 to 21
lines into the frame, the same band measures 5.12 to 5.14 Mpixel/s by
PERF_PIXELS and PERF_CYCLES on revision 1.3 (run 22), where the unchanged
bench gives 5.33. With those 495 lines a frame is
459,360 CK, and scanout takes 58.8% of it. The method above then bounds a
16-bit point-sampled blend at about 5.0 Mpixel/s, below the measurement. The
difference has not been explained, so the table may overstate the cost of a
line.

Scanout FIFO margin
-------------------

The line FIFO holds 256 words, which is 512 pixels or 15.4 us of active line.
Scanout becomes urgent, and takes the highest priority, once the FIFO is at
most half full (128 words, 256 pixels), counting words requested but not yet
written. No grant preempts a burst and no render burst exceeds 16 words. The
worst wait is therefore one render burst of 90 ``clk`` plus 27 ``clk`` until
the first scanout word arrives, about 30 CK with arbitration. The panel reads
one pixel per CK, and the FIFO falls by at most 15 words to about 113 words.
That leaves about 226 pixels, 6.8 us, of margin. During an urgent burst the
FIFO gains 16 words in 22.5 CK while the panel takes 11.25, and it recovers.
The first line of a frame is fetched during the vertical sync and back porch.

In the memory port's own directed simulation at 800x480 over 10 active lines,
the FIFO fell to 118 words with all three clients requesting without pause,
and to 114 words with 16-word texture bursts, with no underflow (not a chip
measurement).

A line must be fetched in less time than it is shown, as the interface
specification requires in section Panel port. For 800 pixels the fetch takes
2,250 of the 3,712 ``clk`` of a line at the reset timing.

MBIST cycles
------------

March C- makes ten operations on each word (w0, r0 w1, r1 w0, r0 w1, r1 w0,
r0), so one pass over 256 words is 2,560 cycles. Two backgrounds on port A and
two on port B give 4 x 2,560 = 10,240 cycles. Entry, exit and the crossing of
the start add about 20, which makes about 10,260 cycles or 77 us at 133 MHz,
against the limit of 50,000 cycles. The 1P macros idle during the port B
passes. The test unit's own simulation counted 10,258 cycles. Through the
TAP, with the status polled, the chip bench saw a passing status 10,475
``clk`` cycles after the start on the RTL, and the netlist simulation 10,535 on
the stitched placed netlist and on the netlist after the ECO (run 13).

Scan chains
-----------

The stitched placement at four limiters has 8,191 scan flops in eight chains of
1,023 to 1,025 flops (run 13), so the chains differ by two flops at most. One
shift of the longest chain takes 1,025 x 40 ns = 41.0 us at 25 MHz. The TAP controller and instruction register
(17 flops on raw TCK) are not scanned. The plan's chains of 700 flops
were sized from the cell estimate.

IR-drop budget
--------------

The limit is a static drop of 2% per rail at 1.25 times the power of the
sustained bilinear-blend workload with scanout running. Static drop is linear
in current, so at the workload's own power the limit is 2% / 1.25 = 1.6%, the
figure held in the sign-off limits. At the typical 1.2 V supply that is
19.2 mV on VDD and 19.2 mV on VSS.

Levels
------

The chip is one level, ``g2d_chip``, with no hardened block below it. Flat
timing across a hierarchy therefore does not apply. For the same reason the
IR-drop limit is not shared out between levels.

RTL freeze
==========

The RTL was frozen with the netlist of run 08, with the register-group clock
gates and NUM_LIMITERS at 4. The die is 2,440 um square (5.95 mm2), the core
1,696.32 x 1,697.22 um at (372.00, 370.44), and the pad ring 20 slots of 90 um
on each side, as derived in section `Die, core and utilization`_. A later RTL
change needs a reason from a report, a review or a failing test, and the
coverage check runs at every landing from the freeze on. Two changes have
followed, both from the review of the clock gates: the gates' test enables
moved from test mode to scan enable (design review, D1), and a texture fill
waits until T1 is empty (D6). They left the die, core and ring as they were.
Release 1.0 was made from this RTL. Revision 1.1 changes it again as a
functional ECO on the released layout database, which keeps the die, core and
ring (section `Revisions`_).

Sign-off status
===============

Release 1.0 has been through seven whole sign-off runs on routed layouts,
recorded as runs 04, 05, 07, 09, 10, 11 and 13 in the run records. Run 13 ran
on a clean clone of commit 1fba250, the frozen design with the ECO stage after
routing, and wrote the record of figures. It gave SIGNOFF OPEN, with only the
twelve listed capacitance items of the pads open:

.. list-table:: Whole sign-off run 13
   :header-rows: 1
   :widths: 18 30 52

   * - Check
     - Result
     - Cause
   * - design, size, bench, structure, placement, grid, antenna, crossings,
       parasitics, corners, constrained, sdc, exceptions, power, macros,
       routing, coverage, mutants, goals
     - pass
     -
   * - slack
     - pass, 84 of 84 items (every mode at the slow, typical and fast
       corners); worst setup +0.524 ns, worst hold +0.095 ns
     -
   * - clocks
     - pass, 38 of 38 items (latency 2.36 ns, skew 0.62 ns, port skew
       0.37 ns)
     -
   * - gatesim
     - pass, 22 of 22 items
     -
   * - ir
     - pass, static drop 0.502% (6.0 mV) at 83.8 mW, within the 1.6% limit,
       each rail fed at its five core supply pads
     -
   * - rtl, equiv
     - pass, 7 of 7 and 6 of 6 items
     - Compared with scan enable and test mode held low. 191 of 26,694
       compare points of the blend unit's alpha path rest on 20,000 random
       cycles instead of a proof.
   * - drc
     - pass, 3 of 3 items, density rules included
     - The kit's extra rules ran separately with no counted marker (run 13
       record). The 955 markers where a bond pad meets its I/O cell lie
       inside the kit's cells and are not counted.
   * - lvs
     - pass, 28 of 28 items
     -
   * - electrical
     - open, 25 of 37 items; the capacitance item of each mode and corner
       fails and is listed
     - The 31 bidirectional and three-state pad pins (``psram_dq``,
       ``psram_dqs``, ``host_io``, ``panel_data[7:0]`` and ``jtag_tdo``) see
       10.24 to 10.39 pF: the 10 pF board load, the pad pin's own
       capacitance, which the timer adds to the load that the pad drives, and
       up to 22 fF of the pad net. That is past the 10 pF end of their delay
       tables, and every bidirectional and three-state pad of the kit has a
       pad pin capacitance of at least 0.16 pF (Veneer-G2D integration notes,
       section Board load).
   * - lock
     - not applicable in the clean clone
     - The clone had no locked limits beside it to compare. The check passes
       in the working folder and at every landing.

The project's own checks in the same run all passed: the scan shift and MBIST
simulations on the netlist after the ECO, the four-state check, the floorplan
and chain checks, the equivalence proof of the placed netlist, the macro-probe
bench run and the placed-cell count against the corrected plan
(section `Cell count`_). The stricter antenna deck and the kit's extra DRC
rules found no marker on the final GDS. The release run on the same clone
(run 14) failed on the same twelve capacitance items and on nothing else. The
sign-off of revision 1.1 is given in the run record Run 15. Revision 1.4's
whole sign-off (run 22) gave SIGNOFF OPEN with 27 checks passed and open only
its twelve capacitance items and its mutant score (25 of 30). TDO against the
rising TCK edge at 20 MHz misses by 3.58 ns at the slow corner, as the
estimate above foresaw, and is a listed miss of the project's own check.
Revision 1.5's whole sign-off (run 24) gave SIGNOFF OPEN with the same 27
checks passed and the same items open, and its TDO misses the rising edge by
3.02 ns.

Revisions
=========

Release 1.0 (commit 6fa6564) is frozen, and the run figures of this document
are its own. Revision 1.1 is a functional ECO on the released layout
database. Its RTL changes and its testbench, model and test changes are kept
as patches that the build applies to a copy of the sources, so the sources of
release 1.0 still build as they were.

.. list-table:: Changes in revision 1.1
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.0
     - Revision 1.1
   * - ``host_io``, ``psram_dq``, ``psram_dqs`` in shift and capture
     - output enables from scan flops, so the chip could drive the 22 pins
       and the tester had to leave them undriven
     - output enables held off, so the pins are inputs and the tester may
       drive them in capture
   * - ``psram_ce_n``, ``psram_ck`` in shift and capture
     - followed the scan data
     - CE_N held high and CK held low, so a PSRAM on the board stays
       deselected
   * - Pins in MBIST
     - functional logic
     - unchanged
   * - IDCODE and CHIP_ID
     - 0x6D2D0001 (version 0x6)
     - 0x7D2D0001 (version 0x7)

Functional mode is proved unchanged in two steps. Equivalence checking proves
the synthesized netlist of revision 1.1, with test mode and scan enable held
off, equal to the RTL of release 1.0 with only the two identification codes
changed, and sign-off's equivalence check proves the final netlist equal to
that synthesized netlist in functional mode. The gates sit in ``g2d_core``
(section `Scan`_), and MBIST is left as it was for the reason given in section
`MBIST`_. The chip bench gains a test, ``+test=testmode``, that enters test
mode during a PSRAM write and a held READ and leaves it through
``jtag_trst_n``, TMS and ``rst_n`` in turn. The scan simulation checks the 22
pins, ``psram_ce_n`` and ``psram_ck`` in every shift and capture cycle.

A test program for revision 1.1 may drive the 22 pins in capture and must end
a scan session with a park load, the release of the pins and an ``rst_n``
pulse. MBIST after a scan session starts with an ``rst_n`` pulse (integration
notes, sections Scan test and MBIST). In test mode the 18 PSRAM drivers on the
east side no longer switch. In release 1.0 up to 18 drivers of 30 mA could switch there at 25 MHz on one
I/O segment.

Two items stay open in revision 1.1. The width of the pulse that an exit
through ``rst_n`` without a park load can put on the 22 pins and on CE_N and
CK has not been measured. The SCAN decode is still not registered (section
`Scan`_).

The port budgets of section `Port budgets`_ are estimates made for release
1.0. In revision 1.1 a gate sits between the pad flop and the pad on
``psram_ck``, ``psram_ce_n`` and every output enable, but not on the DQ and DQS
data, so the mismatch that those budgets count has changed. The cells, timing
and sign-off of the patched layout are given in the run record Run 15.

Revision 1.2 is a derivative of revision 1.1 with its own pad ring, made
because the analysis of section `I/O power integrity`_ found the pad ring of
revisions 1.0 and 1.1 beyond its budgets. The release flow builds it from
synthesis on, from the sources of revision 1.1 with the changes below, in its
own build folder, so releases 1.0 and 1.1 still build as they were.

.. list-table:: Changes in revision 1.2
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision 1.1
     - Revision 1.2
   * - east slot 11, north slot 20
     - ``u_pad_vss_e0`` (core ground), ``u_pad_iovss_n0`` (I/O ground)
     - ``u_pad_iovss_e0`` (I/O ground), ``u_pad_vss_n1`` (core ground)
   * - ``psram_dq``, ``psram_dqs``, ``psram_ck``, ``psram_ce_n``
     - 30 mA pads
     - 16 mA pads
   * - ``panel_data``, ``panel_pclk``, ``panel_hsync``, ``panel_vsync``,
       ``panel_de``
     - 16 mA pads
     - 4 mA pads
   * - placement of the ``psram_ck`` and ``psram_ce_n`` flops
     - in the strip in front of the pad, placed by the ECO of revision 1.1
     - flop and test-mode gate in the strip in front of the pad
       (``strip_through_gates`` in the derivative's settings)
   * - PSRAM upper byte lane (DQ[15:8], DQS[1], their enables)
     - loads with the lower lane on the rising ``clk`` edge, one ``clk``
       before the CK edge
     - loads on the falling ``clk`` edge half a ``clk`` earlier (section
       `Memory port`_); ``clk`` needs a duty cycle of 45 to 55%
   * - functional and MBIST constraints
     - ``func.sdc``, ``mbist.sdc``
     - each with ``lane.sdc`` (section `Memory port`_)
   * - IDCODE and CHIP_ID
     - 0x7D2D0001
     - 0x8D2D0001

The identification codes step to 0x8D2D0001, because the PSRAM write timing
of revision 1.2 differs from that of revision 1.1 at the pins, so software and
the tester can tell the two apart. The pad counts, the sides of every signal
and the die, core and pad slots are those of release 1.0. The cells, timing, sign-off and the figures of
the pad ring are given in the run records Run 16 (first build) and Run 17
(the build with the staggered PSRAM lanes, which is the release).

Revision 1.3 is a functional ECO on the final routed database of revision
1.2, as revision 1.1 was on release 1.0's. Its RTL and testbench changes are
patches that the build applies to a copy of revision 1.2's sources, so
releases 1.0, 1.1 and 1.2 still build as they were. The pad ring, the drive
strengths and the placement of every released cell are revision 1.2's.

.. list-table:: Changes in revision 1.3
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision 1.2
     - Revision 1.3
   * - test mode
     - decoded from the instruction register and the arming flag
       ``scan_loaded``, so an Update-IR between two codes around SCAN could
       pulse it
     - the register ``scan_loaded`` itself, loaded with the decode of SCAN at
       Update-IR and cleared in Test-Logic-Reset, at ``jtag_trst_n`` low and
       at ``rst_n`` low (section `Scan`_)
   * - start of a PSRAM burst
     - in any cycle, so the lower byte lane and the panel outputs could
       switch on one ``clk`` edge
     - only in a cycle with ``pixel_phase`` even (section `Memory port`_)
   * - entering and leaving test mode
     - ``clk`` running, park load before the exit
     - ``clk`` stopped low at entry and high at exit (integration notes,
       section Test mode)
   * - IDCODE and CHIP_ID
     - 0x8D2D0001
     - 0x9D2D0001

The phase rule costs at most one ``clk`` at the start of a burst on an idle
port and nothing between back-to-back bursts. Both changes fit an ECO, since
neither adds a flop: ``scan_loaded`` changes its next-state logic and its
reset, and the arbiter's winner registers take one more term. The
identification codes step to 0x9D2D0001 because the PSRAM and test-mode
timing at the pins differs from revision 1.2's. The cells, timing, frozen
figures and sign-off of the patched layout are given in the run record Run 19.

Revision 1.4 mends five faults of revision 1.3 and is a new layout. Its RTL
and testbench changes are patches that the build applies to a copy of
revision 1.3's sources, and the release flow lays it out from synthesis on,
with revision 1.2's pad ring, in its own build folder. An ECO on revision
1.3's database would not fit its plan: the changes add 20 flops and change the
reset value of another, where an ECO of this design adds no flop and keeps
the scan chains, and the capture mode's new timing of scan enable needs hold
repair across the scan-enable tree.

.. list-table:: Changes in revision 1.4
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision 1.3
     - Revision 1.4
   * - IRQ and CLEAR
     - one IRQ_PENDING bit; CLEAR clears it and every error bit
     - IRQ_COUNT in STATUS [7:2]; CLEAR acknowledges what the last STATUS
       read returned (interface specification, section STATUS)
   * - MBIST start and status
     - a held request, cleared when TCK sees the run; status qualified by
       the synchronized done alone
     - a start toggle and a result tag (section `MBIST`_)
   * - ``panel_pclk`` after reset
     - first high phase one ``clk`` cycle
     - every phase two ``clk`` cycles (``panel_pclk_q`` resets to 1)
   * - end of an SPI transfer
     - CS_N high clears the transfer state at once, racing the last SCLK edge
     - cleared once the ``clk`` side has seen CS_N high (section `Resets`_)
   * - functional assertions
     - disabled by reset alone
     - also off in test mode and after it until ``rst_n``
   * - scan enable in the capture mode
     - set to 0 at its buffer, so its path is not timed
     - timed from ``host_cs_n`` with the 16 ns scan budget; the flow repairs
       the scan modes' hold in that mode
   * - IDCODE and CHIP_ID
     - 0x9D2D0001
     - 0xAD2D0001

The identification codes step to 0xAD2D0001 because a host must read STATUS
before CLEAR on revision 1.4, and its software tells the revisions apart by
the version field. The cells, timing and sign-off of the new layout are given
in the run record Run 22.

Revision 1.5 mends two faults of revision 1.4 and is a new layout, built as
revision 1.4 is: patches on a copy of revision 1.4's sources, and the release
flow from synthesis on, with revision 1.2's pad ring and revision 1.4's
constraints, in its own build folder. Neither change adds a flop, but an ECO on
revision 1.4's database missed the host port's input budget. The SCLK-side
flops now take ``host_cs_n`` as a synchronous input, and in the frozen
placement the 84 rebuilt cones read it behind a chain of fanout buffers and
behind the hold delays that ``host_io`` needs at the same flops (slow-corner
setup slack -0.85 ns, run record Run 24).

.. list-table:: Changes in revision 1.5
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision 1.4
     - Revision 1.5
   * - CLEAR after an error that came again since the STATUS read
     - clears the error bit with the rest of what the read showed
     - keeps it: the record of the read forgets an error kind whose event
       comes in the cycle of the read or after it (interface specification,
       section STATUS)
   * - SCLK edges while CS_N is high
     - taken until the ``clk`` side has seen CS_N high, so edges for another
       device could complete a cut word
     - ignored: every SCLK-side flop takes an edge only while CS_N is low at
       that edge (section `Resets`_)
   * - IDCODE and CHIP_ID
     - 0xAD2D0001
     - 0xBD2D0001

The identification codes step to 0xBD2D0001, so that software and the tester
can tell revision 1.5 from revision 1.4, whose CLEAR can drop a repeated error.
The cells, timing and sign-off of the new layout are given in the run record
Run 24.
