"""Bilinear, alpha-blended textured rectangles resident in both caches, with scanout running."""

import random

from display_list import *

case = Case("workload")
case.watchdog(4000)
noise = random.Random(1)

framebuffer = 0x000000
stride = 1600
texture = 0x200000
origin_x, origin_y = 320, 100
side = 32

# preload: first scanned lines, the area drawn over and a 32x16 ARGB8888 texture
case.preload(framebuffer, rgb565_bytes([(x * 37 + y * 1024) & 0xFFFF for y in range(8) for x in range(800)]))
for row in range(side):
    address = framebuffer + (origin_y + row) * stride + 2 * origin_x
    case.preload(address, rgb565_bytes([noise.getrandbits(16) for _ in range(side)]))
texels = [noise.getrandbits(24) | (32 + 7 * index % 224) << 24 for index in range(32 * 16)]
case.preload(texture, texel_bytes(texels, 4))

case.check("workload_setup")
case.idle()
case.check_register(0x02)
case.check_status()

# real line timing, with vertical sync and back porch cut to one line each so that scanout overlaps the measurement
case.start_panel(panel_registers(v_sync=1, v_back=1), 8)

case.check("workload_resident")
case.send(surface(framebuffer, stride),
          tex_setup(texture, tex_format(128, 0), tex_size(32, 16)),
          reg(model.RASTER_CTRL, raster_ctrl()),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(SRC_ALPHA, INV_SRC_ALPHA),
                                           alpha=(ONE, INV_SRC_ALPHA)), 0, 0xE0),
          mapping(0.25, 0.25, dudx=31 / 32, dvdy=15 / 32),
          box(origin_x, origin_y, side, side),
          draw())

# an empty primitive closes the warm-up span before the counters are cleared
case.send(reg(model.RASTER_CTRL, raster_ctrl(enable=1, threshold=True)), limiter(0, -1.0, 0.0, 0.0),
          box(origin_x, origin_y, 1, 1), draw())
case.idle()
case.clear()

case.send(reg(model.RASTER_CTRL, raster_ctrl()), box(origin_x, origin_y, side, side))
for alpha in (0x40, 0x80, 0xC0, 0xFF, 0x60, 0xA0, 0x20, 0xE0):
    case.send(reg(model.CONST_ALPHA, alpha), draw())
case.send(flush())
case.idle()
case.figure(FIGURE_HIT, 990)
case.check_register(0x04)

case.check("workload_image")
for row in range(side):
    case.check_memory(framebuffer + (origin_y + row) * stride + 2 * origin_x, 2 * side)
case.check_status()

main(case, "gen_workload.py")
