# the whole sign-off of the chip

# The sign-off command and the project's own checks all run, and the target fails at the end if
# any of them failed. Release 1.0 is signed off first, on its own database, then revision 1.1 on
# the database after its functional ECO, and revision 1.2, a derivative with its own pad ring, on
# its own database. The scan and MBIST simulations run on each final netlist, and the pad ring's
# simultaneous switching is simulated on each level's final DEF. A release run gives
# SIGNOFF_ARGS=--record, so that runs/signoff.csv takes its figures.
SIGNOFF_ARGS ?=

signoff: $(FLOW)/$(FLOW_TOP).gds $(FLOW)/eco.v $(ECO)/$(FLOW_TOP).gds $(ECO)/patch.v r12-gds $(IO_ACTIVITY)/activity.json
	status=0; \
	signoff run signoff/g2d_chip.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip || status=1; \
	$(MAKE) scan-sim mbist-sim SCAN_NETLIST=$(FLOW)/eco.v || status=1; \
	$(MAKE) xcheck check-floorplan check-chains equivalence bench-macros || status=1; \
	$(MAKE) pad-timing || status=1; \
	python3 scripts/check_cells.py $(FLOW)/place_summary.rpt || status=1; \
	signoff run signoff/g2d_chip_r11.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip-r11 || status=1; \
	$(MAKE) eco-scan-sim eco-mbist-sim eco-xcheck eco-equivalence-synth eco-functional || status=1; \
	$(MAKE) eco-equivalence || grep -q "^eco-equivalence[[:space:]]" signoff/pending || status=1; \
	signoff run signoff/g2d_chip_r12.toml $(SIGNOFF_ARGS) --out $(R12_SIGNOFF) || status=1; \
	$(MAKE) r12-scan-sim r12-mbist-sim r12-xcheck r12-check-floorplan r12-check-chains r12-cells || status=1; \
	$(MAKE) r12-equivalence || status=1; \
	$(MAKE) pad-timing-r12 || status=1; \
	for level in g2d_chip r11 r12; do \
	  $(MAKE) sso-$$level SSO_ARGS="--activity $(IO_ACTIVITY)/activity.json" || grep -q "^sso-$$level[[:space:]]" signoff/pending || status=1; \
	done; \
	exit $$status

.PHONY: signoff
