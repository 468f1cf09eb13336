# the whole sign-off of the chip

$(FLOW)/route.v: $(FLOW)/route.odb flow/write_netlist.tcl
	FLOW_STAGE=route $(call run_layout,flow/write_netlist.tcl,$(FLOW)/write_route_netlist.log)

# The sign-off command and the project's own checks all run, and the target fails at the end if
# any of them failed. The scan and MBIST simulations run on the routed netlist. A release run
# gives SIGNOFF_ARGS=--record, so that runs/signoff.csv takes its figures.
SIGNOFF_ARGS ?=

signoff: $(FLOW)/$(FLOW_TOP).gds $(FLOW)/route.v
	status=0; \
	signoff run signoff/g2d_chip.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip || status=1; \
	$(MAKE) scan-sim mbist-sim SCAN_NETLIST=$(FLOW)/route.v || status=1; \
	$(MAKE) xcheck check-floorplan check-chains equivalence || status=1; \
	python3 scripts/check_cells.py $(FLOW)/place_summary.rpt || status=1; \
	exit $$status

.PHONY: signoff
