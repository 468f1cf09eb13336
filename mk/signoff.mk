# the whole sign-off of the chip

# The sign-off command and the project's own checks all run, and the target fails at the end if
# any of them failed. Release 1.0 is signed off on its own database, revision 1.1 on the database
# after its functional ECO, revision 1.2, a derivative with its own pad ring, on its own database,
# and revision 1.3 on revision 1.2's database after its functional ECO. The scan and MBIST
# simulations run on each final netlist, and the pad ring's simultaneous switching is simulated on
# each level's final DEF. A release run gives SIGNOFF_ARGS=--record, so that runs/signoff.csv takes
# its figures.
#
# The work runs in three streams side by side once the sources are made: release 1.0 and revision
# 1.1, revisions 1.2 and 1.3, and the switching simulations. Each level's sign-off command takes
# the cores it can get, so two of them share the machine with the simulator's three jobs. Each
# stream writes its verdict to the status folder, and the target fails if any stream failed.
SIGNOFF_ARGS ?=
SIGNOFF_STATUS := $(BUILD)/signoff/status

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) eco-src r12-src r13-src $(IO_ACTIVITY)/activity.json
	$(MAKE) -j 3 signoff-stream-release signoff-stream-derivatives signoff-stream-switching
	@failed=0; for stream in release derivatives switching; do \
	  verdict=$$(cat $(SIGNOFF_STATUS)/$$stream 2>/dev/null || echo missing); \
	  echo "sign-off stream $$stream: $$verdict"; [ "$$verdict" = pass ] || failed=1; \
	done; exit $$failed

# release 1.0, then revision 1.1
signoff-stream-release:
	status=pass; \
	$(MAKE) -j1 $(FLOW)/$(FLOW_TOP).gds $(FLOW)/eco.v || status=fail; \
	touch $(SIGNOFF_STATUS)/g2d_chip.built; \
	$(MAKE) -j1 $(ECO)/$(FLOW_TOP).gds $(ECO)/patch.v || status=fail; \
	touch $(SIGNOFF_STATUS)/r11.built; \
	signoff run signoff/g2d_chip.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip || status=fail; \
	$(MAKE) -j1 scan-sim mbist-sim SCAN_NETLIST=$(FLOW)/eco.v || status=fail; \
	$(MAKE) -j1 xcheck check-floorplan check-chains equivalence bench-macros || status=fail; \
	$(MAKE) -j1 pad-timing || status=fail; \
	python3 scripts/check_cells.py $(FLOW)/place_summary.rpt || status=fail; \
	signoff run signoff/g2d_chip_r11.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip-r11 || status=fail; \
	$(MAKE) -j1 eco-scan-sim eco-mbist-sim eco-xcheck eco-equivalence-synth eco-functional || status=fail; \
	$(MAKE) -j1 eco-equivalence || grep -q "^eco-equivalence[[:space:]]" signoff/pending || status=fail; \
	echo $$status > $(SIGNOFF_STATUS)/release

# revision 1.2, then revision 1.3 on its database
signoff-stream-derivatives:
	status=pass; \
	$(MAKE) -j1 r12-gds || status=fail; \
	touch $(SIGNOFF_STATUS)/r12.built; \
	$(MAKE) -j1 r13-gds || status=fail; \
	touch $(SIGNOFF_STATUS)/r13.built; \
	signoff run signoff/g2d_chip_r12.toml $(SIGNOFF_ARGS) --out $(R12_SIGNOFF) || status=fail; \
	$(MAKE) -j1 r12-scan-sim r12-mbist-sim r12-xcheck r12-check-floorplan r12-check-chains r12-cells || status=fail; \
	$(MAKE) -j1 r12-equivalence || status=fail; \
	$(MAKE) -j1 pad-timing-r12 || status=fail; \
	signoff run signoff/g2d_chip_r13.toml $(SIGNOFF_ARGS) --out $(R13_SIGNOFF) || status=fail; \
	$(MAKE) -j1 r13-scan-sim r13-mbist-sim r13-testmode-sim r13-testmode-sim-bad r13-xcheck r13-check-floorplan \
	  r13-check-chains r13-cells || status=fail; \
	$(MAKE) -j1 r13-equivalence-synth r13-decode r13-decode-bad || status=fail; \
	$(MAKE) -j1 pad-timing-r13 || status=fail; \
	echo $$status > $(SIGNOFF_STATUS)/derivatives

# The switching simulations of each level, once the other streams have built its final DEF. A level
# whose miss is listed in signoff/pending does not fail the stream.
signoff-stream-switching:
	status=pass; \
	for level in g2d_chip r11 r12 r13; do \
	  while [ ! -f $(SIGNOFF_STATUS)/$$level.built ]; do sleep 60; done; \
	  $(MAKE) -j1 sso-$$level SSO_JOBS=4 SSO_ARGS="--activity $(IO_ACTIVITY)/activity.json" \
	    || grep -q "^sso-$$level[[:space:]]" signoff/pending || status=fail; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)/switching

.PHONY: signoff signoff-stream-release signoff-stream-derivatives signoff-stream-switching
