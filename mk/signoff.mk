# the whole sign-off of the chip

# The sign-off command and the project's own checks all run, and the target fails at the end if
# any of them failed. The scan and MBIST simulations run on the netlist after the ECO. A release
# run gives SIGNOFF_ARGS=--record, so that runs/signoff.csv takes its figures.
SIGNOFF_ARGS ?=

signoff: $(FLOW)/$(FLOW_TOP).gds $(FLOW)/eco.v
	status=0; \
	signoff run signoff/g2d_chip.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip || status=1; \
	$(MAKE) scan-sim mbist-sim SCAN_NETLIST=$(FLOW)/eco.v || status=1; \
	$(MAKE) xcheck check-floorplan check-chains equivalence bench-macros || status=1; \
	$(MAKE) pad-timing || status=1; \
	python3 scripts/check_cells.py $(FLOW)/place_summary.rpt || status=1; \
	exit $$status

.PHONY: signoff
