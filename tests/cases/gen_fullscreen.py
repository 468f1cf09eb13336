"""A full-width band blended through the PSRAM-bound path, with scanout running."""

import random

from display_list import *

case = Case("fullscreen")
case.watchdog(8000)
noise = random.Random(2)

framebuffer = 0x000000
stride = 1600
texture = 0x300000
band_y = 200
rows = 8

case.preload(framebuffer, rgb565_bytes([(x * 13 + y * 2048) & 0xFFFF for y in range(8) for x in range(800)]))
case.preload(framebuffer + band_y * stride, rgb565_bytes([noise.getrandbits(16) for _ in range(800 * rows)]))
case.preload(texture, texel_bytes([noise.getrandbits(16) for _ in range(800 * rows)], 2))

case.check("fullscreen_setup")
case.idle()
case.start_panel(panel_registers(v_sync=1, v_back=1), 8)

# an ARGB4444 texture at 1:1 blended over the band, eight rows long to keep the run short
case.check(f"fullscreen_band_800x{rows}")
case.send(surface(framebuffer, stride),
          tex_setup(texture, tex_format(1600, model.FORMAT_ARGB4444), tex_size(800, rows)),
          reg(model.RASTER_CTRL, raster_ctrl()),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(SRC_ALPHA, INV_SRC_ALPHA), alpha=(ONE, ZERO)), 0, 0xFF),
          mapping(0.0, 0.0),
          box(0, band_y, 800, rows))
case.idle()
case.clear()
case.send(draw(), flush())
case.idle()
case.figure(FIGURE_FULLSCREEN)
case.check_register(0x04)

case.check("fullscreen_image")
case.check_memory(framebuffer + band_y * stride, rows * stride)
case.check_status()

main(case, "gen_fullscreen.py")
