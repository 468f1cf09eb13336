# Revision 1.5 is a new layout of revision 1.4's design with its RTL and testbench changes, on
# revision 1.2's pad ring, built by the release flow from synthesis on in its own folder, with
# revision 1.4's constraints. The patches in eco/ change a copy of revision 1.4's sources, so the
# earlier levels still build as they are.
R15 := $(BUILD)/r15
R15_SRC := $(R15)/src
R15_PATCHES := eco/r15_rtl.patch eco/r15_bench.patch
R15_SIGNOFF ?= $(BUILD)/signoff/g2d_chip-r15
R15_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R15_SRC)/design.json"))["files"]))')

r15_flow = FLOW=$(R15) RTL_FILES="$(R15_RTL)" FLOW_PADS=$(abspath $(R12_PADS)) FLOW_SDC=constraints/func_r12.sdc \
  FLOW_SDC_SOURCES="constraints/func.sdc constraints/lane.sdc" \
  FLOW_MODE_SDCS="constraints/shift.sdc constraints/capture_r14.sdc constraints/mbist.sdc" \
  FLOW_SCAN_HOLD_SDC=constraints/capture_r14.sdc \
  FLOW_SCAN_CAP_FILE=eco/r15_scan_cap_margin

# patched sources, testbench, model and test cases
$(R15)/src.sum: $(R14_SRC)/design.json FORCE
	$(call digest,$@,$(R14)/src.sum $(R15_PATCHES) scripts/rebase_design.py)

$(R15_SRC)/design.json: $(R15)/src.sum
	rm -rf $(R15_SRC)
	cp -r $(R14_SRC) $(R15_SRC)
	cat $(R15_PATCHES) | patch -d $(R15_SRC) -p1 -s --no-backup-if-mismatch
	set -e; cd $(R15_SRC); for generator in tests/cases/gen_*.py; do \
	  name=$$(basename $$generator .py); name=$${name#gen_}; \
	  rm -rf tests/cases/$$name; python3 $$generator tests/cases/$$name; done
	python3 scripts/rebase_design.py $(R15_SRC) $(R14_SRC)

r15-src: $(R15_SRC)/design.json

# layout up to the ECO stage, the placement alone, and the GDS with fill
r15: r15-src
	$(MAKE) $(R15)/eco.odb $(r15_flow)

r15-place: r15-src
	$(MAKE) $(R15)/place.odb $(r15_flow)

r15-gds: r15-src
	$(MAKE) $(R15)/$(FLOW_TOP).gds $(r15_flow)

# scan, test-mode and MBIST simulations of the final netlist, with revision 1.5's testbenches
r15_netlist_models = $(r12_models) $(R15)/eco.v $(R15_SRC)/tb/g2d_tb_jtag.sv

r15-scan-sim: r15
	printf '%s\n' $(r15_netlist_models) $(R15_SRC)/tests/scan/g2d_scan_tb.sv > $(R15)/scan_sim.f
	$(call run_netlist_simulation,$(R15)/scan_sim.f,g2d_scan_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R15)/chains.rpt),$(R15)/scan_sim.log)
	grep -h -e '^chain ' -e '^SCAN ' -e '^PINS ' $(R15)/scan_sim.log
	grep -q '^SCAN PASS' $(R15)/scan_sim.log

r15-testmode-sim: r15
	printf '%s\n' $(r15_netlist_models) $(R15_SRC)/tests/scan/g2d_testmode_tb.sv > $(R15)/testmode_sim.f
	$(call run_netlist_simulation,$(R15)/testmode_sim.f,g2d_testmode_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R15)/chains.rpt),$(R15)/testmode_sim.log)
	grep -h -e '^TESTMODE ' -e '^ERROR testmode' $(R15)/testmode_sim.log
	grep -q '^TESTMODE PASS' $(R15)/testmode_sim.log

# the same exit with clk stopped low, which clocks the upper lane as test mode ends and must fail
r15-testmode-sim-bad: r15
	printf '%s\n' $(r15_netlist_models) $(R15_SRC)/tests/scan/g2d_testmode_tb.sv > $(R15)/testmode_sim_bad.f
	! ( $(call run_netlist_simulation,$(R15)/testmode_sim_bad.f,g2d_testmode_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R15)/chains.rpt) +exit_clock_low,$(R15)/testmode_sim_bad.log) )
	grep -h -e '^TESTMODE ' -e '^ERROR testmode' $(R15)/testmode_sim_bad.log
	grep -q '^ERROR testmode: upper-lane flop .* clocked with clk held' $(R15)/testmode_sim_bad.log

r15-mbist-sim: r15
	printf '%s\n' $(r15_netlist_models) $(R15_SRC)/tests/scan/g2d_mbist_tb.sv > $(R15)/mbist_sim.f
	$(call run_netlist_simulation,$(R15)/mbist_sim.f,g2d_mbist_tb,,$(R15)/mbist_sim.log)
	grep -h '^MBIST ' $(R15)/mbist_sim.log
	grep -q '^MBIST PASS' $(R15)/mbist_sim.log

# four-state reset check of the patched RTL
r15-xcheck: r15-src
	mkdir -p $(R15)/xcheck
	printf '%s\n' $(r12_models) $(R15_RTL) $(R15_SRC)/tests/xcheck/g2d_xcheck_tb.sv > $(R15)/xcheck/files.f
	$(call run_netlist_simulation,$(R15)/xcheck/files.f,g2d_xcheck_tb,,$(R15)/xcheck/xcheck.log)
	$(call run_netlist_simulation,$(R15)/xcheck/files.f,g2d_xcheck_tb,+no_trst,$(R15)/xcheck/xcheck_no_trst.log)
	grep -h -e '^unknown' -e '^XCHECK' $(R15)/xcheck/xcheck.log $(R15)/xcheck/xcheck_no_trst.log
	grep -q '^XCHECK PASS' $(R15)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(R15)/xcheck/xcheck_no_trst.log

# floorplan, chains, placed cells and the placed netlist against the RTL, as for release 1.0
r15-check-floorplan: r15-src
	$(MAKE) check-floorplan $(r15_flow)

r15-check-chains: r15-src
	$(MAKE) check-chains $(r15_flow)

r15-cells: r15-place
	python3 scripts/check_cells.py $(R15)/place_summary.rpt

r15-equivalence: r15-src
	$(MAKE) equivalence $(r15_flow)

# test mode from one flop through buffers and inverters only, as for revisions 1.3 and 1.4
r15-decode: r15
	python3 scripts/check_decode.py --netlist $(R15)/eco.v $(addprefix --lib ,$(equivalence_libs)) \
	  $(addprefix --net ,$(DECODE_PINS))

# every signal port against its budget on revision 1.5's sign-off parasitics
pad-timing-r15: r15
	$(MAKE) pad-timing $(r15_flow) PAD_BUILD=$(R15) PAD_STAGE=eco PAD_SIGNOFF=$(R15_SIGNOFF) \
	  PAD_SCRIPT=flow/port_timing.tcl PAD_REPORT=port_timing

.PHONY: r15-src r15 r15-place r15-gds r15-scan-sim r15-testmode-sim r15-testmode-sim-bad r15-mbist-sim r15-xcheck \
  r15-check-floorplan r15-check-chains r15-cells r15-equivalence r15-decode pad-timing-r15

# TDO against the rising TCK edge at 20 MHz, as the next device of a chain captures it, on revision
# 1.5's sign-off parasitics; fails where the 20 ns budget is missed at either corner
tdo-rising-r15: r15
	for corner in $(PAD_CORNERS); do \
	  export FLOW_STAGE=eco FLOW_CORNER=$${corner%%:*} \
	    FLOW_SPEF=$(abspath $(R15_SIGNOFF))/parasitics/$${corner#*:}.spef; \
	  $(call run_layout_at,$(R15),flow/tdo_timing.tcl,$(R15)/tdo_timing_$${corner%%:*}.log); \
	done
	cat $(R15)/tdo_timing_slow.rpt $(R15)/tdo_timing_fast.rpt
	! grep -q 'slack -' $(R15)/tdo_timing_slow.rpt $(R15)/tdo_timing_fast.rpt

.PHONY: tdo-rising-r15

# Checks on revision 1.5's final GDS that make signoff leaves out for their time, as for revision
# 1.4: the stricter antenna deck and sign-off's drc check with the kit's extra rules
R15_EXTRA_TOML := $(BUILD)/signoff/g2d_chip_r15_extra.toml

r15-antenna-strict: r15-gds
	$(MAKE) antenna-strict ANTENNA_GDS=$(R15)/$(FLOW_TOP).gds ANTENNA_OUT=$(BUILD)/antenna_r15

r15-drc-extra: r15-gds
	mkdir -p $(BUILD)/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/g2d_chip_r15.toml > $(R15_EXTRA_TOML)
	grep -q '^extra_rules = true$$' $(R15_EXTRA_TOML)
	signoff run $(R15_EXTRA_TOML) --only drc --out $(BUILD)/signoff/g2d_chip-r15-extra

# the README's layout picture, from revision 1.5's final DEF
r15-picture: r15
	FLOW_BUILD=$(R15) FLOW_STAGE=eco FLOW_PICTURE=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(R15)/readme_picture.log 2>&1

.PHONY: r15-antenna-strict r15-drc-extra r15-picture
