# Revision 1.4 is a new layout of revision 1.3's design with its RTL and testbench changes, on
# revision 1.2's pad ring, built by the release flow from synthesis on in its own folder. The
# patches in eco/ change a copy of revision 1.3's sources, so the earlier levels still build as
# they are. Its capture mode times scan enable from host_cs_n (constraints/capture_r14.sdc), and
# the flow repairs the scan modes' hold in that mode.
R14 := $(BUILD)/r14
R14_SRC := $(R14)/src
R14_PATCHES := eco/r14_rtl.patch eco/r14_bench.patch
R14_SIGNOFF ?= $(BUILD)/signoff/g2d_chip-r14
R14_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R14_SRC)/design.json"))["files"]))')

r14_flow = FLOW=$(R14) RTL_FILES="$(R14_RTL)" FLOW_PADS=$(abspath $(R12_PADS)) FLOW_SDC=constraints/func_r12.sdc \
  FLOW_SDC_SOURCES="constraints/func.sdc constraints/lane.sdc" \
  FLOW_MODE_SDCS="constraints/shift.sdc constraints/capture_r14.sdc constraints/mbist.sdc" \
  FLOW_SCAN_HOLD_SDC=constraints/capture_r14.sdc

# patched sources, testbench, model and test cases
$(R14)/src.sum: $(R13_SRC)/design.json FORCE
	$(call digest,$@,$(R13)/src.sum $(R14_PATCHES) scripts/rebase_design.py)

$(R14_SRC)/design.json: $(R14)/src.sum
	rm -rf $(R14_SRC)
	cp -r $(R13_SRC) $(R14_SRC)
	cat $(R14_PATCHES) | patch -d $(R14_SRC) -p1 -s --no-backup-if-mismatch
	set -e; cd $(R14_SRC); for generator in tests/cases/gen_*.py; do \
	  name=$$(basename $$generator .py); name=$${name#gen_}; \
	  rm -rf tests/cases/$$name; python3 $$generator tests/cases/$$name; done
	python3 scripts/rebase_design.py $(R14_SRC) $(R13_SRC)

r14-src: $(R14_SRC)/design.json

# layout up to the ECO stage, the placement alone, and the GDS with fill
r14: r14-src
	$(MAKE) $(R14)/eco.odb $(r14_flow)

r14-place: r14-src
	$(MAKE) $(R14)/place.odb $(r14_flow)

r14-gds: r14-src
	$(MAKE) $(R14)/$(FLOW_TOP).gds $(r14_flow)

# scan, test-mode and MBIST simulations of the final netlist, with revision 1.4's testbenches
r14_netlist_models = $(r12_models) $(R14)/eco.v $(R14_SRC)/tb/g2d_tb_jtag.sv

r14-scan-sim: r14
	printf '%s\n' $(r14_netlist_models) $(R14_SRC)/tests/scan/g2d_scan_tb.sv > $(R14)/scan_sim.f
	$(call run_netlist_simulation,$(R14)/scan_sim.f,g2d_scan_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R14)/chains.rpt),$(R14)/scan_sim.log)
	grep -h -e '^chain ' -e '^SCAN ' -e '^PINS ' $(R14)/scan_sim.log
	grep -q '^SCAN PASS' $(R14)/scan_sim.log

r14-testmode-sim: r14
	printf '%s\n' $(r14_netlist_models) $(R14_SRC)/tests/scan/g2d_testmode_tb.sv > $(R14)/testmode_sim.f
	$(call run_netlist_simulation,$(R14)/testmode_sim.f,g2d_testmode_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R14)/chains.rpt),$(R14)/testmode_sim.log)
	grep -h -e '^TESTMODE ' -e '^ERROR testmode' $(R14)/testmode_sim.log
	grep -q '^TESTMODE PASS' $(R14)/testmode_sim.log

# the same exit with clk stopped low, which clocks the upper lane as test mode ends and must fail
r14-testmode-sim-bad: r14
	printf '%s\n' $(r14_netlist_models) $(R14_SRC)/tests/scan/g2d_testmode_tb.sv > $(R14)/testmode_sim_bad.f
	! ( $(call run_netlist_simulation,$(R14)/testmode_sim_bad.f,g2d_testmode_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R14)/chains.rpt) +exit_clock_low,$(R14)/testmode_sim_bad.log) )
	grep -h -e '^TESTMODE ' -e '^ERROR testmode' $(R14)/testmode_sim_bad.log
	grep -q '^ERROR testmode: upper-lane flop .* clocked with clk held' $(R14)/testmode_sim_bad.log

r14-mbist-sim: r14
	printf '%s\n' $(r14_netlist_models) $(R14_SRC)/tests/scan/g2d_mbist_tb.sv > $(R14)/mbist_sim.f
	$(call run_netlist_simulation,$(R14)/mbist_sim.f,g2d_mbist_tb,,$(R14)/mbist_sim.log)
	grep -h '^MBIST ' $(R14)/mbist_sim.log
	grep -q '^MBIST PASS' $(R14)/mbist_sim.log

# four-state reset check of the patched RTL
r14-xcheck: r14-src
	mkdir -p $(R14)/xcheck
	printf '%s\n' $(r12_models) $(R14_RTL) $(R14_SRC)/tests/xcheck/g2d_xcheck_tb.sv > $(R14)/xcheck/files.f
	$(call run_netlist_simulation,$(R14)/xcheck/files.f,g2d_xcheck_tb,,$(R14)/xcheck/xcheck.log)
	$(call run_netlist_simulation,$(R14)/xcheck/files.f,g2d_xcheck_tb,+no_trst,$(R14)/xcheck/xcheck_no_trst.log)
	grep -h -e '^unknown' -e '^XCHECK' $(R14)/xcheck/xcheck.log $(R14)/xcheck/xcheck_no_trst.log
	grep -q '^XCHECK PASS' $(R14)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(R14)/xcheck/xcheck_no_trst.log

# floorplan, chains, placed cells and the placed netlist against the RTL, as for release 1.0
r14-check-floorplan: r14-src
	$(MAKE) check-floorplan $(r14_flow)

r14-check-chains: r14-src
	$(MAKE) check-chains $(r14_flow)

r14-cells: r14-place
	python3 scripts/check_cells.py $(R14)/place_summary.rpt

r14-equivalence: r14-src
	$(MAKE) equivalence $(r14_flow)

# test mode from one flop through buffers and inverters only, as for revision 1.3
r14-decode: r14
	python3 scripts/check_decode.py --netlist $(R14)/eco.v $(addprefix --lib ,$(equivalence_libs)) \
	  $(addprefix --net ,$(DECODE_PINS))

# every signal port against its budget on revision 1.4's sign-off parasitics
pad-timing-r14: r14
	$(MAKE) pad-timing $(r14_flow) PAD_BUILD=$(R14) PAD_STAGE=eco PAD_SIGNOFF=$(R14_SIGNOFF) \
	  PAD_SCRIPT=flow/port_timing.tcl PAD_REPORT=port_timing

.PHONY: r14-src r14 r14-place r14-gds r14-scan-sim r14-testmode-sim r14-testmode-sim-bad r14-mbist-sim r14-xcheck \
  r14-check-floorplan r14-check-chains r14-cells r14-equivalence r14-decode pad-timing-r14

# TDO against the rising TCK edge at 20 MHz, as the next device of a chain captures it, on revision
# 1.4's sign-off parasitics; fails where the 20 ns budget is missed at either corner
tdo-rising-r14: r14
	for corner in $(PAD_CORNERS); do \
	  export FLOW_STAGE=eco FLOW_CORNER=$${corner%%:*} \
	    FLOW_SPEF=$(abspath $(R14_SIGNOFF))/parasitics/$${corner#*:}.spef; \
	  $(call run_layout_at,$(R14),flow/tdo_timing.tcl,$(R14)/tdo_timing_$${corner%%:*}.log); \
	done
	cat $(R14)/tdo_timing_slow.rpt $(R14)/tdo_timing_fast.rpt
	! grep -q 'slack -' $(R14)/tdo_timing_slow.rpt $(R14)/tdo_timing_fast.rpt

.PHONY: tdo-rising-r14

# Checks on revision 1.4's final GDS that make signoff leaves out for their time, as for revision
# 1.3: the stricter antenna deck and sign-off's drc check with the kit's extra rules
R14_EXTRA_TOML := $(BUILD)/signoff/g2d_chip_r14_extra.toml

r14-antenna-strict: r14-gds
	$(MAKE) antenna-strict ANTENNA_GDS=$(R14)/$(FLOW_TOP).gds ANTENNA_OUT=$(BUILD)/antenna_r14

r14-drc-extra: r14-gds
	mkdir -p $(BUILD)/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/g2d_chip_r14.toml > $(R14_EXTRA_TOML)
	grep -q '^extra_rules = true$$' $(R14_EXTRA_TOML)
	signoff run $(R14_EXTRA_TOML) --only drc --out $(BUILD)/signoff/g2d_chip-r14-extra

# the README's layout picture, from revision 1.4's final DEF
r14-picture: r14
	FLOW_BUILD=$(R14) FLOW_STAGE=eco FLOW_PICTURE=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(R14)/readme_picture.log 2>&1

.PHONY: r14-antenna-strict r14-drc-extra r14-picture
