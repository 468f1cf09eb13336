"""Barriers and cache invalidation: palette swaps, render to texture, FLUSH, MEM_WRITE and TEX_SETUP."""

import random

from display_list import *

case = Case("barriers")
case.watchdog(5000)
noise = random.Random(11)

framebuffer = 0x010000
stride = 128
indexed = 0x200000
render_target = 0x300000
first_texture = 0x201000
second_texture = 0x202000
rle_texture = 0x203000
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(64 * 64)]))
case.preload(indexed, bytes(noise.getrandbits(8) for _ in range(64 * 16)))
case.preload(render_target, texel_bytes([noise.getrandbits(32) | 0xFF000000 for _ in range(16 * 16)], 4))
case.preload(first_texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))
case.preload(second_texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))
rle, _ = rle_stream([("raw", [noise.getrandbits(16) for _ in range(20)]), ("run", 40, 0x1234), ("raw", [0xFFFF] * 4)], 2)
case.preload(rle_texture, rle + bytes(len(rle) % 2))

first_palette = [noise.getrandbits(32) for _ in range(256)]
second_palette = [noise.getrandbits(32) for _ in range(256)]
copy = pixel_ctrl(texture=True, color=(ONE, ZERO), alpha=(ONE, ZERO))

case.check("barriers_setup")
case.idle()
case.send(small_panel(framebuffer, stride, width=64, height=32))
case.send(surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()), reg(model.PIXEL_CTRL, copy, 0, 0xFF),
          mapping(0.0, 0.0))

case.check("barriers_palette_swap")
case.send(tex_setup(indexed, tex_format(64, model.FORMAT_I8), tex_size(64, 16)),
          clut_load(0, first_palette), box(0, 0, 16, 16), draw(),
          clut_load(0, second_palette), box(16, 0, 16, 16), draw())

# the first rectangle misses on every segment, so its late fills would see the second palette
case.check("barriers_clut_behind_miss")
case.send(tex_setup(indexed, tex_format(64, model.FORMAT_I8), tex_size(64, 16)),
          clut_load(0, first_palette), box(0, 16, 64, 8), mapping(0.0, 0.0, dudx=1.0, dvdy=2.0), draw(),
          clut_load(0, second_palette), box(0, 24, 64, 8), draw(), mapping(0.0, 0.0))

case.check("barriers_render_to_texture")
case.send(tex_setup(render_target, tex_format(64, model.FORMAT_ARGB8888), tex_size(16, 16)),
          box(32, 0, 16, 16), draw(),
          surface(render_target, 64, argb=True), reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA)), 0xFF00FF80, 0xB0),
          box(2, 2, 12, 9), draw(),
          flush(),
          surface(framebuffer, stride), reg(model.PIXEL_CTRL, copy), box(48, 0, 16, 16), draw())

case.check("barriers_tex_setup_invalidates")
case.send(tex_setup(first_texture, tex_format(32, model.FORMAT_ARGB8888), tex_size(8, 8)), box(32, 16, 8, 8), draw(),
          tex_setup(second_texture, tex_format(32, model.FORMAT_ARGB8888), tex_size(8, 8)), box(40, 16, 8, 8), draw(),
          tex_setup(rle_texture, tex_format(0, model.FORMAT_RGB565, rle=True), tex_size(16, 4)), box(48, 16, 16, 4), draw(),
          tex_setup(rle_texture, tex_format(0, model.FORMAT_RGB565, rle=True), tex_size(16, 4)), box(48, 20, 16, 4), draw())

case.check("barriers_mem_write_texture")
loaded = [noise.getrandbits(32) for _ in range(64)]
case.send(tex_setup(first_texture, tex_format(32, model.FORMAT_ARGB8888), tex_size(8, 8)), box(32, 24, 8, 8), draw(),
          mem_write(first_texture, loaded), box(40, 24, 8, 8), draw())

# pixels still dirty in the framebuffer cache are written back before MEM_WRITE lands over them
case.check("barriers_mem_write_over_dirty")
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO)), 0xFFFF0000), box(0, 32, 32, 4), draw(),
          mem_write(framebuffer + 33 * stride + 8, [0x12345678, 0x9ABCDEF0, 0x0F0F0F0F]),
          reg(model.PIXEL_CTRL, pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA)), 0xFF0000FF, 0x80), box(4, 33, 24, 2), draw())

# host_irq rises only after the write-back of every earlier pixel has finished in PSRAM
case.check("barriers_flush_complete")
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA)), 0xFF40FF40, 0x70), box(0, 36, 64, 28), draw(),
          flush(), irq())
case.wait_irq()
case.check_memory(framebuffer, 64 * stride)
case.idle()
case.check_status()
case.clear()

# Only the lines of sets 0 and 31 are dirty, so the write-back scan passes 61 clean entries between
# its two bursts, and a request that did not wait for the end of the scan would be served in that gap.
# The long box covers nothing and lets every later word reach the FIFO before the barrier clears.
first_line = box(0, 0, 8, 1)
last_line_address = framebuffer + 7 * stride + 96
last_line = box(48, 7, 16, 1)
empty_box = (reg(model.RASTER_CTRL, raster_ctrl(enable=1, threshold=True)) + limiter(0, -1.0, 0.0, 0.0)
             + box(0, 100, 2048, 2) + draw() + reg(model.RASTER_CTRL, raster_ctrl()))

case.check("barriers_mem_write_behind_clean_lines")
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO)), 0xFF00FF00), first_line, draw(), last_line, draw(),
          empty_box, mem_write(last_line_address, [noise.getrandbits(32) for _ in range(8)]))
case.idle()
case.check_memory(framebuffer, 8 * stride)

case.check("barriers_texture_behind_flush")
case.send(tex_setup(last_line_address, tex_format(stride, model.FORMAT_RGB565), tex_size(16, 1)),
          reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO)), 0xFF3366CC), first_line, draw(), last_line, draw(),
          empty_box, flush(),
          reg(model.PIXEL_CTRL, copy), mapping(0.0, 0.0), box(0, 2, 16, 1), draw(), flush())
case.idle()
case.check_memory(framebuffer, 8 * stride)
case.check_status()

case.check("barriers_image")
case.check_frame()
case.check_status()

main(case, "gen_barriers.py")
