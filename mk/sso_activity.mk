# switching activity of the output pads over a bench run, for the I/O supply current

IO_ACTIVITY := $(BUILD)/io_activity
IO_ACTIVITY_RUN ?= workload
IO_ACTIVITY_PINS ?= psram_dq[15:0] psram_dqs[1:0] psram_ck psram_ce_n panel_data[15:0] panel_pclk panel_hsync \
  panel_vsync panel_de host_io[3:0] host_irq jtag_tdo

# Revision 1.1 sources and cases from make eco-src. The pads behave as in release 1.0 in functional mode.
io_activity_design = $(ECO_SRC)/design.json
io_activity_sources = $(shell python3 -c 'import json; design = json.load(open("$(io_activity_design)")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')

# monitor bound into the chip, with its report outside the folder that the run starts in
io_activity_monitor = +define+G2D_IO_ACTIVITY_REPORT=\"$(abspath $(IO_ACTIVITY))/activity.log\" \
  tests/io_activity/g2d_io_activity.sv

# The bench is built and run as make bench does it. The four-state simulator fails the workload run,
# because the fork of its frame check reads the script word after the loop has moved on, so it checks
# frame 12. The run starts in the patched copy, whose tests/cases hold the cases of revision 1.1,
# since the bench's run function passes no +cases.
io-activity: bench_sources = $(io_activity_sources)
io-activity: $(io_activity_design) $(BENCH_DIR)/cells.sv
	rm -f $(IO_ACTIVITY)/activity.json $(IO_ACTIVITY)/activity.log
	$(call bench_build,$(IO_ACTIVITY),$(io_activity_monitor))
	cd $(ECO_SRC) && $(call bench_run,$(abspath $(IO_ACTIVITY)),$(IO_ACTIVITY_RUN))
	python3 scripts/io_activity.py --log $(IO_ACTIVITY)/run.$(IO_ACTIVITY_RUN).log --report $(IO_ACTIVITY)/activity.log \
	  --run $(IO_ACTIVITY_RUN) --chip $(ECO_SRC)/rtl/g2d_chip.sv --period $(BENCH_PERIOD) \
	  --out $(IO_ACTIVITY)/activity.json $(IO_ACTIVITY_PINS)

.PHONY: io-activity
