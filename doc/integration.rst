============================
Veneer-G2D integration notes
============================

Veneer-G2D needs a 133 MHz clock, a reset, a microcontroller on quad SPI, one
x16 DDR PSRAM and an 800x480 RGB565 panel. A JTAG port gives access to scan
and memory test. The pins, registers and timing are specified in the
Veneer-G2D interface specification. These notes give what a board and a test
house must provide.

Supplies
========

The core runs from 1.2 V on ten pads (five VDD, five VSS) and the I/O from
3.3 V on six pads (three IOVDD, three IOVSS). All signal pins are 3.3 V CMOS
pins, and the PSRAM and the panel must have 3.3 V I/O.

Board requirements
==================

* No pin sees more than 10 pF. The timing budgets assume it.
* ``clk`` runs at up to 133 MHz. Only its rising edges are used, and its
  jitter must stay within the 0.2 ns setup uncertainty.
* ``rst_n`` is held low at power-up until the supplies and ``clk`` are stable.
  The core leaves reset two ``clk`` edges after ``rst_n`` rises.
* ``jtag_trst_n`` must be held low at power-up, by a pull-down or a driver,
  and on boards without a JTAG connection it is tied low. The TAP is not reset
  by ``rst_n``. If TRST_N floats or is pulled up, the instruction register can
  power up holding SCAN. Test mode then still needs an Update-IR after the
  last ``rst_n``, so the chip starts normally (design review C1), but the TAP
  state is undefined until TRST_N or five TCK cycles with TMS high.
* The pads have no pull resistors, and each input needs a defined level from
  the board. Pull ``host_cs_n`` up to keep the port deselected while the host
  boots, ``host_sclk`` and ``jtag_tck`` down, and ``jtag_tms`` and
  ``jtag_tdi`` up. ``host_io`` floats between transfers and needs pull-ups
  unless the host drives it. ``psram_dq`` and ``psram_dqs`` are driven by
  neither side between bursts and need weak pull-downs or a keeper in the
  device.
* ``host_irq`` is a level, active high, on a 4 mA pad. Its edges take about
  14 ns at 10 pF.
* ``jtag_tdo`` is driven only in Shift-IR and Shift-DR. A pull-up gives it a
  level otherwise.

Host
====

The host uses quad SPI in mode 0 at up to 50 MHz and keeps CS_N high for at
least 40 ns between transfers. After a reset it reads STATUS until READY
(bit 31) is set. A transfer started earlier may be dropped whole. It keeps the
display-list FIFO from overflowing by writing no more words than FIFO_FREE
last reported.

A typical start is as follows.

1. Release ``rst_n`` and read STATUS until READY is set.
2. Write the panel timing with a REG packet, with H_FRONT = 168 for 60 Hz on
   an 800x480 panel, then SCAN_BASE, SCAN_STRIDE and PANEL_CTRL.
3. Load textures with MEM_WRITE, palettes with CLUT_LOAD, and select a
   texture with TEX_SETUP.
4. Draw. End a frame with FLUSH and IRQ, wait for ``host_irq``, send CLEAR,
   and then point SCAN_BASE at the finished buffer.

Drawing results reach the PSRAM, and so the panel, only through a FLUSH or
through evictions. IRQ alone only guarantees that all earlier pixels have
reached the framebuffer cache.

Keeping TEX_BASE, the texture stride, SCAN_BASE, SCAN_STRIDE and MEM_WRITE
addresses at multiples of 64 bytes keeps each PSRAM burst inside one 64-byte
block (framebuffer lines are aligned already). That is needed only for a device that adds latency at page
boundaries.

PSRAM
=====

The memory controller assumes a device with the properties below. It sends no
command beyond read and write, and the device must power up in this mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Requirement
   * - Organization
     - x16 DDR, 16 MB, byte addresses on 24 bits
   * - Clock
     - CK at 33.25 MHz (CLK/4), low while CE# is high
   * - Command
     - {command, address[23:16]} on the first rising CK edge and
       address[15:0] on the first falling edge. 0xA0 reads, 0x20 writes.
   * - Latency
     - four CK from the command cycle to the first data beat, fixed for reads
       and writes, with no extra latency anywhere inside a burst of up to 64
       bytes. DQS is not used to signal latency.
   * - Data
     - two beats per CK, word bits [15:0] first, DQ[7:0] carrying the lower
       byte
   * - Write mask
     - DQS[0] = 1 masks DQ[7:0] of a beat, DQS[1] = 1 masks DQ[15:8]
   * - Read timing
     - each beat valid at most 6.5 ns after its CK edge at the chip's pins and
       held until after the next edge
   * - Write timing
     - DQ, DQS and CE# are valid at the chip's pins at least 6.0 ns before each
       CK edge and change about one ``clk`` (7.5 ns) after it. The device's
       setup and hold and the board's CK-to-DQ skew must fit in that window.
   * - CE# timing
     - low for at most 647 ns per burst, high for at least one CK (30 ns)
       between bursts. Refresh must be hidden within these times.

Panel
=====

The panel runs in DE mode and samples on the rising edge of ``panel_pclk``
(33.25 MHz). Data, DE and the syncs are valid at least 13 ns before each rising
edge and change about one ``clk`` after it. ``panel_data`` carries red in
[15:11], green in [10:5] and blue in [4:0]. The sync polarities are set in
PANEL_CTRL. PCLK keeps running while the panel is disabled.

JTAG
====

TCK runs at up to 20 MHz. TDO changes on the falling edge of TCK and the
tester strobes it at the next falling edge. At 20 MHz a strobe on the rising
edge is not met. A tester that must strobe on the rising edge runs TCK at
10 MHz or less, which leaves 30 ns against its 20 ns budget.

The TAP has IDCODE (0x6D2D0001), BYPASS, SCAN and MBIST, and no boundary-scan
register. EXTEST and SAMPLE/PRELOAD decode as BYPASS. The part cannot take
part in a board interconnect test, and its pins are not observable through the
TAP.

Scan test
=========

The chip has eight scan chains with 8,191 scan flops in all, 1,023 to 1,025
in each chain. One load of the longest chain takes 41.0 us at 25 MHz. The
order of each chain comes with the routed netlist of the hand-off views, and
twelve lockup latches are part of chains 0 to 4, two in each and four in
chain 3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - Entry
     - pulse ``jtag_trst_n``, load SCAN (0b0100) and pass Update-IR. TCK may
       then stop. Test mode lasts until another instruction is loaded or the
       TAP is reset.
   * - Scan clock
     - ``clk`` at 25 MHz in shift and capture
   * - Scan enable
     - ``host_cs_n``, 1 to shift and 0 to capture
   * - Scan inputs
     - chain i starts at ``panel_data[i]``, i = 0 to 7
   * - Scan outputs
     - chain i ends at ``panel_data[8 + i]``
   * - Input timing
     - inputs may change 0 to 16 ns after a ``clk`` rising edge
   * - Output timing
     - outputs are valid 16 ns before the next ``clk`` rising edge (24 ns after
       the edge at 25 MHz)
   * - Reset
     - ``rst_n`` has no effect in test mode and is kept high. The core resets are
       held inactive, which leaves each scanned flop under scan control.
   * - Not scanned
     - the TAP controller and instruction register (about 14 flops on TCK)
   * - Memories
     - the nine SRAM macros are disabled in test mode (MEN, BIST_MEN and BIST_EN
       low) and are treated as black boxes. MBIST tests them.
   * - Exit
     - pulse ``jtag_trst_n``, then pulse ``rst_n`` before functional use,
       because the core holds the last scan state

All clock gates are open in test mode and all scan flops are on ``clk``. The
host SPI flops and the TAP data registers reach it through test clock muxes.
Lockup latches sit wherever a chain passes between those clock trees.

MBIST
=====

MBIST runs March C- with solid and checkerboard backgrounds on each port of
all nine macros in about 10,260 ``clk`` cycles. In the simulation of the
routed netlist through the TAP, a passing status was read 10,535 ``clk``
cycles after the start, polling included.

1. Keep the chip idle (no display-list traffic) and the panel disabled, with
   ``clk`` at 133 MHz and ``rst_n`` high.
2. Reset the TAP with ``jtag_trst_n`` or with five TCK cycles with TMS high.
3. Load the instruction MBIST (0b0101).
4. Scan 12 bits into the data register with bit 0, the first bit shifted, set
   to 1 and the rest 0. Update-DR starts the run.
5. Wait at least 10,300 ``clk`` cycles (78 us at 133 MHz), for example 1,600
   TCK cycles at 20 MHz in Run-Test/Idle.
6. Scan 12 zeros into the data register and read the captured value. 0x802
   (pass and done) means that all macros passed. Otherwise the fail bits name the
   macros in the table below. A status read must shift in a zero at bit 0, or
   it starts another run.
7. Pulse ``rst_n`` before functional use, because the test has overwritten
   all macros while the caches and FIFOs still hold their old state.

A TAP reset never starts a run, because a run starts only on a held request
that the running flag acknowledges (design review C2).

.. list-table:: Fail bits
   :header-rows: 1
   :widths: 20 40 40

   * - Register bit
     - Macro
     - Use
   * - 2
     - ``u_host.u_dl_fifo``
     - display-list FIFO
   * - 3
     - ``u_blend.u_fb_way0``
     - framebuffer cache way 0
   * - 4
     - ``u_blend.u_fb_way1``
     - framebuffer cache way 1
   * - 5 to 8
     - ``u_texture.u_bank0`` to ``u_bank3``
     - texture banks
   * - 9
     - ``u_texture.u_clut``
     - CLUT
   * - 10
     - ``u_memport.u_line_fifo``
     - scanout line FIFO

Hand-off views
==============

``make views`` writes the views of the routed chip to ``build/views/``. Each
timing model is written in a session of its own corner, so that it carries
that corner's delays.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``g2d_chip.gds``
     - layout with seal ring and fill
   * - ``g2d_chip.lef``
     - abstract
   * - ``g2d_chip_slow.lib``, ``g2d_chip_fast.lib``
     - timing models at the slow and fast corners
   * - ``g2d_chip.v``
     - routed netlist, with the scan chains in their stitched order
   * - ``g2d_chip_slow.spef``, ``g2d_chip_fast.spef``
     - extracted parasitics at the slow and fast corners
   * - ``g2d_chip.sdc``
     - constraints of the functional mode

``make signoff`` runs the sign-off
command, then the scan-shift and MBIST simulations on the routed netlist and
the project's own checks. Its results are given in the Veneer-G2D design
specification, section Sign-off status.
