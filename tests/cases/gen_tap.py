"""The TAP: IDCODE, BYPASS, MBIST, scan mode, and IDCODE across rst_n."""

import random

from display_list import *

case = Case("tap")
case.watchdog(5000)
noise = random.Random(23)

framebuffer = 0x010000
stride = 64
case.preload(framebuffer, rgb565_bytes([noise.getrandbits(16) for _ in range(32 * 16)]))

case.check("tap_idcode_after_trst")
case.op(OP_TAP_IDCODE)

case.check("tap_bypass")
for instruction in (0b1111, 0b0000, 0b0010, 0b0111, 0b1010, 0b1110):
    case.op(OP_TAP_BYPASS, instruction)

case.check("tap_pause_states")
case.op(OP_TAP_PAUSE)

case.check("tap_mbist")
case.op(OP_TAP_MBIST)
case.reset_core(5, 20)
case.wait_reset()

# after rst_n the MBIST register reads zero, and a TAP reset during drawing must not start a run
case.check("tap_trst_after_mbist")
case.send(surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()),
          reg(model.PIXEL_CTRL, pixel_ctrl(color=(CONST_ALPHA, INV_CONST_ALPHA)), 0xFF3060C0, 0xB0),
          box(0, 12, 32, 2), draw())
case.op(OP_TRST, 40, 30)
case.send(reg(model.CONST_COLOR, 0xFFC06030), box(4, 13, 24, 3), draw(), flush())
case.wait_reset(core=False)
case.idle()
case.op(OP_TAP_MBIST_STATUS, 0x000)
case.check_memory(framebuffer + 12 * stride, 4 * stride)

case.check("tap_idcode_across_rst")
case.op(OP_TAP_IDCODE_ACROSS_RESET)
case.chip.reset_keeping_memory()
case.op(OP_TAP_IDCODE)

# the panel shows pixels, so a data pad left driving in scan mode shows against the scan inputs
case.check("tap_scan_mode")
case.send(small_panel(framebuffer, stride))
case.idle()
case.op(OP_TAP_SCAN)
case.reset_core(5, 20)
case.wait_reset()
case.op(OP_TAP_IDCODE)

case.check("tap_function_after_test")
case.idle()
case.check_status()
case.check_register(0x01)
case.send(small_panel(framebuffer, stride), surface(framebuffer, stride), reg(model.RASTER_CTRL, raster_ctrl()),
          reg(model.PIXEL_CTRL, pixel_ctrl(color=(SRC_ALPHA, INV_SRC_ALPHA)), 0xFF10E0A0, 0x80),
          box(3, 2, 20, 10), draw(), flush())
case.idle()
case.check_memory(framebuffer, 16 * stride)
case.check_frame()
case.check_status()

main(case, "gen_tap.py")
