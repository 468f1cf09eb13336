===================================
Veneer-G2D interface specification
===================================

Veneer-G2D is seen at 70 pads. A host writes a display list and reads status
through a quad-SPI port, the chip reads and writes an external x16 DDR PSRAM,
drives an RGB565 panel, and offers an IEEE 1149.1 TAP for scan and memory test.
This document specifies everything that can be observed at those pads and
through the registers, closely enough to verify the chip from it. The
implementation is described in the Veneer-G2D design specification. This
edition specifies revision 1.5, and where an earlier revision behaved otherwise
the difference is stated.

Numbers are decimal unless written with ``0x``. Bit ranges are inclusive.
``clk`` cycles are 7.518 ns.

Pads
====

Slots are numbered 1 to 20 on each side, from west to east on the north and
south sides and from south to north on the east and west sides. Signal pad
instances are ``u_pad_<port>`` for single pins and ``g_<group>[i].u_pad`` for
bus bits, inside ``g2d_chip``.

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 17 8 23 7 9 36

   * - Port
     - Dir
     - Pad cell
     - Side
     - Slot
     - Function
   * - ``host_sclk``
     - in
     - sg13g2_IOPadIn
     - N
     - 3
     - SPI clock, up to 50 MHz
   * - ``host_cs_n``
     - in
     - sg13g2_IOPadIn
     - N
     - 4
     - SPI select, active low. Scan enable in test mode.
   * - ``host_io[0]`` to ``host_io[3]``
     - inout
     - sg13g2_IOPadInOut16mA
     - N
     - 5 to 8
     - SPI data (``g_host_io[i]``). Input only in test mode.
   * - ``host_irq``
     - out
     - sg13g2_IOPadOut4mA
     - N
     - 9
     - interrupt, level, active high
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     - N
     - 11
     - core clock, 133 MHz (25 MHz in scan modes)
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - N
     - 12
     - reset, asynchronous, active low
   * - ``psram_ck``
     - out
     - sg13g2_IOPadOut16mA
     - N
     - 17
     - PSRAM clock, CLK/4, forwarded. Low in test mode.
   * - ``psram_ce_n``
     - out
     - sg13g2_IOPadOut16mA
     - N
     - 18
     - PSRAM chip enable, active low. High in test mode.
   * - ``psram_dq[0]`` to ``psram_dq[7]``
     - inout
     - sg13g2_IOPadInOut16mA
     - E
     - 1 to 8
     - PSRAM data, low byte (``g_dq[i]``). Input only in test mode.
   * - ``psram_dqs[0]``
     - inout
     - sg13g2_IOPadInOut16mA
     - E
     - 9
     - write mask for ``psram_dq[7:0]`` (``g_dqs[0]``). Ignored as an input.
       Not driven in test mode.
   * - ``psram_dqs[1]``
     - inout
     - sg13g2_IOPadInOut16mA
     - E
     - 12
     - write mask for ``psram_dq[15:8]`` (``g_dqs[1]``). Ignored as an input.
       Not driven in test mode.
   * - ``psram_dq[8]`` to ``psram_dq[15]``
     - inout
     - sg13g2_IOPadInOut16mA
     - E
     - 13 to 20
     - PSRAM data, high byte (``g_dq[i]``). Input only in test mode.
   * - ``panel_data[0]`` to ``panel_data[7]``
     - inout
     - sg13g2_IOPadInOut4mA
     - S
     - 3 to 10
     - pixel bits 0 to 7 (``g_panel_data_low[i]``). Scan inputs 0 to 7 in test
       mode, with the output disabled.
   * - ``panel_data[8]`` to ``panel_data[15]``
     - out
     - sg13g2_IOPadOut4mA
     - S
     - 11 to 18
     - pixel bits 8 to 15 (``g_panel_data_high[i]``). Scan outputs 0 to 7 in
       test mode.
   * - ``panel_pclk``
     - out
     - sg13g2_IOPadOut4mA
     - W
     - 7
     - pixel clock, CLK/4, forwarded
   * - ``panel_hsync``
     - out
     - sg13g2_IOPadOut4mA
     - W
     - 8
     - horizontal sync, polarity set by PANEL_CTRL
   * - ``panel_vsync``
     - out
     - sg13g2_IOPadOut4mA
     - W
     - 9
     - vertical sync, polarity set by PANEL_CTRL
   * - ``panel_de``
     - out
     - sg13g2_IOPadOut4mA
     - W
     - 10
     - data enable, active high
   * - ``jtag_tck``
     - in
     - sg13g2_IOPadIn
     - W
     - 12
     - test clock, up to 20 MHz
   * - ``jtag_tms``
     - in
     - sg13g2_IOPadIn
     - W
     - 13
     - test mode select
   * - ``jtag_tdi``
     - in
     - sg13g2_IOPadIn
     - W
     - 15
     - test data in
   * - ``jtag_tdo``
     - out
     - sg13g2_IOPadTriOut16mA
     - W
     - 16
     - test data out, driven only in Shift-IR and Shift-DR
   * - ``jtag_trst_n``
     - in
     - sg13g2_IOPadIn
     - W
     - 19
     - test reset, asynchronous, active low

.. list-table:: Supply pads and empty slots
   :header-rows: 1
   :widths: 12 44 44

   * - Side
     - Supply pads (slot)
     - Empty slots
   * - N
     - ``u_pad_vdd_n0`` (2), ``u_pad_vss_n0`` (10), ``u_pad_vdd_n1`` (13),
       ``u_pad_iovdd_n0`` (19), ``u_pad_vss_n1`` (20)
     - 1, 14, 15, 16
   * - E
     - ``u_pad_vdd_e0`` (10), ``u_pad_iovss_e0`` (11)
     - none
   * - S
     - ``u_pad_vdd_s0`` (1), ``u_pad_vss_s0`` (2), ``u_pad_iovdd_s0`` (19),
       ``u_pad_iovss_s0`` (20)
     - none
   * - W
     - ``u_pad_vdd_w0`` (11), ``u_pad_vss_w0`` (14), ``u_pad_iovdd_w0`` (17),
       ``u_pad_iovss_w0`` (18), ``u_pad_vss_w1`` (20)
     - 1 to 6

The core supply pads are sg13g2_IOPadVdd and sg13g2_IOPadVss (1.2 V). The I/O
supply pads are sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss (3.3 V). The tables
give revision 1.2. Releases 1.0 and 1.1 had ``u_pad_vss_e0`` in east slot 11
and ``u_pad_iovss_n0`` in north slot 20, 30 mA pads for the PSRAM pins and
16 mA pads for the panel pins, as the design specification explains in its
section I/O power integrity. South slots 1
to 4 and west slots 1 to 4 face the keep-out at the core's south-west corner.

Port timing
===========

The budgets hold at the pads, for a load of 10 pF on each output and an input
driven like sg13g2_buf_4. An input window gives when the pin may change after
the reference edge. An output budget gives how long before the next reference
edge the chip's data is valid at the latest, and the chip holds it until at
least that edge.

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - Pins
     - Reference
     - Input changes after the edge
     - Output valid before the edge
   * - ``psram_dq[15:0]``, ``psram_dqs[1:0]``
     - each edge of ``psram_ck``
     - 0 to 6.5 ns
     - 6.0 ns
   * - ``psram_ce_n``
     - each edge of ``psram_ck``
     - none
     - 6.0 ns
   * - ``host_io[3:0]``, ``host_cs_n``
     - ``host_sclk`` rising
     - 0 to 9 ns
     - 10 ns
   * - ``jtag_tdi``, ``jtag_tms``
     - ``jtag_tck`` rising
     - 0 to 20 ns
     - none
   * - ``jtag_tdo``
     - ``jtag_tck`` falling
     - none
     - 20 ns
   * - ``panel_data``, ``panel_de``, ``panel_hsync``, ``panel_vsync``
     - ``panel_pclk`` rising
     - none
     - 13 ns
   * - scan: ``panel_data[7:0]``, ``host_cs_n`` in, ``panel_data[15:8]`` out
     - ``clk`` rising at 25 MHz
     - 0 to 16 ns
     - 16 ns

TDO changes on the falling edge of TCK and is strobed at the next falling edge.
At 20 MHz it does not meet a 20 ns budget against the rising edge.

Host port
=========

Transfers
---------

The host port is a quad-SPI slave in mode 0. SCLK idles low, both sides sample
``host_io`` on the rising edge of SCLK, and both change it after the rising
edge. A transfer starts when CS_N falls and ends when CS_N rises. Its first
two rising edges carry the command byte, high nibble first. SCLK edges while
CS_N is high are ignored, so a board may share SCLK and ``host_io`` with another
SPI device.

.. list-table:: Commands
   :header-rows: 1
   :widths: 12 12 76

   * - Byte
     - Name
     - Rest of the transfer
   * - 0x02
     - WRITE
     - Any number of 32-bit words, eight nibbles each, most significant nibble
       first. Each complete word is pushed into the display-list FIFO. A word
       that finds the FIFO full is dropped and sets ERR_OVERFLOW. A partial
       word at CS_N high is dropped.
   * - 0x0B
     - READ
     - Two address nibbles (high first), eight dummy cycles, then eight data
       nibbles driven by the chip, most significant first.
   * - 0x06
     - CLEAR
     - Nothing. Acknowledges what the last STATUS read returned: subtracts
       its IRQ_COUNT from IRQ_COUNT and clears the error bits that it showed,
       except those whose error has come again since the read. Also clears PERF_PIXELS and PERF_CYCLES. A second CLEAR with no STATUS
       read between acknowledges no event. A READ that begins after the CLEAR
       transfer has ended sees the bits cleared. Later edges are ignored until
       CS_N rises.
   * - other
     - none
     - Ignored until CS_N rises.

In a WRITE, rising edges 3 to 10 carry the first word, 11 to 18 the second,
and so on. A READ follows this sequence of rising edges:

.. list-table:: READ
   :header-rows: 1
   :widths: 25 75

   * - Rising edges
     - ``host_io``
   * - 1, 2
     - command 0x0B from the host
   * - 3, 4
     - register address from the host
   * - 5 to 12
     - dummy cycles, driven by nobody
   * - 13 to 20
     - data bits [31:28] at edge 13 down to [3:0] at edge 20, driven by the
       chip

The chip turns its ``host_io`` drivers on after rising edge 12 and keeps them
on until CS_N rises. Each data nibble changes after the rising edge before the
one that samples it. Edges after 20 read zero nibbles.

The clock may run at up to 50 MHz. CS_N must stay high for at least 40 ns
between transfers, which lets the core side see each rise. CS_N may rise at any
time after the last rising edge of a transfer. The last word of a WRITE, the
address of a READ and a CLEAR are kept even when CS_N rises directly after
their last edge, within the input timing above, because each SCLK edge is
taken with the level of CS_N at that edge and the transfer state is cleared
only once the core side has seen CS_N high. A shorter CS_N high time can
therefore leave the next transfer misaligned. In revision 1.3 and earlier CS_N
cleared the transfer state at once, and a rise directly after the last edge
could lose that word. Revision 1.4 took SCLK edges until the core side had
seen CS_N high, one to three ``clk`` cycles after the rise, so an edge for
another device in that time could complete a cut word.

Reads are answered from the register's value in one ``clk`` cycle between
address edge 4 and dummy edge 12. A reply that is not ready by the end of the
dummy cycles reads as zero. While ``rst_n`` is low the SPI side is held in
reset, and a READ with a rising edge in that time is not answered: ``host_io``
keeps the board's level, which the board's pull-downs make zero (integration
notes, section Board requirements). A READ whose transfer began after ``rst_n`` rose but while the core side
was still in reset, or before it had seen CS_N high after reset, returns
either zero or the register's value. A READ aborted before edge 20 has no
effect on later reads.

Read registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - Address
     - Name
     - After reset
     - Contents
   * - 0x00
     - STATUS
     - 0x80000000
     - status bits below
   * - 0x01
     - FIFO_FREE
     - 256
     - free words in the display-list FIFO memory, 0 to 256. Up to two more
       words can wait ahead of the decoder and are not counted.
   * - 0x02
     - CHIP_ID
     - 0x9D2D0001
     - constant, equal to the IDCODE (section `TAP`_)
   * - 0x03
     - FRAME_COUNT
     - 0
     - [15:0] frame count, incremented at each frame start, wrapping
   * - 0x04
     - PERF_PIXELS
     - 0
     - pixels written into the framebuffer cache, 32 bits, wrapping
   * - 0x05
     - PERF_CYCLES
     - 0
     - the sum over primitives of the ``clk`` cycles from the write of a
       primitive's first pixel to the write of its last pixel, inclusive. A
       primitive's span is added when the next setup item has passed the blend
       unit or a FLUSH starts its write-backs.
   * - other
     - none
     - 0
     - reads zero

CHIP_ID holds the same value as the IDCODE, so the host's software can tell the
revision from its version field, bits [31:28]. Revision 1.5 reads 0xBD2D0001
(version 0xB), revision 1.4 read 0xAD2D0001 (version 0xA), revision 1.3
0x9D2D0001 (version 0x9), revision 1.2 0x8D2D0001 (version 0x8), revision 1.1
0x7D2D0001 (version 0x7), and release 1.0 0x6D2D0001 (version 0x6).

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 31
     - READY
     - 1 once the core side is out of reset. A read answered while the core
       side is in reset returns zero in all bits. A READ while ``rst_n`` is
       low is not answered (section `Host port`_).
   * - 12
     - ERR_UNDERFLOW
     - the scanout FIFO ran dry during DE
   * - 11
     - ERR_RLE
     - a primitive with the texture enabled used an RLE texture with bilinear
       filtering or with stepping other than 1:1
   * - 10
     - ERR_WRAP
     - a primitive with the texture enabled requested wrap on a texture size
       that is not a power of two
   * - 9
     - ERR_BAD_PACKET
     - a header with an unknown opcode was skipped
   * - 8
     - ERR_OVERFLOW
     - a WRITE word found the display-list FIFO full and was dropped
   * - 7 to 2
     - IRQ_COUNT
     - IRQ packets executed and not yet acknowledged by CLEAR, at most 63. An
       IRQ packet that finds 63 is not counted.
   * - 1
     - IRQ_PENDING
     - IRQ_COUNT is not zero
   * - 0
     - BUSY
     - the FIFO is not empty, the decoder is busy, or a unit is not idle.
       Scanout does not count.

Bits 8 to 12 are sticky until a CLEAR acknowledges them, or reset. Bits 13 to
30 read zero. ``host_irq`` is IRQ_PENDING or any error bit. A host acknowledges
exactly the events that it has read: after ``host_irq`` it reads STATUS, acts
on it and sends CLEAR, and repeats while ``host_irq`` stays high. An event
that arrives after that STATUS read, or in the cycle of the read, keeps
``host_irq`` high after the CLEAR, and so does an error that has come again
since the read. The chip records a STATUS read when it answers it, between address edge 4 and
dummy edge 12. A STATUS read that CS_N cuts before its data may or may not be
recorded, so a host that cuts one reads STATUS again before its CLEAR.
Revision 1.3 and earlier had a single IRQ_PENDING bit (bits 2 to 7 read zero),
and CLEAR cleared it and every error bit, including events that the host had
not read. Revision 1.4's CLEAR also cleared an error bit that the read showed
when the error came again before the CLEAR.

A host that writes no more words than the FIFO_FREE value it has just read
cannot overflow the FIFO, because a READ sees all words of earlier transfers.

PERF_PIXELS and PERF_CYCLES measure the pixel rate of cache-resident drawing
as 1000 x PERF_PIXELS / PERF_CYCLES pixels per 1,000 cycles, where 1,000 is one
pixel per clock.

Display list
============

Packets
-------

The display list is a stream of 32-bit words. Each packet starts with a header
whose bits [31:24] hold the opcode.

.. list-table::
   :header-rows: 1
   :widths: 8 12 24 20 36

   * - Opcode
     - Name
     - Header operand
     - Payload
     - Action
   * - 0x00
     - NOP
     - none
     - none
     - none
   * - 0x01
     - REG
     - [23:16] n (0 to 255), [7:0] first address
     - n words
     - Writes addresses first to first + n - 1. Waits while a setup is
       pending.
   * - 0x02
     - DRAW
     - none
     - none
     - The raster unit takes the shadow registers and draws the box.
   * - 0x03
     - TEX_SETUP
     - none
     - TEX_BASE, TEX_FORMAT, TEX_SIZE
     - Barrier, then writes the texture descriptor and invalidates the
       texture cache and the RLE decoder.
   * - 0x04
     - CLUT_LOAD
     - [16:8] count (0 to 256), [7:0] first index
     - count ARGB8888 words
     - Barrier, then writes CLUT entries from the first index upwards,
       wrapping after 255, then invalidates the texture cache.
   * - 0x05
     - FLUSH
     - none
     - none
     - Barrier, then writes back all dirty framebuffer lines (the lines stay
       valid and become clean), waits until the last write has completed at
       the PSRAM, and invalidates the texture cache.
   * - 0x06
     - MEM_WRITE
     - [15:0] count (0 to 65535)
     - an address word (byte address, bits [1:0] ignored), then count words
     - Barrier, then writes back and invalidates all framebuffer lines,
       invalidates the texture cache, and writes the words to the PSRAM from
       the address upwards. Done when the last write has completed.
   * - 0x07
     - IRQ
     - none
     - none
     - Barrier, then adds one to IRQ_COUNT.
   * - other
     - none
     - none
     - none
     - Sets ERR_BAD_PACKET. The header is skipped and the next word is taken
       as a header.

A barrier waits until the decoder has nothing pending and the raster, texture,
blend and memory port units are all idle. All earlier pixels have then been
written into the framebuffer cache and no fill is in flight. A setup is
pending from a DRAW until both the texture and the blend units have taken its
setup item. At most 15 setups can be pending, and a further DRAW waits.

REG, CLUT_LOAD and MEM_WRITE with a count of 0 write nothing. CLUT_LOAD and
MEM_WRITE still act as barriers and invalidate as usual, and MEM_WRITE still
takes its address word.

Registers
---------

REG writes the registers below. Writes to addresses that are not listed are
ignored. Bits outside the listed fields of a register, a header or a payload
word are ignored. REG addresses do not wrap, and writes to 0x50 and above, including
those of a range that runs past 0xFF, are dropped. A register resets to zero
unless the table says otherwise.

Addresses 0x00 to 0x3D are shadow registers. A DRAW uses the values written
before it. The raster unit copies its registers when it accepts the DRAW, and
the texture and blend units copy theirs when the DRAW's setup item reaches
them. Because REG waits while a setup is pending, a REG never changes a
primitive that has already been issued.

.. list-table:: Shadow registers
   :header-rows: 1
   :widths: 10 17 73

   * - Address
     - Name
     - Fields
   * - 0x00
     - BOX_ORIGIN
     - [10:0] x0, [26:16] y0
   * - 0x01
     - BOX_SIZE
     - [10:0] width - 1, [26:16] height - 1
   * - 0x02
     - RASTER_CTRL
     - [7:0] limiter enable, [15:8] invert, [19:16] quadratic pair p (limiters
       2p and 2p + 1), [23:20] union pair p, [24] threshold, [25] band
   * - 0x03
     - BAND_HALF
     - s15.16 half width of the band
   * - 0x10 + 4i
     - LIM_START[i]
     - s15.16 value at (x0, y0), i = 0 to 7
   * - 0x11 + 4i
     - LIM_XADD[i]
     - s15.16 step per pixel
   * - 0x12 + 4i
     - LIM_YADD[i]
     - s15.16 step per row
   * - 0x13 + 4i
     - LIM_YADD2[i]
     - s15.16 second-order row step, used by the even limiter of a quadratic
       pair only
   * - 0x30
     - TEX_U0
     - s15.16 u at (x0, y0)
   * - 0x31
     - TEX_V0
     - s15.16 v at (x0, y0)
   * - 0x32
     - TEX_DUDX
     - s15.16
   * - 0x33
     - TEX_DVDX
     - s15.16
   * - 0x34
     - TEX_DUDY
     - s15.16
   * - 0x35
     - TEX_DVDY
     - s15.16
   * - 0x38
     - PIXEL_CTRL
     - [0] texture enable, [1] bilinear, [2] color key enable, [6:4] color
       source factor, [10:8] color destination factor, [14:12] alpha source
       factor, [18:16] alpha destination factor
   * - 0x39
     - CONST_COLOR
     - ARGB8888
   * - 0x3A
     - CONST_ALPHA
     - [7:0]
   * - 0x3B
     - COLOR_KEY
     - [23:0] RGB888
   * - 0x3C
     - FB_BASE
     - [23:0] byte address, multiple of 4
   * - 0x3D
     - FB_FORMAT
     - [15:0] stride in bytes (multiple of 4), [16] format (0 RGB565,
       1 ARGB8888)

s15.16 is a 32-bit two's complement number with 16 fraction bits. Limiters at
or above NUM_LIMITERS (4 in this chip) are absent, and their enable bits are
ignored. Only pairs 0 and 1 can therefore be quadratic or union pairs. A box must lie within x and y of 0 to 2047.

The panel registers take effect directly and are not tied to primitives.

.. list-table:: Panel registers
   :header-rows: 1
   :widths: 10 17 18 55

   * - Address
     - Name
     - Reset value
     - Fields
   * - 0x40
     - H_ACTIVE
     - 800
     - [11:0] pixel clocks
   * - 0x41
     - H_FRONT
     - 40
     - [11:0] pixel clocks
   * - 0x42
     - H_SYNC
     - 48
     - [11:0] pixel clocks
   * - 0x43
     - H_BACK
     - 40
     - [11:0] pixel clocks
   * - 0x44
     - V_ACTIVE
     - 480
     - [11:0] lines
   * - 0x45
     - V_FRONT
     - 13
     - [11:0] lines
   * - 0x46
     - V_SYNC
     - 3
     - [11:0] lines
   * - 0x47
     - V_BACK
     - 29
     - [11:0] lines
   * - 0x48
     - SCAN_BASE
     - 0
     - [23:0] byte address of the first line, taken at each frame start,
       bits [1:0] ignored
   * - 0x49
     - SCAN_STRIDE
     - 1600
     - [15:0] bytes from one line to the next, bits [1:0] ignored. Written
       during a frame, it applies to the lines fetched after the write, each
       one at the line before plus the new stride, and to every line from the
       next frame.
   * - 0x4A
     - PANEL_CTRL
     - 0
     - [0] enable, [1] HSYNC active high, [2] VSYNC active high

Each timing register must be at least 1 (a value of 0 counts as 1).

TEX_SETUP loads the texture descriptor from its three payload words after its
barrier. The descriptor has no shadow and applies to all later primitives.
``rst_n`` sets the descriptor to zero.

.. list-table:: Texture descriptor
   :header-rows: 1
   :widths: 10 17 73

   * - Word
     - Name
     - Fields
   * - 1
     - TEX_BASE
     - [23:0] byte address, multiple of 4
   * - 2
     - TEX_FORMAT
     - [15:0] stride in bytes (multiple of 4), [19:16] format, [20] RLE,
       [21] wrap u, [22] wrap v
   * - 3
     - TEX_SIZE
     - [9:0] width - 1, [25:16] height - 1 (up to 1024 x 1024)

Drawing
=======

The arithmetic below is exact, and the reference model follows it bit for
bit. It uses

::

   mul8(a, f)    = (a * (f + 1)) >> 8           a, f 8-bit, result 8-bit
   lerp(a, b, f) = (a * (256 - f) + b * f + 128) >> 8
   sat8(x)       = min(255, x)

so mul8(a, 255) = a and mul8(a, 0) = 0.

Box and items
-------------

A DRAW covers the positions (x0 + k, y0 + j) for k = 0 to width - 1 and
j = 0 to height - 1, row by row from the top, left to right. Each position
is evaluated. Positions with zero coverage write nothing and are not counted.
Pixels are blended in this order across primitives, and each pixel sees the
results of all earlier ones.

Coverage
--------

Each limiter i keeps a 32-bit value, computed modulo 2^32.

::

   linear:     d_i(k, j) = START_i + k * XADD_i + j * YADD_i

   quadratic pair p, a = 2p, b = 2p + 1:
               d_b as linear
               r_a(0) = START_a,  y_a(0) = YADD_a
               r_a(j + 1) = r_a(j) + y_a(j),  y_a(j + 1) = y_a(j) + YADD2_a
               d_a(0, j) = r_a(j),  d_a(k + 1, j) = d_a(k, j) + d_b(k, j)

The quadratic recurrence uses limiter b's value whether or not b is enabled.
This is the two-limiter arrangement of "RA8P1 2D drawing engine: performance
counters and pipeline", section 3.3.

Each enabled limiter gives a term, with no wrap (34-bit signed)::

   e_i = invert_i ? -d_i : d_i

Limiter b of a quadratic pair is never a term. A union pair p whose two
limiters are both enabled gives the single term max(e_2p, e_2p+1). A pair must
not be marked both quadratic and union. D is the minimum over the terms. With
no term, D is plus infinity and the coverage is 255, whatever the band bit.

::

   D' = band ? BAND_HALF - |D| : D

   threshold:  cov = (D' > 0) ? 255 : 0
   otherwise:  t = D' + 0x8000
               cov = (t <= 0) ? 0 : (t >= 0x10000) ? 255 : t[15:8]

Texture coordinates
-------------------

u and v step over each position of the box, covered or not, modulo 2^32::

   u(k, j) = TEX_U0 + k * TEX_DUDX + j * TEX_DUDY
   v(k, j) = TEX_V0 + k * TEX_DVDX + j * TEX_DVDY

Point sampling takes tu = u >>> 16 and tv = v >>> 16 (arithmetic shifts).
Bilinear sampling takes

::

   us  = u - 0x8000
   tu0 = us >>> 16,  tu1 = tu0 + 1,  fu = us[15:8]

and likewise tv0, tv1 and fv from v. us is computed modulo 2^32 like u, and
tu1 = tu0 + 1 is not wrapped.

Each integer coordinate is then reduced against its size. If its wrap bit is
set and the size is a power of two, it becomes t & (size - 1). Otherwise it is
clamped to 0 to size - 1. A wrap bit on a size that is not a power of two sets
ERR_WRAP when the setup item arrives, and the coordinate is clamped.

Texel formats
-------------

Texels are stored little-endian in the PSRAM. The texel at (tu, tv) of an
uncompressed texture lies at TEX_BASE + tv x stride + tu x bytes. Each format
expands to ARGB8888 as below, where v is the stored value.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Code
     - Format
     - Bytes
     - Expansion
   * - 0
     - ARGB8888
     - 4
     - a = v[31:24], r = v[23:16], g = v[15:8], b = v[7:0]
   * - 1
     - RGB565
     - 2
     - a = 255, r = {v[15:11], v[15:13]}, g = {v[10:5], v[10:9]},
       b = {v[4:0], v[4:2]}
   * - 2
     - ARGB4444
     - 2
     - each nibble n becomes {n, n}
   * - 3
     - ARGB1555
     - 2
     - a = v[15] ? 255 : 0, r = {v[14:10], v[14:12]}, g = {v[9:5], v[9:7]},
       b = {v[4:0], v[4:2]}
   * - 4
     - A8
     - 1
     - a = v, rgb = CONST_COLOR[23:0] of the primitive being drawn
   * - 5
     - I8
     - 1
     - CLUT[v], all 32 bits
   * - 6
     - AI44
     - 1
     - a = {v[7:4], v[7:4]}, rgb = CLUT[v[3:0]][23:0]

Codes 7 to 15 are taken as ARGB8888 (code 0). CLUT entries are ARGB8888. An A8
texel always takes the CONST_COLOR of the primitive that draws it, even when
its line was filled while another primitive was current.

With color key enabled, a texel whose expanded [23:0] equals COLOR_KEY[23:0]
becomes 0x00000000. For A8 the comparison uses the merged CONST_COLOR. The key
applies to each texel before filtering, as in "RA8P1 2D drawing engine:
performance counters and pipeline", section 4.3.

Bilinear filtering works on each channel of the four texels
t00 = (tu0, tv0), t10 = (tu1, tv0), t01 = (tu0, tv1) and t11 = (tu1, tv1)::

   h0  = lerp(t00, t10, fu)
   h1  = lerp(t01, t11, fu)
   out = lerp(h0, h1, fv)

With the texture disabled, the texel is CONST_COLOR, and the bilinear and
color key bits are ignored.

RLE textures
------------

With TEX_FORMAT[20] set, the texture is a byte stream at TEX_BASE. Each packet
starts with a header byte h. If h[7] is 1, the packet is a run of h[6:0] + 1
copies of the texel that follows. If h[7] is 0, h[6:0] + 1 texels follow. Texels
have the format's size, little-endian, with no alignment inside the stream.
They run in raster order over width x height, and packets may cross rows. The
stride is not used.

RLE is defined only with bilinear off, TEX_DUDX = 0x10000, TEX_DVDX = 0,
TEX_DUDY = 0 and TEX_DVDY = 0x10000. Any other setting sets ERR_RLE when the
setup item arrives, and all pixels of that primitive get the texel 0x00000000
without the color key. Within these settings any order of access is correct.
The decoder goes forward through the stream and decodes and discards texels it
does not need. A line that lies behind its position (another primitive higher
up, a clamped row drawn again, or a wrap) makes it start again from TEX_BASE,
which costs time but not correctness.

Blending
--------

::

   As = mul8(mul8(texel.a, cov), CONST_ALPHA)
   Cs = texel.rgb

The destination comes from the framebuffer. An RGB565 pixel expands as in
the texel formats with Ad = 255. An ARGB8888 pixel is taken as stored.

.. list-table:: Factor codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Factor
   * - 0
     - 0
   * - 1
     - 255
   * - 2
     - As
   * - 3
     - 255 - As
   * - 4
     - Ad
   * - 5
     - 255 - Ad
   * - 6
     - CONST_ALPHA
   * - 7
     - 255 - CONST_ALPHA

::

   out.c = sat8(mul8(Cs.c, Fcs) + mul8(Cd.c, Fcd))     for c = r, g, b
   out.a = sat8(mul8(As, Fas) + mul8(Ad, Fad))

Fcs, Fcd, Fas and Fad are the color source, color destination, alpha source
and alpha destination factors of PIXEL_CTRL. An RGB565 framebuffer stores
{r[7:3], g[7:2], b[7:3]} and drops the alpha. An ARGB8888 framebuffer stores
all four channels. The pixel lies at FB_BASE + y x stride + x x bytes,
modulo 2^24, where bytes is 2 or 4. A 16-bit pixel writes only its own half
word (bits [15:0] at an address with bit 1 clear).

Caches
======

The framebuffer cache has 2 ways of 32 sets of 32-byte lines. The set is
address bits [9:5] and the tag bits [23:10]. It allocates on write (a miss
fills the line first), writes back, and keeps one LRU bit per set. A fill or
write-back is one 8-word burst on the line's aligned address.

The texture cache is direct-mapped with 64 lines of 16 texels from one row
(segment tu[9:4]). The set is {tv[3:0], tu[5:4]} and the tag {tv[9:4],
tu[9:6]}. The texel goes to bank 2 x (tv & 1) + (tu & 1) at word {set without
tv[0], tu[3:1]}. A fill reads 16 x bytes from
TEX_BASE + tv x stride + (tu & ~15) x bytes as one burst. An RLE texture fills
through its own stream bursts instead.

Neither cache snoops the other or the PSRAM. The rules that keep them coherent
are given in section `Requests that meet`_.

PSRAM port
==========

Protocol
--------

The chip assumes an x16 DDR PSRAM of 16 MB with the protocol below. One CK
period is four ``clk`` periods (30.07 ns). Edges are named r0, f0, r1 and so
on, rising and falling, counted from the first CK rising edge of a burst.

1. CK is low while CE_N is high. CE_N falls one ``clk`` before r0, together
   with the command. From revision 1.2 on, DQ[15:8] and its command byte are
   driven half a ``clk`` before CE_N falls, so after a read the device must
   release DQ[15:8] within three and a half ``clk`` (26.3 ns) of CE_N
   rising.
2. r0 carries {command[7:0], address[23:16]} on DQ[15:0] and f0 carries
   address[15:0]. The command is 0xA0 for a read and 0x20 for a write. The
   address is a byte address and a multiple of 4.
3. After a latency of four CK, data beat 0 is at r5, beat 1 at f5, beat 2 at
   r6 and so on. Beat 2m carries bits [15:0] of word m and beat 2m + 1 bits
   [31:16]. Word m belongs to byte address address + 4m, and DQ[7:0] carries
   the lower byte of each beat.
4. In a write the chip drives DQ and DQS[1:0], changing one ``clk`` before each
   CK edge. DQS[0] = 1 masks DQ[7:0] of that beat and DQS[1] = 1 masks
   DQ[15:8]. DQS is driven low during the command and latency of a write and
   is not driven otherwise. From revision 1.2 on, the upper byte lane
   (DQ[15:8], DQS[1] and their output enables) changes half a ``clk`` earlier,
   on the falling ``clk`` edge, one and a half ``clk`` before the CK edge and
   half a ``clk`` after the one before it, so that the two lanes of the east
   side never switch on one edge (specification, section I/O power
   integrity). The lower lane keeps the timing above.
5. In a read the device drives beat n after CK edge n, valid at most 6.5 ns
   after the edge, and holds it until after the next edge. The chip samples it
   two ``clk`` edges after the ``clk`` edge that made CK edge n. DQS is not
   used.
6. After the last beat CK stops low. CE_N rises three ``clk`` after the last
   CK edge and stays high for at least one CK period.

A burst is 1 to 16 words. CE_N is low for 22 + 4n ``clk`` in a burst of n
words, at most 86 ``clk`` (647 ns). Addresses wrap at 16 MB. The chip sends no
other command, and the device must power up in this mode.

Bursts and arbitration
----------------------

.. list-table:: Burst sources
   :header-rows: 1
   :widths: 24 76

   * - Source
     - Bursts
   * - framebuffer cache
     - 8-word line fills and write-backs, 32-byte aligned
   * - texture fill
     - one line of 16 texels (4, 8 or 16 words), or 4-word RLE stream bursts
   * - MEM_WRITE
     - 16-word writes from the start address upwards, the last one shorter
   * - scanout
     - 16-word reads along each line, the last one of a line shorter

The arbiter serves one burst at a time, in full, in the order granted. No
grant preempts a burst. From revision 1.3 on, a burst starts only in a
``clk`` cycle of one parity of the panel's pixel clock phase, so that the
PSRAM's lower data lane and the panel's data never switch on the same edge. A
request to an idle port can therefore wait one ``clk`` more before its burst
starts, while back-to-back bursts lose no cycle. When the PSRAM is free it grants in this order:

1. scanout, while its line FIFO holds at most 128 of its 256 words, counting
   the words of its granted bursts not yet written
2. framebuffer cache
3. texture fill
4. MEM_WRITE
5. scanout, when not urgent

Panel port
==========

The panel port drives an RGB565 panel in DE mode. ``panel_pclk`` runs at CLK/4
(33.25 MHz) whenever ``rst_n`` is high, also while the panel is disabled. Every
high and low phase lasts two ``clk`` cycles, from the first edge after
``rst_n`` rises (in revision 1.3 and earlier the first high phase after a reset
lasted one). The
panel samples on the rising edge of PCLK, and the chip changes ``panel_data``,
``panel_de``, ``panel_hsync`` and ``panel_vsync`` one ``clk`` after it.

Each line consists of H_SYNC pixel clocks of horizontal sync, H_BACK of back
porch, H_ACTIVE of active pixels and H_FRONT of front porch. Each frame
consists of V_SYNC lines of vertical sync, V_BACK lines of back porch,
V_ACTIVE active lines and V_FRONT lines of front porch. HSYNC is asserted
during the sync pixel clocks of each line and VSYNC during all pixel clocks of
the sync lines. DE is high during the active pixels of active lines. A frame
starts with its first vertical sync pixel clock. FRAME_COUNT then increments
and SCAN_BASE is taken.

Active line n shows H_ACTIVE RGB565 pixels read from
SCAN_BASE + n x SCAN_STRIDE onwards, with the first pixel in bits [15:0] of
the first word. ``panel_data`` carries red in [15:11], green in [10:5] and blue
in [4:0] while DE is high, and zero otherwise. If the line FIFO runs dry during
DE, the missing pixels show as zero and ERR_UNDERFLOW is set.

While PANEL_CTRL[0] is 0, DE is low, ``panel_data`` is zero and both syncs sit
at their inactive levels, and no frame starts, so FRAME_COUNT holds. Enabling
the panel starts a frame at its first vertical sync pixel clock. The timing
registers should be written only while the panel is disabled. An H_ACTIVE
change during a frame misaligns the pixels until the next frame and may set
ERR_UNDERFLOW in that frame.

A line must be fetched in less time than it is shown. One burst of n words
takes 4n + 26 ``clk``, and a line of H_ACTIVE pixels is read in 16-word
bursts, the last one shorter. If the fetch takes longer than the line (very
short lines, such as lines of 2 words), scanout stays urgent and drawing and
the other PSRAM clients can starve.

The reset values give 928 x 525 pixel clocks a frame, which is 68.25 Hz.
Setting H_FRONT to 168 gives 1056 x 525, which is 59.97 Hz for an 800x480
panel.

Pins in each mode
=================

The TAP selects the mode (section `TAP`_). Shift and capture are the two scan
modes, together called test mode. The instruction SCAN sets test mode once an
Update-IR has followed the last low ``rst_n``, and ``host_cs_n`` then selects
shift (high) or capture (low). MBIST runs in functional mode, started through
the instruction MBIST. The table gives the pins of revision 1.1.

.. list-table:: Pins in each mode
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pins
     - Functional
     - Shift
     - Capture
     - MBIST
   * - ``clk``
     - core clock, 133 MHz
     - scan clock, 25 MHz
     - one pulse at 25 MHz
     - core clock, 133 MHz
   * - ``rst_n``
     - reset
     - high
     - high
     - high
   * - ``host_sclk``
     - SPI clock
     - low, not used
     - low, not used
     - as functional
   * - ``host_cs_n``
     - SPI select
     - scan enable, high
     - scan enable, low
     - as functional
   * - ``host_io[3:0]``
     - SPI data, driven by the chip in the data phase of a READ
     - input, not driven by the chip
     - input, not driven by the chip, may be driven by the tester
     - as functional
   * - ``host_irq``
     - interrupt
     - follows the scan data
     - follows the scan data
     - as functional
   * - ``psram_ck``
     - CLK/4 during a burst, low between bursts
     - low
     - low
     - as functional
   * - ``psram_ce_n``
     - low during a burst
     - high
     - high
     - as functional
   * - ``psram_dq[15:0]``, ``psram_dqs[1:0]``
     - driven by the chip for the command of each burst and through a write
     - input, not driven by the chip
     - input, not driven by the chip, may be driven by the tester
     - as functional
   * - ``panel_data[7:0]``
     - pixel bits 0 to 7
     - scan inputs, not driven by the chip
     - not driven by the chip, not used
     - as functional
   * - ``panel_data[15:8]``
     - pixel bits 8 to 15
     - scan outputs
     - scan outputs
     - as functional
   * - ``panel_pclk``, ``panel_hsync``, ``panel_vsync``, ``panel_de``
     - panel timing
     - follow the scan data
     - follow the scan data
     - as functional
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - TAP
     - TCK and TMS low, TDI at either level
     - TCK and TMS low, TDI at either level
     - TAP
   * - ``jtag_trst_n``
     - TAP reset
     - high
     - high
     - high
   * - ``jtag_tdo``
     - driven in Shift-IR and Shift-DR
     - not driven
     - not driven
     - as functional

In test mode the output enables of ``host_io``, ``psram_dq`` and ``psram_dqs``
are held off, ``psram_ce_n`` is held high and ``psram_ck`` low, whatever the
scan flops hold. These 22 pins are inputs, and a PSRAM on the board stays
deselected with CK low for as long as test mode lasts. The tester's rule for
driving them is given in the Veneer-G2D integration notes, section Shift and
capture. In release 1.0 the three output enables came from scan flops in test
mode, so the chip could drive these pins in shift and capture, and
``psram_ck`` and ``psram_ce_n`` followed the scan data.

When test mode ends, the pins return to the functional logic, which holds what
the last scan load left until ``rst_n`` is pulsed. The exit that keeps the
pins quiet is given in the integration notes, section Test mode.

In MBIST the pins follow the functional logic. With the units idle, as MBIST
requires, ``host_io``, ``psram_dq`` and ``psram_dqs`` are not driven,
``psram_ce_n`` is high, ``psram_ck`` is low and the panel outputs are at their
disabled levels with PCLK running. Test mode does not hold the pins here, because MBIST may be
started during operation (section `Requests that meet`_), when a PSRAM burst
or a host transfer can be in progress. Holding CE_N high or the enables off
would then cut a burst midway and break the PSRAM protocol.

TAP
===

The TAP follows IEEE 1149.1 without a boundary-scan register. It is reset by
``jtag_trst_n`` low, or by five rising edges of TCK with TMS high, and never
by ``rst_n``. Reset selects the IDCODE instruction. The instruction register is
four bits, shifted least significant bit first, and captures 0b0001.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 14 14 18 54

   * - Code
     - Name
     - Data register
     - Effect
   * - 0b0001
     - IDCODE
     - IDCODE, 32 bits
     - none
   * - 0b0100
     - SCAN
     - BYPASS
     - test mode (scan) from Update-IR, provided an Update-IR has followed the
       last low ``rst_n``, until another instruction is loaded, the TAP is
       reset or ``rst_n`` goes low
   * - 0b0101
     - MBIST
     - MBIST, 12 bits
     - starts and reads memory test
   * - 0b1111 and all other codes
     - BYPASS
     - BYPASS, 1 bit
     - none

IDCODE captures 0xBD2D0001, which is version 0xB, part number 0xD2D0,
manufacturer code 0x000 and bit 0 set. Revision 1.4 captured 0xAD2D0001
(version 0xA), revision 1.3 0x9D2D0001 (version 0x9), revision 1.2 0x8D2D0001
(version 0x8), revision 1.1 0x7D2D0001 (version 0x7) and release 1.0
0x6D2D0001 (version 0x6). The host reads the same value from CHIP_ID. BYPASS
captures 0.

From revision 1.3 on, test mode is a register that loads the decode of SCAN
at Update-IR, on the same falling TCK edge as the instruction, and clears in
Test-Logic-Reset, at ``jtag_trst_n`` low and at ``rst_n`` low. It changes once
for each entry and exit, and no change of instruction can pulse it. The
paragraph below holds for revisions 1.0 to 1.2.

The decode of SCAN is not registered. An Update-IR that changes the
instruction between two codes around 0b0100, such as 0b0110 to 0b0101, can
therefore set test mode for a few gate delays. For that time ``psram_ce_n``
can rise, ``psram_ck`` fall and the output enables of ``host_io``,
``psram_dq`` and ``psram_dqs`` turn off. A change between two codes with bit 0
set (IDCODE, MBIST and 0b1111) cannot pass through 0b0100. The weakness was
present in release 1.0, where the same pulse reached the clock and reset muxes
of test mode, and is not fixed.

.. list-table:: MBIST register
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - running
     - captured: a run is in progress. Updated: 1 starts a run when none is
       in progress. A start whose Update-DR comes while ``rst_n`` is low, or
       at the first rising TCK edge after it rises, is dropped.
   * - 1
     - done
     - a run has completed since the last start. A read from the start until
       the new run has ended, also one that captures right after the
       starting Update-DR, gives 0x000 or 0x001.
   * - 2 to 10
     - fail[8:0]
     - one bit per macro, valid when done is 1 (zero otherwise)
   * - 11
     - pass
     - done is 1 and no fail bit is set

The fail bits are in this order: 0 ``u_host.u_dl_fifo``, 1
``u_blend.u_fb_way0``, 2 ``u_blend.u_fb_way1``, 3 to 6 ``u_texture.u_bank0`` to
``u_bank3``, 7 ``u_texture.u_clut``, 8 ``u_memport.u_line_fifo``. A passing run
reads 0x802. Bits 1 to 11 are ignored on update. A status read must shift in a
zero at bit 0 to avoid starting another run.

A run needs no TCK edge after the Update-DR that starts it, so TCK may stop in
Run-Test/Idle while it runs. After a start dropped during ``rst_n``, the next
start whose Update-DR comes at the second rising TCK edge after ``rst_n`` rises
or later runs. Revision 1.3 and earlier could show the previous run's result
right after a start, lost a start that no TCK edge saw running, and ignored
every start after one given during ``rst_n`` until ``jtag_trst_n``.

A run tests each port of all nine macros with March C- on a solid and a
checkerboard background (0x55555555 at even addresses and 0xAAAAAAAA at odd
ones) and takes about 10,260 ``clk`` cycles. While it runs, functional
accesses to the macros are dropped and their contents are overwritten. The
units must therefore be idle.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Two pixels in one framebuffer word (neighbouring RGB565 pixels)
     - Each writes its own half word. Neither waits and both results stay.
   * - One pixel written again while its earlier write is in flight
     - The later pixel waits and takes the earlier result. Pixels behave as if
       blended one at a time in drawing order.
   * - Cache read and write of one word in the same cycle
     - The read waits one cycle. Results are unchanged.
   * - REG after DRAW
     - REG waits until texture and blend have taken the DRAW's setup item. The
       DRAW uses only values written before it.
   * - DRAW after DRAW
     - The raster unit takes the second DRAW when it has stepped the first
       box. Pixel order is kept.
   * - CLUT_LOAD against texture fills
     - The barrier lets all earlier pixels finish and no fill is in flight.
       Later fills use the new entries, because the texture cache is
       invalidated.
   * - TEX_SETUP against cached texels
     - Barrier, new descriptor, then the texture cache and the RLE decoder
       start empty.
   * - FLUSH against pixels in flight
     - The barrier puts all earlier pixels into the cache first. FLUSH ends
       only when the last write-back has completed at the PSRAM.
   * - FLUSH against scanout
     - The order is free. Write-backs and scanout bursts interleave, and a
       line read before its write-back shows the older data. SCAN_BASE
       written after a FLUSH shows a complete buffer from the next frame.
   * - FLUSH against texture fills
     - The barrier leaves no fill in flight, and the texture cache is
       invalidated. A surface drawn before a FLUSH can be used as a texture
       after it.
   * - Texture fills from a surface drawn without a FLUSH since
     - Fills read the PSRAM only. Whether drawn pixels are seen depends on
       evictions, and the result is undefined.
   * - MEM_WRITE against the caches
     - Earlier drawing is written back first, and MEM_WRITE data wins where
       they overlap. Both caches are empty afterwards, and later pixels and
       fills see the written words.
   * - MEM_WRITE or write-backs against scanout
     - The order is free, with each burst whole.
   * - Two memory requests in one cycle
     - The arbiter's priority decides, and each burst is served whole.
   * - WRITE words against a full FIFO
     - The word is dropped and ERR_OVERFLOW is set.
   * - READ against earlier WRITE transfers
     - Each word of an earlier transfer is already in the FIFO or executed,
       and FIFO_FREE and BUSY count it.
   * - CLEAR and an error event in the same cycle
     - The error bit stays set.
   * - CLEAR while a primitive is drawing
     - Both counters restart from zero. The primitive's span is added later,
       either whole or from the CLEAR (order free).
   * - SCAN_BASE written in the cycle of a frame start
     - The new value applies from this frame or the next (order free).
   * - FRAME_COUNT read as it increments
     - Either value.
   * - IRQ packet
     - IRQ_COUNT counts it when all earlier pixels are in the framebuffer
       cache, not yet in the PSRAM. A FLUSH before the IRQ makes the results
       visible.
   * - IRQ packet and CLEAR in the same cycle
     - The packet is counted and stays pending.
   * - STATUS read and CLEAR in the same cycle
     - The CLEAR acknowledges the earlier read, and the new read records
       what is left after it.
   * - SCAN instruction during operation
     - Test mode starts at Update-IR and functional operation stops.
       ``psram_ce_n`` goes high and ``psram_ck`` low at once, and a PSRAM
       burst in progress is cut off. The words of a write burst cut off this
       way are undefined in the PSRAM. The chip stops driving ``host_io``, so
       the host reads the level that the board gives these pins for the rest
       of a READ. ``host_cs_n`` is the scan enable in test mode, and the host
       port takes no transfer until test mode has ended and ``rst_n`` has
       been pulsed. ``host_irq`` follows the scan data.
   * - MBIST during operation
     - Functional accesses to the macros are dropped and their contents lost.
       The PSRAM and host pins keep following the functional logic, so a
       burst or transfer in progress keeps to its protocol, but the data that
       it moves through a macro is lost. ``rst_n`` must be pulsed before
       functional use.
   * - MBIST start while a run is in progress
     - Ignored. The run in progress continues, and its result is read as
       that of the latest start.
   * - ``jtag_trst_n`` during an MBIST run
     - The run continues and its status can be read after loading MBIST
       again.
   * - ``rst_n`` during an MBIST run
     - The run stops. The register then reads running 0 and done 0.
