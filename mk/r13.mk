# Revision 1.3 is a functional ECO on revision 1.2's final routed database, as revision 1.1 was on
# release 1.0's. The patches in eco/ change a copy of revision 1.2's sources in the build folder, so
# releases 1.0, 1.1 and 1.2 still build as they are.
R13 := $(BUILD)/r13
R13_SRC := $(R13)/src
R13_PATCHES := eco/r13_rtl.patch eco/r13_bench.patch
R13_PREFIX := eco_r13_
R13_SDC := constraints/func_r12.sdc
R13_SDC_SOURCES := constraints/func.sdc constraints/lane.sdc
R13_SIGNOFF ?= $(BUILD)/signoff/g2d_chip-r13
R13_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R13_SRC)/design.json"))["files"]))')

# patched sources, testbench, model and test cases
$(R13)/src.sum: $(R12_SRC)/design.json FORCE
	$(call digest,$@,$(R12)/src.sum $(R13_PATCHES) scripts/rebase_design.py)

$(R13_SRC)/design.json: $(R13)/src.sum
	rm -rf $(R13_SRC)
	cp -r $(R12_SRC) $(R13_SRC)
	cat $(R13_PATCHES) | patch -d $(R13_SRC) -p1 -s --no-backup-if-mismatch
	set -e; cd $(R13_SRC); for generator in tests/cases/gen_*.py; do \
	  name=$$(basename $$generator .py); name=$${name#gen_}; \
	  rm -rf tests/cases/$$name; python3 $$generator tests/cases/$$name; done
	python3 scripts/rebase_design.py $(R13_SRC) $(R12_SRC)

r13-src: $(R13_SRC)/design.json

# synthesis of the patched RTL with revision 1.2's constraints, which the ECO takes its new gates from
$(R13)/synth.sum: $(R13_SRC)/design.json FORCE
	$(call digest,$@,tools/synth.tcl $(R13_SDC) $(R13_SDC_SOURCES) $(R13_RTL))

$(R13)/synth/$(FLOW_TOP).v: FLOW_SDC = $(R13_SDC)
$(R13)/synth/$(FLOW_TOP).v: $(R13)/synth.sum
	@mkdir -p $(R13)/synth
	$(call run_synthesis_of,$(R13)/synth,$(R13_RTL))

r13-synth: $(R13)/synth/$(FLOW_TOP).v

# the cones that changed, rebuilt from nets of revision 1.2's database, with the same anchors
$(R13)/plan.sum: $(R13)/synth/$(FLOW_TOP).v r12 FORCE
	$(call digest,$@,eco/anchors scripts/functional_eco.py $(R13)/synth/$(FLOW_TOP).v $(R12)/synth/$(FLOW_TOP).v $(R12)/eco.v)

# The plan numbers its new cells in the order that it visits their input pins, which it keeps in
# sets of strings, so the interpreter's string hash is fixed to make the plan repeat exactly.
$(R13)/patch_edits.tcl: $(R13)/plan.sum
	PYTHONHASHSEED=0 python3 scripts/functional_eco.py --database $(R12)/eco.v --original $(R12)/synth/$(FLOW_TOP).v \
	  --changed $(R13)/synth/$(FLOW_TOP).v $(addprefix --lib ,$(equivalence_libs)) --prefix $(R13_PREFIX) \
	  $(addprefix --anchor ,$(file <eco/anchors)) \
	  --tcl $@ --report $(R13)/patch_plan.rpt

r13-plan: $(R13)/patch_edits.tcl

# The patch on revision 1.2's database, then every mode timed at both corners. A new cell that reads
# a released net farther from its driver than eco/r13_tap_um (100 um, about 0.1 ns of delay on a
# minimum-size gate at the slow corner) reads it through a buffer at the driver.
R13_TAP_UM = $(strip $(file <eco/r13_tap_um))

$(R13)/patch.sum: $(R13)/patch_edits.tcl FORCE
	$(call digest,$@,eco/r13_tap_um flow/settings.tcl flow/patch.tcl flow/timing.tcl flow/mode_timing.tcl flow/patch_summary.py \
	  $(R13_SDC) $(R13_SDC_SOURCES) $(TEST_MODES:%=constraints/%.sdc) $(R13)/patch_edits.tcl $(R12)/eco.def)

$(R13)/patch.odb: FLOW_SDC = $(R13_SDC)
$(R13)/patch.odb: $(R13)/patch.sum
	FLOW_START=$(R12) FLOW_ECO_PREFIX=$(R13_PREFIX) FLOW_ECO_TAP_UM=$(R13_TAP_UM) $(call run_layout_at,$(R13),flow/patch.tcl,$(R13)/patch.log)
	for corner in slow fast; do \
	  export FLOW_STAGE=patch FLOW_CORNER=$$corner; \
	  $(call run_layout_at,$(R13),flow/timing.tcl,$(R13)/patch_timing_$$corner.log); \
	  for mode in $(TEST_MODES); do \
	    export FLOW_MODE=$$mode; \
	    $(call run_layout_at,$(R13),flow/mode_timing.tcl,$(R13)/patch_$${mode}_timing_$$corner.log); \
	  done; \
	done
	python3 flow/patch_summary.py $(R12) $(R13)
	cp $(R12)/chains.rpt $(R13)/chains.rpt

$(R13)/patch.def $(R13)/patch.v: $(R13)/patch.odb ;

$(R13)/$(FLOW_TOP)_unfilled.gds: $(R13)/patch.odb flow/gds.py
	$(KLAYOUT_KIT) -r flow/gds.py -rd def_file=$(R13)/patch.def -rd out=$@ -rd top=$(FLOW_TOP) > $(R13)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(R13)/gds.log | tail -20; exit 1; }

$(R13)/$(FLOW_TOP).gds: $(R13)/$(FLOW_TOP)_unfilled.gds flow/fill.py
	$(KLAYOUT_KIT) -r flow/fill.py -rd input=$< -rd output=$@ -rd top=$(FLOW_TOP) -rd def_file=$(R13)/patch.def \
	  > $(R13)/fill.log 2>&1 \
	  || { tail -20 $(R13)/fill.log; exit 1; }

r13: $(R13)/patch.odb
r13-gds: $(R13)/$(FLOW_TOP).gds

# scan and MBIST simulations of the final netlist, with revision 1.3's testbenches
r13_netlist_models = $(r12_models) $(R13)/patch.v $(R13_SRC)/tb/g2d_tb_jtag.sv

r13-scan-sim: $(R13)/patch.v $(R13_SRC)/design.json
	printf '%s\n' $(r13_netlist_models) $(R13_SRC)/tests/scan/g2d_scan_tb.sv > $(R13)/scan_sim.f
	$(call run_netlist_simulation,$(R13)/scan_sim.f,g2d_scan_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R13)/chains.rpt),$(R13)/scan_sim.log)
	grep -h -e '^chain ' -e '^SCAN ' -e '^PINS ' $(R13)/scan_sim.log
	grep -q '^SCAN PASS' $(R13)/scan_sim.log

# Test-mode entry and exit as the integration notes give them, with the pins, the upper lane's
# clock and the function after the exit checked
r13-testmode-sim: $(R13)/patch.v $(R13_SRC)/design.json
	printf '%s\n' $(r13_netlist_models) $(R13_SRC)/tests/scan/g2d_testmode_tb.sv > $(R13)/testmode_sim.f
	$(call run_netlist_simulation,$(R13)/testmode_sim.f,g2d_testmode_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R13)/chains.rpt),$(R13)/testmode_sim.log)
	grep -h -e '^TESTMODE ' -e '^ERROR testmode' $(R13)/testmode_sim.log
	grep -q '^TESTMODE PASS' $(R13)/testmode_sim.log

# the same exit with clk stopped low, which clocks the upper lane as test mode ends and must fail
r13-testmode-sim-bad: $(R13)/patch.v $(R13_SRC)/design.json
	printf '%s\n' $(r13_netlist_models) $(R13_SRC)/tests/scan/g2d_testmode_tb.sv > $(R13)/testmode_sim_bad.f
	! ( $(call run_netlist_simulation,$(R13)/testmode_sim_bad.f,g2d_testmode_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R13)/chains.rpt) +exit_clock_low,$(R13)/testmode_sim_bad.log) )
	grep -h -e '^TESTMODE ' -e '^ERROR testmode' $(R13)/testmode_sim_bad.log
	grep -q '^ERROR testmode: upper-lane flop .* clocked with clk held' $(R13)/testmode_sim_bad.log

r13-mbist-sim: $(R13)/patch.v $(R13_SRC)/design.json
	printf '%s\n' $(r13_netlist_models) $(R13_SRC)/tests/scan/g2d_mbist_tb.sv > $(R13)/mbist_sim.f
	$(call run_netlist_simulation,$(R13)/mbist_sim.f,g2d_mbist_tb,,$(R13)/mbist_sim.log)
	grep -h '^MBIST ' $(R13)/mbist_sim.log
	grep -q '^MBIST PASS' $(R13)/mbist_sim.log

# four-state reset check of the patched RTL
r13-xcheck: $(R13_SRC)/design.json
	mkdir -p $(R13)/xcheck
	printf '%s\n' $(r12_models) $(R13_RTL) $(R13_SRC)/tests/xcheck/g2d_xcheck_tb.sv > $(R13)/xcheck/files.f
	$(call run_netlist_simulation,$(R13)/xcheck/files.f,g2d_xcheck_tb,,$(R13)/xcheck/xcheck.log)
	$(call run_netlist_simulation,$(R13)/xcheck/files.f,g2d_xcheck_tb,+no_trst,$(R13)/xcheck/xcheck_no_trst.log)
	grep -h -e '^unknown' -e '^XCHECK' $(R13)/xcheck/xcheck.log $(R13)/xcheck/xcheck_no_trst.log
	grep -q '^XCHECK PASS' $(R13)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(R13)/xcheck/xcheck_no_trst.log

# Floorplan, chains and placed cells are revision 1.2's, which the patch keeps: sign-off's frozen
# check compares placement, and the scan simulation runs the chains of the final netlist. The
# chain check reads the stitched database, ahead of the hold buffers that the final one has.
r13-check-floorplan: r12-check-floorplan
r13-check-chains: r12-check-chains

r13-cells: $(R13)/patch.odb r12-cells
	grep -e '^cells added' -e '^cells removed' $(R13)/patch_changes.rpt

# every signal port against its budget on revision 1.3's sign-off parasitics
pad-timing-r13: $(R13)/patch.odb
	$(MAKE) pad-timing $(r12_flow) PAD_BUILD=$(R13) PAD_STAGE=patch PAD_SIGNOFF=$(R13_SIGNOFF) \
	  PAD_SCRIPT=flow/port_timing.tcl PAD_REPORT=port_timing

# The patched synthesis against the patched RTL, with test mode free, and the final netlist against
# the patched RTL, which the blend path's restructuring may leave undecided as for revision 1.1
# (sign-off's equiv proves the final netlist against the patched synthesis).
r13-equivalence-synth: $(R13)/synth/$(FLOW_TOP).v $(R13_SRC)/design.json
	$(call run_equivalence_of,$(R13)/synth/$(FLOW_TOP).v,$(R13)/equivalence_synth,$(SCAN_ENABLE_PIN),$(R13_RTL))

# test mode from one flop through buffers and inverters only, at its kept buffer, which feeds the
# reset bypass and the pad holds, and at each clock mux select
DECODE_PINS := u_core.u_test.u_test_mode_buf.u_cell/A u_core.u_memport.u_psram_seq.u_lane_mux.u_cell/S \
  u_core.u_test.u_tck_mux.u_cell/S u_core.u_host.u_sclk_mux.u_cell/S \
  $(foreach bit,0 1 2 3 4 5 6 7,u_core.u_test.g_scan_out[$(bit)].u_scan_out_mux.u_cell/S)

r13-decode: $(R13)/patch.v
	python3 scripts/check_decode.py --netlist $(R13)/patch.v $(addprefix --lib ,$(equivalence_libs)) \
	  $(addprefix --net ,$(DECODE_PINS))

# the same check on revision 1.2's final netlist, which decodes test mode in gates and must fail
r13-decode-bad: r12
	! python3 scripts/check_decode.py --netlist $(R12)/eco.v $(addprefix --lib ,$(equivalence_libs)) \
	  $(addprefix --net ,$(DECODE_PINS))

.PHONY: r13-src r13-synth r13-plan r13 r13-gds r13-scan-sim r13-testmode-sim r13-testmode-sim-bad r13-mbist-sim \
  r13-xcheck r13-check-floorplan r13-check-chains r13-cells pad-timing-r13 r13-equivalence-synth r13-decode \
  r13-decode-bad

# Checks on revision 1.3's final GDS that make signoff leaves out for their time: the stricter
# antenna deck (about half an hour on one core), and sign-off's drc check with the kit's extra
# rules, from a copy of the level's configuration that turns them on (over 45 minutes on one core).
R13_EXTRA_TOML := $(BUILD)/signoff/g2d_chip_r13_extra.toml

r13-antenna-strict: $(R13)/$(FLOW_TOP).gds
	$(MAKE) antenna-strict ANTENNA_GDS=$(R13)/$(FLOW_TOP).gds ANTENNA_OUT=$(BUILD)/antenna_r13

r13-drc-extra: $(R13)/$(FLOW_TOP).gds
	mkdir -p $(BUILD)/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' eco/levels/g2d_chip_r13.toml > $(R13_EXTRA_TOML)
	grep -q '^extra_rules = true$$' $(R13_EXTRA_TOML)
	signoff run $(R13_EXTRA_TOML) --only drc --out $(BUILD)/signoff/g2d_chip-r13-extra

.PHONY: r13-antenna-strict r13-drc-extra

# the README's layout picture, from revision 1.3's final DEF
r13-picture: $(R13)/patch.odb
	FLOW_BUILD=$(R13) FLOW_STAGE=patch FLOW_PICTURE=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(R13)/readme_picture.log 2>&1

.PHONY: r13-picture
