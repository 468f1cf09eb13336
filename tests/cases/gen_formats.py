"""Every texture format, RLE, CLUT, color key, wrap and clamp, with textures loaded by MEM_WRITE."""

import random

from display_list import *

case = Case("formats")
case.watchdog(5000)
noise = random.Random(5)

surface_base = 0x020000
surface_stride = 256
panel_base = 0x010000
panel_stride = 64
case.preload(surface_base, texel_bytes([noise.getrandbits(32) for _ in range(64 * 64)], 4))
case.preload(panel_base, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 16)]))

case.check("formats_setup")
case.idle()
case.send(small_panel(panel_base, panel_stride))

# textures, 8x8 unless stated
key_rgb = 0x00C0FFEE
argb8888 = [noise.getrandbits(32) for _ in range(64)]
for index in (3, 12, 13, 40):
    argb8888[index] = 0x5A000000 | key_rgb
textures = {
    model.FORMAT_ARGB8888: (0x100000, 32, texel_bytes(argb8888, 4)),
    model.FORMAT_RGB565: (0x100100, 16, texel_bytes([noise.getrandbits(16) for _ in range(64)], 2)),
    model.FORMAT_ARGB4444: (0x100180, 16, texel_bytes([noise.getrandbits(16) for _ in range(64)], 2)),
    model.FORMAT_ARGB1555: (0x100200, 16, texel_bytes([noise.getrandbits(16) for _ in range(64)], 2)),
    model.FORMAT_A8: (0x100280, 8, texel_bytes([noise.getrandbits(8) for _ in range(64)], 1)),
    model.FORMAT_I8: (0x1002C0, 8, texel_bytes([noise.getrandbits(8) for _ in range(64)], 1)),
    model.FORMAT_AI44: (0x100300, 8, texel_bytes([noise.getrandbits(8) for _ in range(64)], 1)),
}

rle565_base = 0x100400
rle565, _ = rle_stream([("run", 50, 0xF81F), ("raw", [noise.getrandbits(16) for _ in range(100)]),
                        ("run", 3, 0x07E0), ("raw", [0x001F]), ("run", 86, 0xFFE0)], 2)
rle_i8_base = 0x100600
rle_i8, _ = rle_stream([("run", 10, 0x11), ("raw", [noise.getrandbits(8) for _ in range(70)]), ("run", 16, 0xEE)], 1)

# RLE textures drawn out of raster order, preloaded, and the surface they are drawn into
behind_noise = random.Random(29)


def rle_packets(count, noise):
    packets = []
    while count > 0:
        length = min(count, noise.randint(1, 24))
        if noise.random() < 0.5:
            packets.append(("run", length, noise.getrandbits(16)))
        else:
            packets.append(("raw", [noise.getrandbits(16) for _ in range(length)]))
        count -= length
    return packets


rle_tall_base = 0x101000
rle_tall, _ = rle_stream(rle_packets(16 * 48, behind_noise), 2)
rle_wide_base = 0x101800
rle_wide, _ = rle_stream(rle_packets(72 * 4, behind_noise), 2)
behind_base = 0x028000
case.preload(rle_tall_base, rle_tall + bytes(len(rle_tall) % 2))
case.preload(rle_wide_base, rle_wide + bytes(len(rle_wide) % 2))
case.preload(behind_base, texel_bytes([behind_noise.getrandbits(32) for _ in range(64 * 28)], 4))

case.check("formats_mem_write")
for base, _, data in textures.values():
    case.send(mem_write(base, words_of(data)))
case.send(mem_write(rle565_base, words_of(rle565)), mem_write(rle_i8_base, words_of(rle_i8)))
case.send(clut_load(0, [noise.getrandbits(32) for _ in range(256)]))
case.idle()
for base, _, data in textures.values():
    case.check_memory(base, len(data))
case.check_memory(rle565_base, len(rle565))

copy = pixel_ctrl(texture=True, color=(ONE, ZERO), alpha=(ONE, ZERO))
case.send(surface(surface_base, surface_stride, argb=True), reg(model.RASTER_CTRL, raster_ctrl()),
          reg(model.PIXEL_CTRL, copy, 0xFF123456, 0xFF, key_rgb), mapping(0.0, 0.0))


def use(fmt, width=8, height=8, rle=False, wrap_u=False, wrap_v=False, base=None, stride=None):
    texture_base, texture_stride, _ = textures.get(fmt, (0, 0, b""))
    return tex_setup(texture_base if base is None else base, tex_format(texture_stride if stride is None else stride, fmt, rle,
                                                                         wrap_u, wrap_v), tex_size(width, height))


case.check("formats_every_format")
for column, fmt in enumerate(textures):
    case.send(use(fmt), box(8 * column, 0, 8, 8), draw())

case.check("formats_clut_swap")
case.send(clut_load(0xF8, [noise.getrandbits(32) for _ in range(24)]), use(model.FORMAT_AI44), box(56, 0, 8, 8), draw())

case.check("formats_bilinear_scaled")
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(ONE, ZERO), alpha=(ONE, ZERO))),
          use(model.FORMAT_ARGB4444), mapping(0.5, 0.5, dudx=0.5, dvdy=0.5), box(32, 40, 16, 16), draw(),
          use(model.FORMAT_A8), mapping(0.3, 0.7, dudx=0.45, dvdx=0.1, dudy=-0.1, dvdy=0.45), box(48, 40, 16, 16), draw())

case.check("formats_wrap_pow2")
case.send(use(model.FORMAT_ARGB8888, wrap_u=True, wrap_v=True), mapping(-4.3, -3.6, dudx=0.77, dvdx=0.05, dudy=-0.04, dvdy=0.81),
          box(0, 8, 24, 24), draw())

case.check("formats_clamp")
case.send(use(model.FORMAT_ARGB8888), mapping(-3.0, -2.5, dudx=0.6, dvdy=0.6), box(24, 8, 24, 24), draw())
case.check_status()

case.check("formats_color_key")
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, key=True, color=(ONE, ZERO), alpha=(ONE, ZERO))),
          use(model.FORMAT_ARGB8888), mapping(0.0, 0.0), box(48, 8, 8, 8), draw(),
          reg(model.CONST_COLOR, 0xFF000000 | key_rgb), use(model.FORMAT_A8), box(56, 8, 8, 8), draw(),
          reg(model.CONST_COLOR, 0xFF123456), use(model.FORMAT_RGB565), box(48, 16, 8, 8), draw())

case.check("formats_rle_clipped")
case.send(reg(model.PIXEL_CTRL, copy), use(model.FORMAT_RGB565, width=40, height=6, rle=True, base=rle565_base, stride=80),
          mapping(7.0, 0.0), box(0, 32, 30, 6), draw(),
          use(model.FORMAT_I8, width=24, height=4, rle=True, base=rle_i8_base, stride=24), mapping(3.0, 0.0),
          box(32, 32, 21, 4), draw())
case.send(surface(panel_base, panel_stride), use(model.FORMAT_RGB565, width=40, height=6, rle=True, base=rle565_base, stride=80),
          mapping(4.0, 0.0), box(0, 2, 32, 6), draw(),
          use(model.FORMAT_I8), mapping(0.0, 0.0), box(8, 9, 8, 7), draw(),
          surface(surface_base, surface_stride, argb=True))
case.check_status()

case.check("formats_wrap_odd_error")
case.send(use(model.FORMAT_ARGB8888, width=6, wrap_u=True), mapping(-2.0, 0.0, dudx=0.9), box(0, 40, 16, 8), draw())
case.idle()
case.check_status()
case.check_irq()
case.clear()
case.check_status()

case.check("formats_rle_bilinear_error")
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(ONE, ZERO), alpha=(ONE, ZERO))),
          use(model.FORMAT_RGB565, width=40, height=6, rle=True, base=rle565_base, stride=80), mapping(0.0, 0.0),
          box(16, 40, 8, 8), draw())
case.idle()
case.check_status()
case.clear()
case.send(reg(model.PIXEL_CTRL, copy), use(model.FORMAT_RGB565, width=40, height=6, rle=True, base=rle565_base, stride=80),
          mapping(0.0, 0.0, dudx=2.0), box(24, 40, 8, 4), draw())
case.idle()
case.check_status()
case.check_irq()
case.clear()

# rows 0 to 15 lie behind the decoder after rows 32 to 47, with no TEX_SETUP between the two
case.check("formats_rle_restart")
case.send(surface(behind_base, surface_stride, argb=True), reg(model.PIXEL_CTRL, copy),
          use(model.FORMAT_RGB565, width=16, height=48, rle=True, base=rle_tall_base, stride=32),
          mapping(0.0, 32.0), box(0, 0, 16, 16), draw(), mapping(0.0, 0.0), box(16, 0, 16, 16), draw())

# Clamped rows repeat the first and last rows. Texels 64 to 71 of a row share cache sets with
# texels 0 to 7, so every repeated row misses again behind the decoder.
case.check("formats_rle_clamped_rows")
case.send(use(model.FORMAT_RGB565, width=72, height=4, rle=True, base=rle_wide_base, stride=144),
          mapping(8.0, -3.0), box(0, 16, 64, 12), draw(), surface(surface_base, surface_stride, argb=True))
case.idle()
case.check_status()

case.check("formats_image")
case.send(flush())
case.idle()
case.check_memory(behind_base, 28 * surface_stride)
case.check_memory(surface_base, 64 * surface_stride)
case.check_memory(panel_base, 16 * panel_stride)
case.check_frame()
case.check_status()

main(case, "gen_formats.py")
