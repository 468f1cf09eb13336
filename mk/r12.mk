# Revision 1.2 is a derivative of revision 1.1 with another pad ring. The east core ground pad and
# the north I/O ground pad change slots (flow/pads_r12.tcl), and the pads listed in eco/r12_drives
# get other drive strengths. The release flow builds it from synthesis on, in its own folder.
R12 := $(BUILD)/r12
R12_SRC := $(R12)/src
R12_PATCH := eco/r12_rtl.patch
R12_DRIVES := eco/r12_drives
R12_PADS := flow/pads_r12.tcl
R12_SIGNOFF ?= $(BUILD)/signoff/g2d_chip-r12
R12_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R12_SRC)/design.json"))["files"]))')

# The flow's own rules build every file of the folder, so each step below is a make of the flow
# with these settings.
r12_flow = FLOW=$(R12) RTL_FILES="$(R12_RTL)" FLOW_PADS=$(abspath $(R12_PADS)) FLOW_SDC=constraints/func_r12.sdc \
  FLOW_SDC_SOURCES="constraints/func.sdc constraints/lane.sdc"

# sources of revision 1.1 with the supply pads renamed by their new sides and the new drives
$(R12)/src.sum: $(ECO_SRC)/design.json FORCE
	$(call digest,$@,$(ECO)/src.sum $(R12_PATCH) $(R12_DRIVES) scripts/rebase_design.py scripts/pad_drives.py)

$(R12_SRC)/design.json: $(R12)/src.sum
	rm -rf $(R12_SRC)
	cp -r $(ECO_SRC) $(R12_SRC)
	patch -d $(R12_SRC) -p1 -s --no-backup-if-mismatch < $(R12_PATCH)
	set -e; cd $(R12_SRC); for generator in tests/cases/gen_*.py; do \
	  name=$$(basename $$generator .py); name=$${name#gen_}; \
	  rm -rf tests/cases/$$name; python3 $$generator tests/cases/$$name; done
	python3 scripts/rebase_design.py $(R12_SRC) $(ECO_SRC)
	python3 scripts/pad_drives.py $(R12_SRC) $(R12_DRIVES)

r12-src: $(R12_SRC)/design.json

# layout up to the ECO stage, and the GDS with fill
r12: r12-src
	$(MAKE) $(R12)/eco.odb $(r12_flow)

r12-gds: r12-src
	$(MAKE) $(R12)/$(FLOW_TOP).gds $(r12_flow)

# scan and MBIST simulations of the final netlist, with the testbenches of revision 1.1
r12_models = $(filter-out $(ECO)/patch.v $(ECO_SRC)/tb/g2d_tb_jtag.sv,$(eco_netlist_models))
r12_netlist_models = $(r12_models) $(R12)/eco.v $(R12_SRC)/tb/g2d_tb_jtag.sv

r12-scan-sim: r12
	printf '%s\n' $(r12_netlist_models) $(R12_SRC)/tests/scan/g2d_scan_tb.sv > $(R12)/scan_sim.f
	$(call run_netlist_simulation,$(R12)/scan_sim.f,g2d_scan_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(R12)/chains.rpt),$(R12)/scan_sim.log)
	grep -h -e '^chain ' -e '^SCAN ' -e '^PINS ' $(R12)/scan_sim.log
	grep -q '^SCAN PASS' $(R12)/scan_sim.log

r12-mbist-sim: r12
	printf '%s\n' $(r12_netlist_models) $(R12_SRC)/tests/scan/g2d_mbist_tb.sv > $(R12)/mbist_sim.f
	$(call run_netlist_simulation,$(R12)/mbist_sim.f,g2d_mbist_tb,,$(R12)/mbist_sim.log)
	grep -h '^MBIST ' $(R12)/mbist_sim.log
	grep -q '^MBIST PASS' $(R12)/mbist_sim.log

# four-state reset check of the RTL
r12-xcheck: r12-src
	mkdir -p $(R12)/xcheck
	printf '%s\n' $(r12_models) $(R12_RTL) $(R12_SRC)/tests/xcheck/g2d_xcheck_tb.sv > $(R12)/xcheck/files.f
	$(call run_netlist_simulation,$(R12)/xcheck/files.f,g2d_xcheck_tb,,$(R12)/xcheck/xcheck.log)
	$(call run_netlist_simulation,$(R12)/xcheck/files.f,g2d_xcheck_tb,+no_trst,$(R12)/xcheck/xcheck_no_trst.log)
	grep -h -e '^unknown' -e '^XCHECK' $(R12)/xcheck/xcheck.log $(R12)/xcheck/xcheck_no_trst.log
	grep -q '^XCHECK PASS' $(R12)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(R12)/xcheck/xcheck_no_trst.log

# floorplan, chains, placed cells and the placed netlist against the RTL, as for release 1.0
r12-check-floorplan: r12-src
	$(MAKE) check-floorplan $(r12_flow)

r12-check-chains: r12-src
	$(MAKE) check-chains $(r12_flow)

r12-cells: r12-src
	$(MAKE) $(R12)/place.odb $(r12_flow)
	python3 scripts/check_cells.py $(R12)/place_summary.rpt

r12-equivalence: r12-src
	$(MAKE) equivalence $(r12_flow)

.PHONY: r12-src r12 r12-gds r12-scan-sim r12-mbist-sim r12-xcheck r12-check-floorplan r12-check-chains r12-cells \
  r12-equivalence
