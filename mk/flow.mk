FLOW := $(BUILD)/flow
FLOW_TOP := g2d_chip
FLOW_SDC := constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

# Each stage keeps a digest of its inputs and reruns only when their content changes, so the
# digest file is rewritten, and its date moves, only then. Upstream checkpoints enter by their DEF.
digest = @mkdir -p $(dir $(1)); sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
  [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] || echo $$sum > $(1)

$(FLOW)/synth.sum: FORCE
	$(call digest,$@,tools/synth.tcl $(FLOW_SDC) $(RTL_FILES))

$(FLOW)/synth/$(FLOW_TOP).v: $(FLOW)/synth.sum
	@mkdir -p $(FLOW)/synth
	$(call run_synthesis,$(FLOW)/synth)

$(FLOW)/floorplan.sum: $(FLOW)/synth/$(FLOW_TOP).v FORCE
	$(call digest,$@,flow/settings.tcl flow/floorplan.tcl $(FLOW_SDC) $(FLOW)/synth/$(FLOW_TOP).v)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(FLOW)/floorplan.log)

$(FLOW)/scan.sum: $(FLOW)/floorplan.odb FORCE
	$(call digest,$@,flow/settings.tcl flow/scan_swap.tcl $(FLOW)/floorplan.def)

$(FLOW)/scan.odb: $(FLOW)/scan.sum
	$(call run_layout,flow/scan_swap.tcl,$(FLOW)/scan.log)

$(FLOW)/pdn.sum: $(FLOW)/scan.odb FORCE
	$(call digest,$@,flow/settings.tcl flow/pdn.tcl $(FLOW)/scan.def)

$(FLOW)/pdn.odb: $(FLOW)/pdn.sum
	$(call run_layout,flow/pdn.tcl,$(FLOW)/pdn.log)

$(FLOW)/place.sum: $(FLOW)/pdn.odb FORCE
	$(call digest,$@,flow/settings.tcl flow/place.tcl $(FLOW_SDC) $(FLOW)/pdn.def)

$(FLOW)/place.odb: $(FLOW)/place.sum
	$(call run_layout,flow/place.tcl,$(FLOW)/place.log)
	FLOW_BUILD=$(FLOW) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1

$(FLOW)/stitch.sum: $(FLOW)/place.odb FORCE
	$(call digest,$@,flow/settings.tcl flow/stitch.tcl $(FLOW_SDC) $(FLOW)/place.def)

$(FLOW)/stitch.odb: $(FLOW)/stitch.sum
	$(call run_layout,flow/stitch.tcl,$(FLOW)/stitch.log)

$(FLOW)/stitch.v $(FLOW)/chains.rpt: $(FLOW)/stitch.odb ;

# netlist simulations of the stitched design with the kit's cell, pad and SRAM models
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_NETLIST ?= $(FLOW)/stitch.v
SRAM_1P_MODEL ?= $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_2P_MODEL ?= $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
netlist_models = +define+FUNCTIONAL \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_1P_MODEL) $(SRAM_2P_MODEL) $(SCAN_NETLIST) tb/g2d_tb_jtag.sv

# Each chain's length comes from the chain report, so the flush checks exactly that many flops.
scan-sim: $(FLOW)/stitch.v $(FLOW)/chains.rpt
	printf '%s\n' $(netlist_models) tests/scan/g2d_scan_tb.sv > $(FLOW)/scan_sim.f
	$(call run_netlist_simulation,$(FLOW)/scan_sim.f,g2d_scan_tb,$$(awk '$$3 ~ /^panel_data/ { printf "+length%d=%d ", $$1, $$2 }' $(FLOW)/chains.rpt),$(FLOW)/scan_sim.log)
	grep -h -e '^chain ' -e '^SCAN ' $(FLOW)/scan_sim.log
	grep -q '^SCAN PASS' $(FLOW)/scan_sim.log

mbist-sim: $(FLOW)/stitch.v
	printf '%s\n' $(netlist_models) tests/scan/g2d_mbist_tb.sv > $(FLOW)/mbist_sim.f
	$(call run_netlist_simulation,$(FLOW)/mbist_sim.f,g2d_mbist_tb,,$(FLOW)/mbist_sim.log)
	grep -h '^MBIST ' $(FLOW)/mbist_sim.log
	grep -q '^MBIST PASS' $(FLOW)/mbist_sim.log

$(FLOW)/place.v: $(FLOW)/place.odb flow/write_netlist.tcl
	$(call run_layout,flow/write_netlist.tcl,$(FLOW)/write_netlist.log)

# the placed netlist against the RTL, with scan held off at the scan enable anchor
SCAN_ENABLE_PIN := $(shell sed -n 's/^set scan_enable_pin //p' flow/settings.tcl)
equivalence: $(FLOW)/place.v
	$(call run_equivalence,$(FLOW)/place.v,$(FLOW)/equivalence,$(SCAN_ENABLE_PIN))

synth: $(FLOW)/synth/$(FLOW_TOP).v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
stitch: $(FLOW)/stitch.odb
flow: place

check-floorplan: $(FLOW)/place.odb
	FLOW_BUILD=$(FLOW) openroad -exit scripts/check_floorplan.tcl

check-chains: $(FLOW)/stitch.odb
	FLOW_BUILD=$(FLOW) openroad -exit scripts/check_chains.tcl

.PHONY: synth floorplan pdn place stitch flow check-floorplan check-chains scan-sim mbist-sim equivalence FORCE
FORCE:

# four-state simulation of the RTL from power-up: no control output may be unknown after reset
XCHECK_DIR := $(BUILD)/xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL \
	  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v \
	  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(RTL_FILES) tests/xcheck/g2d_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call run_netlist_simulation,$(XCHECK_DIR)/files.f,g2d_xcheck_tb,,$(XCHECK_DIR)/xcheck.log)
	$(call run_netlist_simulation,$(XCHECK_DIR)/files.f,g2d_xcheck_tb,+no_trst,$(XCHECK_DIR)/xcheck_no_trst.log)
	grep -h -e '^unknown' -e '^XCHECK' $(XCHECK_DIR)/xcheck.log $(XCHECK_DIR)/xcheck_no_trst.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck_no_trst.log

.PHONY: xcheck

# the README's layout picture, from the last stage that has a DEF
PICTURE_STAGE ?= place
readme-picture: $(FLOW)/$(PICTURE_STAGE).odb
	FLOW_BUILD=$(FLOW) FLOW_STAGE=$(PICTURE_STAGE) FLOW_PICTURE=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW)/readme_picture.log 2>&1

.PHONY: readme-picture
