"""Cycle counts across texture fills, odd panel widths, the lines that scanout reads, and the pace of RLE streams."""

import random

from display_list import *

OP_REG_AT_LEAST = 0x21
OP_READ_WINDOW = 0x22
OP_STREAM_WATCH = 0x23
OP_STREAM_CHECK = 0x24

case = Case("pacing")
case.watchdog(2000)
noise = random.Random(23)

framebuffer = 0x010000
stride = 256
texture = 0x200000
rle_base = 0x300000
panel_base = 0x040000
panel_stride = 128

# one row of 128 pixels, its RGB565 texture in eight cache lines, and an A8 RLE stream 1024 texels wide
width = 128
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(8 * width)]))
case.preload(texture, texel_bytes([noise.getrandbits(16) for _ in range(width)], 2))
rle, _ = rle_stream([("raw", [noise.getrandbits(8) for _ in range(128)]) for _ in range(8)], 1)
case.preload(rle_base, rle)
case.preload(panel_base, rgb565_bytes([noise.getrandbits(16) for _ in range(8 * panel_stride // 2)]))

case.check("pacing_setup")
case.idle()
case.check_status()

# The row is first drawn untextured so that every pixel hits the framebuffer cache. Each of the
# eight texture fills is then a separate burst of 4 x 8 + 26 clk, and the span runs from the
# first fill to the last one at least.
case.check("pacing_span_over_fills")
case.send(surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()),
          reg(model.PIXEL_CTRL, pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA)), 0xFF336699, 0x80),
          box(0, 0, width, 1), draw())
case.send(reg(model.RASTER_CTRL, raster_ctrl(enable=1, threshold=True)), limiter(0, -1.0, 0.0, 0.0),
          box(0, 0, 1, 1), draw())
case.idle()
case.clear()
case.send(reg(model.RASTER_CTRL, raster_ctrl()),
          tex_setup(texture, tex_format(2 * width, model.FORMAT_RGB565), tex_size(width, 1)),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(SRC_ALPHA, INV_SRC_ALPHA)), 0, 0xA0),
          mapping(0.0, 0.0), box(0, 0, width, 1), draw(), flush())
case.idle()
case.check_register(0x04)
case.op(OP_REG_AT_LEAST, 0x05, (width // 16 - 1) * (4 * 8 + 26))
case.check_memory(framebuffer, 2 * width)

# 33 pixels make a line of 17 words, the last one half shown
case.check("pacing_odd_width_lines")
lines = 8
line_bytes = 4 * ((33 + 1) // 2)
case.op(OP_READ_WINDOW, 0, panel_base, panel_base + (lines - 1) * panel_stride + line_bytes)
case.start_panel(small_panel(panel_base, panel_stride, width=33, height=lines), 0)
case.frame_count(3)
case.op(OP_READ_WINDOW, 0, 0, 0)
case.send(small_panel(panel_base, panel_stride, width=33, height=lines, enable=False))
case.idle()
case.check_status()

# Skipping to u = 960 decodes 60 full bursts of raw A8 texels, one byte a clock, and each burst
# is requested once the previous one is used up.
case.check("pacing_rle_stream")
case.send(tex_setup(rle_base, tex_format(1024, model.FORMAT_A8, rle=True), tex_size(1024, 1)),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(SRC_ALPHA, INV_SRC_ALPHA)), 0xFF20C060, 0xFF),
          mapping(960.0, 0.0), box(0, 4, 16, 1))
case.idle()
case.op(OP_STREAM_WATCH)
case.send(draw())
case.idle()
case.op(OP_STREAM_CHECK, 16, 50)
case.send(flush())
case.idle()
case.check_memory(framebuffer + 4 * stride, 32)
case.check_status()

main(case, "gen_pacing.py")
