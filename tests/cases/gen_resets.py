"""Each reset alone in mid-traffic, an access at the first edge after it, and the SPI framing cases."""

import random

from display_list import *

case = Case("resets")
case.watchdog(5000)
noise = random.Random(19)

framebuffer = 0x010000
stride = 64
texture = 0x200000
cut_region = 0x080000
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 64)]))
case.preload(texture, texel_bytes([noise.getrandbits(32) for _ in range(16 * 16)], 4))


def setup():
    return (surface(framebuffer, stride) + reg(model.RASTER_CTRL, raster_ctrl())
            + reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, bilinear=True, color=(SRC_ALPHA, INV_SRC_ALPHA)), 0, 0xC0)
            + tex_setup(texture, tex_format(64, 0), tex_size(16, 16)) + mapping(0.3, 0.6, dudx=0.45, dvdy=0.45))


# two resets with one read between them leave the read handshake at each parity once
case.check("resets_first_read_after_rst")
case.reset_core(10, 24, first_read=True)
case.wait_reset()
case.reset_core(10, 24, first_read=True)
case.wait_reset()
case.idle()
case.check_status()

# rst_n lands inside a long MEM_WRITE transfer while a blend into rows 0 to 15 is still in the caches
case.check("resets_rst_mid_traffic")
case.send(small_panel(framebuffer, stride), setup(), box(0, 0, 32, 16), draw())
case.reset_core(2500, 40, first_read=True)
case.send(mem_write(cut_region, [noise.getrandbits(32) for _ in range(400)]))
case.wait_reset()
case.forget(framebuffer, 16 * stride)
case.forget(cut_region, 1600)
case.idle()
case.check_status()
case.check_register(0x01)
case.send(small_panel(framebuffer + 16 * stride, stride), setup(), box(0, 16, 32, 16), draw(), flush())
case.idle()
case.check_memory(framebuffer + 16 * stride, 16 * stride)
case.check_frame()

# jtag_trst_n cuts a TAP shift while a primitive is drawn, and IDCODE is read from the first TCK edge after it
case.check("resets_trst_mid_traffic")
case.op(OP_TAP_BACKGROUND)
case.op(OP_TRST, 800, 30)
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(texture=True, color=(SRC_ALPHA, INV_SRC_ALPHA)), 0, 0x90),
          box(0, 32, 32, 16), draw(), flush())
case.wait_reset(core=False)
case.idle()
case.check_memory(framebuffer + 32 * stride, 16 * stride)
case.check_status()

# a word cut by CS_N is dropped and the packet around it completes from the next transfer
case.check("resets_spi_partial_word")
packet = reg(model.CONST_COLOR, 0xFF3366CC, 0xA0) + box(2, 48, 12, 6) + draw()
case.send(reg(model.PIXEL_CTRL, pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA))), packet[:2])
case.op(OP_SPI_PARTIAL, 3, 0xDEADBEEF)
case.send(packet[2:5])
case.op(OP_SPI_PARTIAL, 7, 0x02000000)
case.send(packet[5:])
case.idle()
case.check_status()

case.check("resets_read_abort")
case.op(OP_READ_ABORT, 3)
case.check_register(0x02)
case.op(OP_READ_ABORT, 15)
case.check_register(0x02)
case.op(OP_READ_ABORT, 1)
case.check_status()

case.check("resets_last_word_early_cs")
case.send(reg(model.CONST_COLOR, 0xFFFFFF00, 0x60), box(16, 48, 12, 6), draw(), early=True)
case.send(box(4, 56, 20, 4), reg(model.CONST_COLOR, 0xFF00FFFF), draw(), early=True)
case.send(flush())
case.idle()
case.check_memory(framebuffer + 48 * stride, 16 * stride)
case.check_status()

# rst_n rises five nibbles into a WRITE, and the nibbles after it frame a WRITE of IRQ packets
case.check("resets_rst_release_in_transfer")
case.op(OP_RESET_IN_WRITE, 5, 3, *(irq() * 3))
case.chip.reset_keeping_memory()
case.idle()
case.check_status()
case.check_irq()
case.check_register(0x01)

main(case, "gen_resets.py")
