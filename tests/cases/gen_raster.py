"""Coverage from the limiters: quadratic edges, band filter, threshold, anti-aliased triangles and union pairs."""

import random

from display_list import *

case = Case("raster")
case.watchdog(3000)
noise = random.Random(3)

framebuffer = 0x010000
stride = 128
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(64 * 96)]))

case.check("raster_setup")
case.idle()
case.send(small_panel(framebuffer, stride, width=64, height=32))
blend = pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA), alpha=(ONE, ZERO))
case.send(surface(framebuffer, stride), reg(model.PIXEL_CTRL, blend, 0xFFFF3010, 0xFF))


def tile(column, row):
    return box(32 * column, 32 * row, 32, 32)


def edges(first, points, scale=1.0):
    """Linear limiters for a convex polygon, in box coordinates."""
    cx = sum(x for x, _ in points) / len(points)
    cy = sum(y for _, y in points) / len(points)
    packets = []
    for index, (start, end) in enumerate(zip(points, points[1:] + points[:1])):
        a, b, c = half_plane(*start, *end, cx, cy, scale)
        packets += limiter(first + index, c, a, b)
    return packets


case.check("raster_circle")
case.send(tile(0, 0), circle(0, 16, 16, 12.3), reg(model.RASTER_CTRL, raster_ctrl(enable=0b11, quad=0b1)), draw())

case.check("raster_ring_invert")
case.send(reg(model.CONST_COLOR, 0xFF20E040), tile(1, 0), circle(0, 15.5, 16, 14.2), circle(2, 15.5, 16, 7.6),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b1111, quad=0b11, invert=0b0100)), draw())

case.check("raster_band")
line = half_plane(0, 0, 31, 29, 0, 31)
case.send(reg(model.CONST_COLOR, 0xFF4060FF), tile(0, 1), limiter(0, line[2], line[0], line[1]),
          reg(model.BAND_HALF, fixed(1.75)), reg(model.RASTER_CTRL, raster_ctrl(enable=0b1, band=True)), draw())
case.send(reg(model.CONST_COLOR, 0xFFFFFF00), limiter(0, -20.0, 0.7, 0.7), reg(model.BAND_HALF, fixed(2.5)),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b1, band=True, threshold=True)), draw())

case.check("raster_threshold")
case.send(reg(model.CONST_COLOR, 0xFFFF8000), tile(1, 1), edges(0, [(3, 3), (28, 6), (12, 28)]),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b111, threshold=True)), draw())

case.check("raster_triangle_aa")
case.send(reg(model.CONST_COLOR, 0xFF00FFFF), tile(0, 2), edges(0, [(1.5, 2.2), (30.3, 9.1), (9.7, 30.4)]),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b111)), draw())
case.send(reg(model.CONST_COLOR, 0xFFFF00FF), edges(0, [(20, 20), (31, 31), (31, 16)], scale=0.25),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b111)), draw())

case.check("raster_union")
case.send(reg(model.CONST_COLOR, 0xFF80FF80), tile(1, 2),
          limiter(0, 10.0, -1.0, 0.0), limiter(1, 10.0, 0.0, -1.0), limiter(2, 50.0, -1.0, -1.0),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b111, union=0b01)), draw())
case.send(reg(model.CONST_COLOR, 0xFF8080FF),
          limiter(0, -4.0, 1.0, 0.0), limiter(2, -22.0, 1.0, 0.0), limiter(3, -22.0, 0.0, 1.0),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b1101, union=0b10)), draw())

case.check("raster_plain_and_invert")
case.send(reg(model.CONST_COLOR, 0x80FFFFFF), box(40, 8, 5, 3), reg(model.BAND_HALF, fixed(0.5)),
          reg(model.RASTER_CTRL, raster_ctrl(band=True)), draw())
case.send(box(4, 40, 24, 3), limiter(1, 5.5, -1.0, 0.0), reg(model.RASTER_CTRL, raster_ctrl(enable=0b10, invert=0b10)),
          draw())

# a ramp of 0.9 pixel steps crosses every power-of-two distance up to 128 pixels within one pixel
case.check("raster_distance_ramps")
ramps = 0x030000
ramp_stride = 512
case.preload(ramps, rgb565_bytes([noise.getrandbits(16) for _ in range(256 * 12)]))
case.send(surface(ramps, ramp_stride), reg(model.PIXEL_CTRL, blend, 0xFFFFC020, 0xFF),
          box(0, 0, 160, 1), limiter(0, -0.3, 0.9, 0.0), reg(model.RASTER_CTRL, raster_ctrl(enable=0b1)), draw(),
          box(0, 1, 160, 1), limiter(0, -5.0, 0.9, 0.0), reg(model.BAND_HALF, fixed(140.0)),
          reg(model.RASTER_CTRL, raster_ctrl(enable=0b1, band=True)), draw(),
          box(0, 2, 160, 1), limiter(0, 0.4, -0.9, 0.0), reg(model.RASTER_CTRL, raster_ctrl(enable=0b1, invert=0b1)), draw())

# steps of 1/65536 at the threshold show the lowest bit of each limiter's registers
case.check("raster_limiter_lsb")
step = 1 / 65536
packets = reg(model.PIXEL_CTRL, pixel_ctrl(color=(ONE, ZERO)), 0xFF00FF00)
for index in range(4):
    control = reg(model.RASTER_CTRL, raster_ctrl(enable=1 << index, threshold=True))
    packets += box(8 * index, 4, 5, 1) + limiter(index, 3 * step, -step, 0.0) + control + draw()
    packets += box(8 * index, 5, 5, 1) + limiter(index, 2 * step, -step, 0.0) + control + draw()
    packets += box(8 * index + 6, 4, 1, 5) + limiter(index, 3 * step, 0.0, -step) + control + draw()
for pair in range(2):
    control = reg(model.RASTER_CTRL, raster_ctrl(enable=0b11 << 2 * pair, quad=1 << pair, threshold=True))
    packets += (box(40 + 4 * pair, 4, 1, 5) + limiter(2 * pair, 4 * step, 0.0, 0.0, -step)
                + limiter(2 * pair + 1, 0.0, 0.0, 0.0) + control + draw())
case.send(packets)

case.check("raster_image")
case.send(flush())
case.idle()
case.check_memory(framebuffer, 96 * stride)
case.check_memory(ramps, 12 * ramp_stride)
case.check_frame()
case.send(reg(model.SCAN_BASE, framebuffer + 32 * stride))
case.idle()
case.check_frame()
case.check_status()

main(case, "gen_raster.py")
