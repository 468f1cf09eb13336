"""Blend factors on both framebuffer formats, saturation, and framebuffer and texture cache evictions."""

import random

from display_list import *

case = Case("blend")
case.watchdog(4000)
noise = random.Random(13)

argb_surface = 0x040000
argb_stride = 256
framebuffer = 0x010000
stride = 128
texture = 0x200000
tall_texture = 0x210000
wide_texture = 0x280000
case.preload(argb_surface, texel_bytes([noise.getrandbits(32) for _ in range(64 * 32)], 4))
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(64 * 32)]))
case.preload(texture, texel_bytes([noise.getrandbits(32) for _ in range(16 * 16)], 4))
case.preload(tall_texture, texel_bytes([noise.getrandbits(32) for _ in range(4 * 64)], 4))
case.preload(wide_texture, bytes(noise.getrandbits(8) for _ in range(1024 * 32)))

case.check("blend_setup")
case.idle()
case.send(small_panel(framebuffer, stride, width=64, height=32))
a, b, c = half_plane(0, 7.3, 8, 0, 8, 8)
case.send(surface(argb_surface, argb_stride, argb=True), tex_setup(texture, tex_format(64, 0), tex_size(16, 16)),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b1)), limiter(0, c, a, b), mapping(0.0, 0.0))

# each of the four factor fields takes every code, over a destination with its own alpha
case.check("blend_factors_argb8888")
packets = []
for step in range(8):
    codes = [(step + shift) % 8 for shift in range(4)]
    control = pixel_ctrl(texture=True, color=(codes[0], codes[1]), alpha=(codes[2], codes[3]))
    packets += reg(model.PIXEL_CTRL, control, 0, 0x30 + 0x1A * step) + box(8 * step, 0, 8, 8) + draw()
for step in range(8):
    control = pixel_ctrl(texture=step % 2 == 0, color=(7 - step, step), alpha=(step, (3 * step) % 8))
    packets += reg(model.PIXEL_CTRL, control, noise.getrandbits(32), noise.getrandbits(8)) + box(8 * step, 8, 8, 8) + draw()
case.send(packets)

case.check("blend_saturation")
case.send(reg(model.RASTER_CTRL, raster_ctrl()), reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ONE), alpha=(ONE, ONE)), 0xC0A0E0F0, 0xFF),
          box(0, 16, 32, 4), draw(), draw())

case.check("blend_factors_rgb565")
packets = surface(framebuffer, stride)
for step in range(8):
    control = pixel_ctrl(texture=True, color=(step, (step + 5) % 8), alpha=(ONE, ZERO))
    packets += reg(model.PIXEL_CTRL, control, 0, 0xFF - 0x1C * step) + box(8 * step, 0, 8, 8) + draw()
case.send(packets)

# five rows 1,024 bytes apart share one set of the two-way framebuffer cache
case.check("blend_eviction")
packets = surface(argb_surface, 1024, argb=True) + reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA),
                                                                                   alpha=(ONE, ZERO)), 0x80FFFFFF, 0xFF)
for repeat in range(2):
    for row in (0, 1, 2, 3, 4, 1, 3):
        packets += reg(model.CONST_COLOR, noise.getrandbits(32)) + box(8 * repeat, row, 8, 1) + draw()
case.send(packets)

# texels 16 rows apart share a texture cache set
case.check("blend_texture_conflicts")
case.send(surface(framebuffer, stride), tex_setup(tall_texture, tex_format(16, 0), tex_size(4, 64)),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(ONE, ZERO), alpha=(ONE, ZERO))),
          mapping(0.0, 0.0, dudx=0.5, dvdx=16.0, dudy=0.0, dvdy=1.0), box(0, 16, 8, 16), draw(),
          mapping(0.25, 0.5, dudx=0.5, dvdx=16.0, dudy=0.0, dvdy=1.0),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(ONE, ZERO), alpha=(ONE, ZERO))),
          box(8, 16, 8, 16), draw())

# each strip after the first shares cache sets with the one before and differs from it in one tag bit
case.check("blend_texture_tag_aliases")
packets = (surface(argb_surface, argb_stride, argb=True) + tex_setup(wide_texture, tex_format(1024, model.FORMAT_A8), tex_size(1024, 32))
           + reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(ONE, ZERO), alpha=(ONE, ZERO)), 0xFF3080C0, 0xFF))
offsets = [(0, 0)]
for alias in [(64, 0), (128, 0), (256, 0), (512, 0), (0, 16)]:
    offsets += [alias, (0, 0)]
for strip, (du, dv) in enumerate(offsets):
    u0 = 32.25 + du
    packets += mapping(u0, 2.5 + dv) + box(5 * (strip % 11) + 4, 24 + 4 * (strip // 11), 5, 3) + draw()
    packets += mapping(u0 + 16.0, 2.5 + dv) + box(5 * (strip % 11) + 4, 28 + 4 * (strip // 11), 5, 3) + draw()
case.send(packets)

case.check("blend_image")
case.send(flush())
case.idle()
case.check_memory(argb_surface, 32 * argb_stride)
for row in range(5):
    case.check_memory(argb_surface + row * 1024, 64)
case.check_memory(framebuffer, 32 * stride)
case.check_frame()
case.check_status()

main(case, "gen_blend.py")
