"""Host port and decoder: registers read over SPI, bad packets, FIFO overflow, IRQ, CLEAR and panel timing."""

import random

from display_list import *

case = Case("host")
case.watchdog(5000)
noise = random.Random(17)

framebuffer = 0x010000
stride = 64
texture = 0x200000
other_texture = 0x200400
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 48)]))
case.preload(texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))
case.preload(other_texture, texel_bytes([noise.getrandbits(32) for _ in range(64)], 4))

case.check("host_registers")
case.idle()
case.check_register(0x00)
case.check_register(0x01)
case.check_register(0x02)
case.check_register(0x06)
case.check_register(0x7F)
case.check_register(0xFF)
case.check_register(0x04)
case.check_register(0x05, value=0)
case.check_irq()

case.check("host_unknown_command")
case.spi_command(0x55, 12)
case.spi_command(0x9F, 3)
case.check_register(0x02)
case.check_status()

case.check("host_packets")
case.send(nop(), surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()),
          reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(ONE, ZERO), alpha=(ONE, ZERO)), 0, 0xFF),
          tex_setup(texture, tex_format(32, 0), tex_size(8, 8)), mapping(0.0, 0.0), nop(),
          reg(0x50, other_texture, 0, 0), reg(0x4E, 0x11, 0x22, 0x33, 0x44),
          box(0, 0, 8, 8), draw())
case.idle()
case.check_status()

case.check("host_bad_packet")
case.send([0x08000000], [0xFF123456], box(8, 0, 8, 8), draw(), [0x80000001])
case.idle()
case.check_status()
case.check_irq()
case.clear()
case.check_status()
case.check_irq()

# the decoder waits at the barrier behind a long primitive while one transfer brings more words than the FIFO holds
case.check("host_overflow")
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA)), 0xFF8000FF, 0x40), box(0, 8, 32, 40), draw(),
          draw(), draw(), draw(), flush())
case.send_once(*[nop()] * 300)
case.chip.status |= model.ERR_OVERFLOW
case.idle()
case.check_status()
case.check_irq()
case.check_register(0x01)
case.clear()
case.check_status()

case.check("host_irq_packet")
case.send(box(16, 0, 8, 8), draw(), irq())
case.idle()
case.check_status()
case.check_irq()
case.clear()
case.check_irq()

case.check("host_last_word_early_cs")
case.send(reg(model.CONST_COLOR, 0xFF00FF00), box(24, 0, 8, 8), draw(), early=True)
case.idle()

case.check("host_panel_polarity")
case.send(flush())
case.idle()
case.send(panel_registers(32, 3, 5, 7, 16, 1, 3, 2, framebuffer, stride, hsync_high=True, vsync_high=True))
case.idle()
case.check_frame()
case.send(panel_registers(32, 9, 2, 4, 16, 4, 1, 5, framebuffer + 16 * stride, stride, hsync_high=False, vsync_high=True))
case.idle()
case.check_frame()
case.frame_count(3)

case.check("host_panel_disable")
case.send(reg(model.PANEL_CTRL, 0))
case.idle()
case.wait(3000)
case.send(small_panel(framebuffer + 32 * stride, stride, width=32, height=16))
case.idle()
case.check_frame()

case.check("host_image")
case.check_memory(framebuffer, 48 * stride)
case.check_status()

main(case, "gen_host.py")
