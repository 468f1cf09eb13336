"""MBIST seen at the macro ports, for the bench built with its macro probes (make bench-macros)."""

from display_list import *

case = Case("mbist")
case.watchdog(2000)

# March C- reads and writes each word five times a pass, with two backgrounds on every port
case.check("mbist_macros")
case.op(OP_MACRO_MARK)
case.op(OP_TAP_MBIST)
case.op(OP_MACRO_CHECK, 2 * 5 * 256)

# a TAP reset after the run and rst_n must leave every macro port without BIST operations
case.check("mbist_trst_after_run")
case.reset_core(5, 20)
case.wait_reset()
case.op(OP_MACRO_MARK)
case.op(OP_TRST, 40, 30)
case.wait_reset(core=False)
case.wait(12000)
case.op(OP_TAP_MBIST_STATUS, 0x000)
case.op(OP_MACRO_CHECK, 0)

main(case, "gen_mbist.py")
