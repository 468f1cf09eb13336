# the whole sign-off of the chip

# The sign-off command and the project's own checks all run, and the target fails at the end if
# any of them failed. Release 1.0 is signed off on its own database, revision 1.2, a derivative with
# its own pad ring, on its own database, revision 1.4 on its own database, laid out from synthesis
# on with revision 1.2's pad ring, and revision 1.5, laid out the same way. The scan and MBIST simulations run on each final netlist, and the pad ring's simultaneous
# switching is simulated on each level's final DEF. A release run gives SIGNOFF_ARGS=--record, so
# that runs/signoff.csv takes its figures.
#
# Revisions 1.1 and 1.3, functional ECOs on the databases of release 1.0 and revision 1.2, are
# left out: no later level is built from their databases. Their make targets and sign-off
# configurations (eco/levels/) stay in the tree as they ran at commit 8210596.
#
# The work runs in five streams side by side once the sources are made: release 1.0, revisions 1.2,
# 1.4 and 1.5, and three streams of switching simulations, each starting as soon as its level's
# final DEF exists: release 1.0, revisions 1.2 and 1.4, and revision 1.5, which is the release and
# gets make sso, the check with the package solve, on the most cores. Three sign-off commands at
# once, beside a CI run and a DRC run, ran out of the machine's 48 GB in run 23, so the three
# derivatives are signed off one after another, after all three layouts are built. Each stream
# writes its verdict to the status folder, and the target fails if any stream failed.
SIGNOFF_ARGS ?=
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_STREAMS := release derivatives switching-release switching-r12 switching-r15

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) eco-src r12-src r13-src r14-src r15-src $(IO_ACTIVITY)/activity.json
	$(MAKE) -j 5 $(SIGNOFF_STREAMS:%=signoff-stream-%)
	@failed=0; for stream in $(SIGNOFF_STREAMS); do \
	  verdict=$$(cat $(SIGNOFF_STATUS)/$$stream 2>/dev/null || echo missing); \
	  echo "sign-off stream $$stream: $$verdict"; [ "$$verdict" = pass ] || failed=1; \
	done; exit $$failed

# release 1.0
signoff-stream-release:
	status=pass; \
	$(MAKE) -j1 $(FLOW)/$(FLOW_TOP).gds $(FLOW)/eco.v || status=fail; \
	touch $(SIGNOFF_STATUS)/g2d_chip.built; \
	signoff run signoff/g2d_chip.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/g2d_chip || status=fail; \
	$(MAKE) -j1 scan-sim mbist-sim SCAN_NETLIST=$(FLOW)/eco.v || status=fail; \
	$(MAKE) -j1 xcheck check-floorplan check-chains equivalence bench-macros || status=fail; \
	$(MAKE) -j1 pad-timing || status=fail; \
	python3 scripts/check_cells.py $(FLOW)/place_summary.rpt || status=fail; \
	echo $$status > $(SIGNOFF_STATUS)/release

# revisions 1.2, 1.4 and 1.5; TDO against the rising TCK edge is a listed miss of revisions 1.4 and
# 1.5
signoff-stream-derivatives:
	status=pass; \
	$(MAKE) -j1 r12-gds || status=fail; \
	touch $(SIGNOFF_STATUS)/r12.built; \
	$(MAKE) -j1 r14-gds || status=fail; \
	touch $(SIGNOFF_STATUS)/r14.built; \
	$(MAKE) -j1 r15-gds || status=fail; \
	touch $(SIGNOFF_STATUS)/r15.built; \
	signoff run signoff/g2d_chip_r12.toml $(SIGNOFF_ARGS) --out $(R12_SIGNOFF) || status=fail; \
	$(MAKE) -j1 r12-scan-sim r12-mbist-sim r12-xcheck r12-check-floorplan r12-check-chains r12-cells || status=fail; \
	$(MAKE) -j1 r12-equivalence || status=fail; \
	$(MAKE) -j1 pad-timing-r12 || status=fail; \
	signoff run signoff/g2d_chip_r14.toml $(SIGNOFF_ARGS) --out $(R14_SIGNOFF) || status=fail; \
	$(MAKE) -j1 r14-scan-sim r14-mbist-sim r14-testmode-sim r14-testmode-sim-bad r14-xcheck r14-check-floorplan \
	  r14-check-chains r14-cells r14-decode || status=fail; \
	$(MAKE) -j1 r14-equivalence || status=fail; \
	$(MAKE) -j1 pad-timing-r14 || status=fail; \
	$(MAKE) -j1 tdo-rising-r14 || grep -q "^tdo-rising-r14[[:space:]]" signoff/pending || status=fail; \
	signoff run signoff/g2d_chip_r15.toml $(SIGNOFF_ARGS) --out $(R15_SIGNOFF) || status=fail; \
	$(MAKE) -j1 r15-scan-sim r15-mbist-sim r15-testmode-sim r15-testmode-sim-bad r15-xcheck r15-check-floorplan \
	  r15-check-chains r15-cells r15-decode || status=fail; \
	$(MAKE) -j1 r15-equivalence || status=fail; \
	$(MAKE) -j1 pad-timing-r15 || status=fail; \
	$(MAKE) -j1 tdo-rising-r15 || grep -q "^tdo-rising-r15[[:space:]]" signoff/pending || status=fail; \
	echo $$status > $(SIGNOFF_STATUS)/derivatives

# The switching simulations of each level, once the other streams have built its final DEF. A level
# whose miss is listed in signoff/pending does not fail its stream.
wait_built = while [ ! -f $(SIGNOFF_STATUS)/$(1).built ]; do sleep 60; done
switching = $(call wait_built,$(1)); \
  $(MAKE) -j1 sso-$(1) SSO_JOBS=$(2) SSO_ARGS="--activity $(IO_ACTIVITY)/activity.json" \
    || grep -q "^sso-$(1)[[:space:]]" signoff/pending || status=fail

signoff-stream-switching-release:
	status=pass; \
	$(call switching,g2d_chip,3); \
	echo $$status > $(SIGNOFF_STATUS)/switching-release

signoff-stream-switching-r12:
	status=pass; \
	$(call switching,r12,3); \
	$(call switching,r14,3); \
	echo $$status > $(SIGNOFF_STATUS)/switching-r12

# make sso runs every group of revision 1.5 and then solves for the package's limit
signoff-stream-switching-r15:
	status=pass; \
	$(call wait_built,r15); \
	$(MAKE) -j1 sso SSO_JOBS=9 || status=fail; \
	echo $$status > $(SIGNOFF_STATUS)/switching-r15

.PHONY: signoff $(SIGNOFF_STREAMS:%=signoff-stream-%)
