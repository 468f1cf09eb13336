"""Textured triangle and circle, and back-to-back small primitives that share framebuffer words."""

import random

from display_list import *

case = Case("hazards")
case.watchdog(3000)
noise = random.Random(7)

framebuffer = 0x010000
stride = 128
argb_surface = 0x018000
argb_stride = 256
texture = 0x200000
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(64 * 64)]))
case.preload(argb_surface, texel_bytes([noise.getrandbits(32) for _ in range(64 * 16)], 4))
case.preload(texture, rgb565_bytes([x << 11 | (2 * y) << 5 | (x ^ y) & 31
                                    for y in range(32) for x in range(32)]))

case.check("hazards_setup")
case.idle()
case.send(small_panel(framebuffer, stride, width=64, height=32))
case.send(surface(framebuffer, stride), tex_setup(texture, tex_format(64, model.FORMAT_RGB565), tex_size(32, 32)),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(ONE, ZERO), alpha=(ONE, ZERO)), 0, 0xFF))

# the triangle (31,0) (31,31) (0,31) at du/dx = 1: row 10 starts at x = 21, and its texel must be u = 21
case.check("hazards_textured_triangle")
a, b, c = half_plane(31, 0, 0, 31, 31, 31)
case.send(box(0, 0, 32, 32), mapping(0.0, 0.0), limiter(0, c + 0.5, a, b),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b1, threshold=True)), draw())

case.check("hazards_textured_circle")
case.send(box(32, 0, 32, 32), mapping(0.0, 0.0), circle(0, 15.5, 15.5, 14.0),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b11, quad=0b1)), draw())
case.send(box(32, 32, 32, 32), mapping(31.0, 0.5, dudx=-1.0, dvdx=0.25, dudy=0.25, dvdy=0.9),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(SRC_ALPHA, INV_SRC_ALPHA))),
          circle(0, 15.5, 15.5, 12.0), reg(model.RASTER_CTRL, raster_ctrl(enable=0b11, quad=0b1)), draw())

# small primitives sent back to back, each blending over the one before in the same or a neighbouring word
case.check("hazards_adjacent_dots")
dots = []
half = pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA), alpha=(ONE, ZERO))
dots += reg(model.PIXEL_CTRL, half, 0xFFFF8040, 0x80)
dots += reg(model.RASTER_CTRL, raster_ctrl())
for x, y, width, height in [(11, 40, 2, 2), (9, 40, 2, 2), (10, 40, 2, 2), (10, 41, 1, 1), (11, 41, 1, 1), (12, 40, 3, 1),
                            (13, 40, 1, 2), (14, 41, 2, 2), (15, 42, 1, 1), (16, 42, 2, 1), (16, 42, 2, 1), (17, 43, 1, 1)]:
    dots += box(x, y, width, height) + draw()
for step in range(24):
    x = 20 + noise.randrange(12)
    y = 40 + noise.randrange(6)
    dots += reg(model.CONST_COLOR, noise.getrandbits(32)) + box(x, y, 1 + noise.randrange(3), 1 + noise.randrange(2)) + draw()
case.send(dots)

# one word per pixel, and dots that straddle a 32-byte line
case.check("hazards_line_edges")
dots = surface(argb_surface, argb_stride) + reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA),
                                                                             alpha=(ONE, INV_SRC_ALPHA)), 0x80FF00FF, 0xC0)
for x in (6, 7, 8, 7, 6, 15, 16, 14, 15, 23, 24, 22, 23, 31, 32, 30):
    dots += box(x, 3, 2, 2) + draw()
dots += box(0, 8, 64, 1) + draw() + box(1, 8, 62, 1) + draw() + box(3, 8, 1, 1) + draw()
case.send(dots)

# long blended rows: every pixel reads the word that the one before writes
case.check("hazards_forwarding_rows")
case.send(surface(framebuffer, stride), reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA)), 0xFF30C0F0, 0x90),
          box(0, 48, 64, 4), draw(), box(1, 49, 62, 2), draw(), box(0, 50, 64, 1), draw())

case.check("hazards_image")
case.send(flush())
case.idle()
case.check_memory(framebuffer, 64 * stride)
case.check_memory(argb_surface, 16 * argb_stride)
case.check_frame()
case.check_status()

main(case, "gen_hazards.py")
