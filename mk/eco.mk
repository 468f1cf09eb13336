# Revision 1.1 is a functional ECO on the released database. The patches in eco/ change a copy of
# the sources in the build folder, never rtl/ or tb/, so the release still builds as it was.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_PREFIX := eco_r11_
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
TEST_MODE_PIN := u_core.u_test.u_test_mode_buf.u_cell/X

# the released RTL with only the identification codes of the new revision
ECO_ID_FILES := rtl/g2d_test.sv rtl/g2d_host_regs.sv
ECO_ID_RTL = $(foreach file,$(RTL_FILES),$(if $(filter $(ECO_ID_FILES),$(file)),$(ECO_SRC)/$(file),$(file)))

# patched sources, testbench, model and test cases
$(ECO)/src.sum: FORCE
	$(call digest,$@,$(ECO_PATCHES) scripts/eco_design.py design.json $(RTL_FILES) $(wildcard tb/*.sv tests/scan/*.sv \
	  tests/xcheck/*.sv model/*.py tests/cases/*.py))

$(ECO_SRC)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model design.json $(ECO_SRC)/
	cat $(ECO_PATCHES) | patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch
	set -e; cd $(ECO_SRC); for generator in tests/cases/gen_*.py; do \
	  name=$$(basename $$generator .py); name=$${name#gen_}; \
	  rm -rf tests/cases/$$name; python3 $$generator tests/cases/$$name; done
	python3 scripts/eco_design.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# synthesis of the patched RTL, which the ECO takes its new gates from
$(ECO)/synth.sum: $(ECO_SRC)/design.json FORCE
	$(call digest,$@,tools/synth.tcl $(FLOW_SDC) $(ECO_RTL))

$(ECO)/synth/$(FLOW_TOP).v: $(ECO)/synth.sum
	@mkdir -p $(ECO)/synth
	$(call run_synthesis_of,$(ECO)/synth,$(ECO_RTL))

# the cones that changed, rebuilt from nets of the released database
# The anchors are the kept buffers where the constraints set scan enable and test mode.
$(ECO)/plan.sum: $(ECO)/synth/$(FLOW_TOP).v $(FLOW)/eco.odb FORCE
	$(call digest,$@,eco/anchors scripts/functional_eco.py $(ECO)/synth/$(FLOW_TOP).v $(FLOW)/synth/$(FLOW_TOP).v $(FLOW)/eco.v)

$(ECO)/patch_edits.tcl: $(ECO)/plan.sum
	python3 scripts/functional_eco.py --database $(FLOW)/eco.v --original $(FLOW)/synth/$(FLOW_TOP).v \
	  --changed $(ECO)/synth/$(FLOW_TOP).v $(addprefix --lib ,$(equivalence_libs)) --prefix $(ECO_PREFIX) \
	  $(addprefix --anchor ,$(file <eco/anchors)) \
	  --tcl $@ --report $(ECO)/patch_plan.rpt

# the patch on the released database, then every mode timed at both corners
$(ECO)/patch.sum: $(ECO)/patch_edits.tcl FORCE
	$(call digest,$@,flow/settings.tcl flow/patch.tcl flow/timing.tcl flow/mode_timing.tcl flow/patch_summary.py \
	  $(FLOW_SDC) $(TEST_MODES:%=constraints/%.sdc) $(ECO)/patch_edits.tcl $(FLOW)/eco.def)

$(ECO)/patch.odb: $(ECO)/patch.sum
	FLOW_START=$(FLOW) FLOW_ECO_PREFIX=$(ECO_PREFIX) $(call run_layout_at,$(ECO),flow/patch.tcl,$(ECO)/patch.log)
	for corner in slow fast; do \
	  export FLOW_STAGE=patch FLOW_CORNER=$$corner; \
	  $(call run_layout_at,$(ECO),flow/timing.tcl,$(ECO)/patch_timing_$$corner.log); \
	  for mode in $(TEST_MODES); do \
	    export FLOW_MODE=$$mode; \
	    $(call run_layout_at,$(ECO),flow/mode_timing.tcl,$(ECO)/patch_$${mode}_timing_$$corner.log); \
	  done; \
	done
	python3 flow/patch_summary.py $(FLOW) $(ECO)
	cp $(FLOW)/chains.rpt $(ECO)/chains.rpt

$(ECO)/patch.def $(ECO)/patch.v: $(ECO)/patch.odb ;

$(ECO)/$(FLOW_TOP)_unfilled.gds: $(ECO)/patch.odb flow/gds.py
	$(KLAYOUT_KIT) -r flow/gds.py -rd def_file=$(ECO)/patch.def -rd out=$@ -rd top=$(FLOW_TOP) > $(ECO)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(ECO)/gds.log | tail -20; exit 1; }

$(ECO)/$(FLOW_TOP).gds: $(ECO)/$(FLOW_TOP)_unfilled.gds flow/fill.py
	$(KLAYOUT_KIT) -r flow/fill.py -rd input=$< -rd output=$@ -rd top=$(FLOW_TOP) -rd def_file=$(ECO)/patch.def \
	  > $(ECO)/fill.log 2>&1 \
	  || { tail -20 $(ECO)/fill.log; exit 1; }

eco: $(ECO)/patch.odb
eco-gds: $(ECO)/$(FLOW_TOP).gds

# scan and MBIST simulations of the patched netlist, with the patched testbenches
eco_netlist_models = +define+FUNCTIONAL \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_1P_MODEL) $(SRAM_2P_MODEL) $(ECO)/patch.v $(ECO_SRC)/tb/g2d_tb_jtag.sv

eco-scan-sim: $(ECO)/patch.v $(FLOW)/chains.rpt $(ECO_SRC)/design.json
	printf '%s\n' $(eco_netlist_models) $(ECO_SRC)/tests/scan/g2d_scan_tb.sv > $(ECO)/scan_sim.f
	$(call run_netlist_simulation,$(ECO)/scan_sim.f,g2d_scan_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(FLOW)/chains.rpt),$(ECO)/scan_sim.log)
	grep -h -e '^chain ' -e '^SCAN ' -e '^PINS ' $(ECO)/scan_sim.log
	grep -q '^SCAN PASS' $(ECO)/scan_sim.log

eco-mbist-sim: $(ECO)/patch.v $(ECO_SRC)/design.json
	printf '%s\n' $(eco_netlist_models) $(ECO_SRC)/tests/scan/g2d_mbist_tb.sv > $(ECO)/mbist_sim.f
	$(call run_netlist_simulation,$(ECO)/mbist_sim.f,g2d_mbist_tb,,$(ECO)/mbist_sim.log)
	grep -h '^MBIST ' $(ECO)/mbist_sim.log
	grep -q '^MBIST PASS' $(ECO)/mbist_sim.log

# four-state reset check of the patched RTL
eco-xcheck: $(ECO_SRC)/design.json
	mkdir -p $(ECO)/xcheck
	printf '%s\n' +define+FUNCTIONAL \
	  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
	  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(SRAM_1P_MODEL) $(SRAM_2P_MODEL) \
	  $(ECO_RTL) $(ECO_SRC)/tests/xcheck/g2d_xcheck_tb.sv > $(ECO)/xcheck/files.f
	$(call run_netlist_simulation,$(ECO)/xcheck/files.f,g2d_xcheck_tb,,$(ECO)/xcheck/xcheck.log)
	$(call run_netlist_simulation,$(ECO)/xcheck/files.f,g2d_xcheck_tb,+no_trst,$(ECO)/xcheck/xcheck_no_trst.log)
	grep -h -e '^unknown' -e '^XCHECK' $(ECO)/xcheck/xcheck.log $(ECO)/xcheck/xcheck_no_trst.log
	grep -q '^XCHECK PASS' $(ECO)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(ECO)/xcheck/xcheck_no_trst.log

# The netlist after the ECO against the patched RTL, with scan enable held off, test mode free
# and the scan-out muxes' chain inputs tied low as the RTL has them. The routed netlist's blend
# path, which layout repair restructured, leaves this proof undecided (a listed miss), so the
# patch is also proved in two steps: the patched synthesized netlist against the patched RTL here,
# test mode free, and the final netlist against that synthesized netlist in sign-off's equiv
# check. In functional mode the synthesized netlist is proved against the released RTL with only
# the identification codes changed, test mode held off.
SCAN_OUT_PINS := $(foreach bit,0 1 2 3 4 5 6 7,u_core.u_test.g_scan_out[$(bit)].u_scan_out_mux.u_cell/A1)
ECO_EQUIVALENCE_WALL ?= 600

eco-equivalence: $(ECO)/patch.v $(ECO_SRC)/design.json
	$(call run_equivalence_of,$(ECO)/patch.v,$(ECO)/equivalence,$(SCAN_ENABLE_PIN),$(ECO_RTL),,$(SCAN_OUT_PINS))

eco-equivalence-synth: $(ECO)/synth/$(FLOW_TOP).v $(ECO_SRC)/design.json
	$(call run_equivalence_of,$(ECO)/synth/$(FLOW_TOP).v,$(ECO)/equivalence_synth,$(SCAN_ENABLE_PIN),$(ECO_RTL))

eco-functional: $(ECO)/synth/$(FLOW_TOP).v $(ECO_SRC)/design.json
	$(call run_equivalence_of,$(ECO)/synth/$(FLOW_TOP).v,$(ECO)/functional,$(SCAN_ENABLE_PIN),$(ECO_ID_RTL),$(TEST_MODE_PIN))

eco-equivalence: EQUIVALENCE_WALL = $(ECO_EQUIVALENCE_WALL)

.PHONY: eco-src eco eco-gds eco-scan-sim eco-mbist-sim eco-xcheck eco-equivalence eco-equivalence-synth eco-functional
