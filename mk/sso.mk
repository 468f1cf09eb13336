# simultaneous switching of the pad ring, in the circuit simulator, on each level's final DEF
# A level passes when every group meets its budgets. make sso runs the last release and also
# solves for the largest package inductance that still meets them, which takes longer.
SSO := $(BUILD)/sso
SSO_JOBS ?= 3
SSO_ARGS ?=
SSO_INPUTS := scripts/sso.py sso/ring.toml

# Revisions 1.3 and 1.4 keep revision 1.2's pad ring, so SSO_R13_DEF=$(R12)/eco.def runs the
# groups of revision 1.3 before its own layout exists.
SSO_R13_DEF ?= $(R13)/patch.def
SSO_R14_DEF ?= $(R14)/eco.def
SSO_R15_DEF ?= $(R15)/eco.def

$(IO_ACTIVITY)/activity.json: $(ECO_SRC)/design.json scripts/io_activity.py tests/io_activity/g2d_io_activity.sv
	$(MAKE) io-activity

sso-g2d_chip: $(FLOW)/eco.def $(SSO_INPUTS)
	python3 scripts/sso.py --def $(FLOW)/eco.def --level g2d_chip --work $(SSO)/g2d_chip --jobs $(SSO_JOBS) $(SSO_ARGS)

sso-r11: $(ECO)/patch.def $(SSO_INPUTS)
	python3 scripts/sso.py --def $(ECO)/patch.def --level g2d_chip-r11 --work $(SSO)/g2d_chip-r11 --jobs $(SSO_JOBS) $(SSO_ARGS)

sso-r12: $(R12)/eco.def $(SSO_INPUTS)
	python3 scripts/sso.py --def $(R12)/eco.def --level g2d_chip-r12 --work $(SSO)/g2d_chip-r12 --jobs $(SSO_JOBS) $(SSO_ARGS)

sso-r13: $(SSO_R13_DEF) $(SSO_INPUTS)
	python3 scripts/sso.py --def $(SSO_R13_DEF) --level g2d_chip-r13 --work $(SSO)/r13 --jobs $(SSO_JOBS) $(SSO_ARGS)

sso-r14: $(SSO_R14_DEF) $(SSO_INPUTS)
	python3 scripts/sso.py --def $(SSO_R14_DEF) --level g2d_chip-r14 --work $(SSO)/r14 --jobs $(SSO_JOBS) $(SSO_ARGS)

sso-r15: $(SSO_R15_DEF) $(SSO_INPUTS)
	python3 scripts/sso.py --def $(SSO_R15_DEF) --level g2d_chip-r15 --work $(SSO)/r15 --jobs $(SSO_JOBS) $(SSO_ARGS)

sso: $(SSO_R15_DEF) $(SSO_INPUTS) $(IO_ACTIVITY)/activity.json
	python3 scripts/sso.py --def $(SSO_R15_DEF) --level g2d_chip-r15 --work $(SSO)/r15_release --jobs $(SSO_JOBS) --solve \
	  --solve-jobs $(SSO_JOBS) --activity $(IO_ACTIVITY)/activity.json $(SSO_ARGS)

# the same check with the east I/O ground pad left unbonded, which must fail
sso-drop-pad: $(R12)/eco.def $(SSO_INPUTS)
	! python3 scripts/sso.py --def $(R12)/eco.def --level g2d_chip-r12 --work $(SSO)/drop_pad --jobs $(SSO_JOBS) \
	  --drop-pad u_pad_iovss_e0.u_cell

# Revision 1.3's PSRAM and panel group with the panel's data and timing outputs on the lower
# lane's edge, as revision 1.2 launches them, must miss a budget. A run that fails only because a
# simulation gave no result does not count.
sso-r13-panel-phase: $(SSO_R13_DEF) $(SSO_INPUTS)
	mkdir -p $(SSO)
	! python3 scripts/sso.py --def $(SSO_R13_DEF) --level g2d_chip-r13 --work $(SSO)/r13_panel_phase --jobs $(SSO_JOBS) \
	  --groups psram_panel --join-lane lower 'panel_data[*]' panel_hsync panel_vsync panel_de $(SSO_ARGS) \
	  > $(SSO)/r13_panel_phase.log 2>&1 || { cat $(SSO)/r13_panel_phase.log; exit 1; }
	cat $(SSO)/r13_panel_phase.log
	! grep -e 'FAIL simulation' -e '^SSO FAIL' $(SSO)/r13_panel_phase.log
	grep -E '\(budget [^)]*\) FAIL$$' $(SSO)/r13_panel_phase.log

.PHONY: sso sso-g2d_chip sso-r11 sso-r12 sso-r13 sso-r14 sso-r15 sso-drop-pad sso-r13-panel-phase

# Studies outside the sign-off (sso/east_panel.toml): the east group and the panel's drivers on
# one edge, as revision 1.2 is built (sso-east-panel), and with the panel moved to the falling
# edge, a candidate for a later revision (sso-east-panel-falling).
$(SSO)/east_panel.toml: sso/ring.toml sso/east_panel.toml
	mkdir -p $(SSO)
	sed '/^\[\[group\]\]/,$$d' sso/ring.toml > $@
	cat sso/east_panel.toml >> $@

sso-east-panel: $(R12)/eco.def $(SSO_INPUTS) $(SSO)/east_panel.toml
	python3 scripts/sso.py --def $(R12)/eco.def --config $(SSO)/east_panel.toml --level g2d_chip-r12 \
	  --work $(SSO)/east_panel --jobs 5 --groups east_panel $(SSO_ARGS)

sso-east-panel-falling: $(R12)/eco.def $(SSO_INPUTS) $(SSO)/east_panel.toml
	python3 scripts/sso.py --def $(R12)/eco.def --config $(SSO)/east_panel.toml --level g2d_chip-r12 \
	  --work $(SSO)/east_panel_falling --jobs 5 --groups east_panel_falling $(SSO_ARGS)

.PHONY: sso-east-panel sso-east-panel-falling
