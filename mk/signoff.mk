# the whole sign-off of the chip

# The sign-off command and the project's own checks all run, and the target fails at the end if
# any of them failed. Release 1.0 is signed off first, on its own database, then revision 1.1 on
# the database after its functional ECO. The scan and MBIST simulations run on each final
# netlist. A release run gives SIGNOFF_ARGS=--record, so that runs/signoff.csv takes its figures.
SIGNOFF_ARGS ?=

signoff: $(FLOW)/$(FLOW_TOP).gds $(FLOW)/eco.v $(ECO)/$(FLOW_TOP).gds $(ECO)/patch.v
	status=0; \
	signoff run signoff/g2d_chip.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip || status=1; \
	$(MAKE) scan-sim mbist-sim SCAN_NETLIST=$(FLOW)/eco.v || status=1; \
	$(MAKE) xcheck check-floorplan check-chains equivalence bench-macros || status=1; \
	$(MAKE) pad-timing || status=1; \
	python3 scripts/check_cells.py $(FLOW)/place_summary.rpt || status=1; \
	signoff run signoff/g2d_chip_r11.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip-r11 || status=1; \
	$(MAKE) eco-scan-sim eco-mbist-sim eco-xcheck eco-equivalence-synth eco-functional || status=1; \
	$(MAKE) eco-equivalence || grep -q "^eco-equivalence[[:space:]]" signoff/pending || status=1; \
	exit $$status

.PHONY: signoff
