FLOW := $(BUILD)/flow
FLOW_TOP := g2d_chip
FLOW_SDC := constraints/func.sdc
# files that the flow's constraint file reads in turn, which its stages' digests must see too
FLOW_SDC_SOURCES ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

ifneq ($(FLOW_PADS),)
export FLOW_PADS
endif

# Each stage keeps a digest of its inputs and reruns only when their content changes, so the
# digest file is rewritten, and its date moves, only then. Upstream checkpoints enter by their DEF.
# Files of the build folder are named as under build/, so that a copy of the folder elsewhere
# (BUILD=...) keeps its digests.
digest = @mkdir -p $(dir $(1)); sum=$$(sha256sum $(2) | sed 's|  $(FLOW)/|  build/flow/|' | sha256sum | cut -c1-64); \
  [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] || echo $$sum > $(1)

$(FLOW)/synth.sum: FORCE
	$(call digest,$@,tools/synth.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(RTL_FILES))

$(FLOW)/synth/$(FLOW_TOP).v: $(FLOW)/synth.sum
	@mkdir -p $(FLOW)/synth
	$(call run_synthesis,$(FLOW)/synth)

# A derivative names its own settings in FLOW_PADS: its slot table, read by the floorplan, and how
# placement keeps gated pad flops in front of their pads.
$(FLOW)/floorplan.sum: $(FLOW)/synth/$(FLOW_TOP).v FORCE
	$(call digest,$@,flow/settings.tcl flow/floorplan.tcl $(FLOW_PADS) $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(FLOW)/synth/$(FLOW_TOP).v)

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
	$(call digest,$@,flow/settings.tcl flow/place.tcl $(FLOW_PADS) $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(FLOW)/pdn.def)

$(FLOW)/place.odb: $(FLOW)/place.sum
	$(call run_layout,flow/place.tcl,$(FLOW)/place.log)
	FLOW_BUILD=$(FLOW) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1

$(FLOW)/stitch.sum: $(FLOW)/place.odb FORCE
	$(call digest,$@,flow/settings.tcl flow/stitch.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(FLOW)/place.def)

$(FLOW)/stitch.odb: $(FLOW)/stitch.sum
	$(call run_layout,flow/stitch.tcl,$(FLOW)/stitch.log)

$(FLOW)/stitch.v $(FLOW)/chains.rpt: $(FLOW)/stitch.odb ;

# timing reports of a stage, one session for each corner
layout_timing = for corner in slow fast; do \
  export FLOW_STAGE=$(1) FLOW_CORNER=$$corner; \
  $(call run_layout,flow/timing.tcl,$(FLOW)/$(1)_timing_$$corner.log); done

# The scan modes' hold is repaired in the shift mode, or in the capture mode of a level that
# leaves scan enable to its port there (FLOW_SCAN_HOLD_SDC), at the clock tree and at the ECO.
FLOW_SCAN_HOLD_SDC ?=
export FLOW_SCAN_HOLD_SDC

# a level's margin for the loads of the scan-enable tree at the ECO (flow/eco.tcl)
FLOW_SCAN_CAP_FILE ?=
export FLOW_SCAN_CAP_FILE

# The clock tree starts from the stitched chains where that stage exists, else from placement.
CTS_INPUT := $(if $(wildcard flow/stitch.tcl),stitch,place)

$(FLOW)/cts.sum: $(FLOW)/$(CTS_INPUT).odb FORCE
	$(call digest,$@,flow/settings.tcl flow/cts.tcl flow/timing.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(FLOW_SCAN_HOLD_SDC) \
	  $(FLOW)/$(CTS_INPUT).def)

$(FLOW)/cts.odb: export FLOW_INPUT = $(CTS_INPUT)
$(FLOW)/cts.odb: $(FLOW)/cts.sum
	$(call run_layout,flow/cts.tcl,$(FLOW)/cts.log)
	$(call layout_timing,cts)

$(FLOW)/route.sum: $(FLOW)/cts.odb FORCE
	$(call digest,$@,flow/settings.tcl flow/route.tcl flow/timing.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(FLOW)/cts.def)

$(FLOW)/route.odb: $(FLOW)/route.sum
	$(call run_layout,flow/route.tcl,$(FLOW)/route.log)
	$(call layout_timing,route)

$(FLOW)/route.png: $(FLOW)/route.odb
	FLOW_BUILD=$(FLOW) FLOW_STAGE=route QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW)/route_picture.log 2>&1

# The ECO repairs what is left on the extracted wires of the routed design and routes the nets
# that it touched. The test modes are timed on the same wires, before and after it.
TEST_MODES := shift capture mbist
FLOW_MODE_SDCS ?= $(TEST_MODES:%=constraints/%.sdc)
mode_timing = for corner in slow fast; do for pair in $(join $(TEST_MODES:%=%=),$(FLOW_MODE_SDCS)); do \
  mode=$${pair%%=*}; export FLOW_STAGE=$(1) FLOW_CORNER=$$corner FLOW_MODE=$$mode FLOW_MODE_SDC=$${pair\#*=}; \
  $(call run_layout,flow/mode_timing.tcl,$(FLOW)/$(1)_$${mode}_timing_$$corner.log); done; done

$(FLOW)/eco.sum: $(FLOW)/route.odb FORCE
	$(call digest,$@,flow/settings.tcl flow/eco.tcl flow/timing.tcl flow/mode_timing.tcl flow/eco_summary.py \
	  $(FLOW_SDC) $(FLOW_SDC_SOURCES) $(FLOW_MODE_SDCS) $(FLOW_SCAN_CAP_FILE) $(FLOW)/route.def)

$(FLOW)/eco.odb: $(FLOW)/eco.sum
	$(call mode_timing,route)
	$(call run_layout,flow/eco.tcl,$(FLOW)/eco.log)
	$(call layout_timing,eco)
	$(call mode_timing,eco)
	python3 flow/eco_summary.py $(FLOW)

$(FLOW)/eco.def $(FLOW)/eco.v: $(FLOW)/eco.odb ;

# The cells of the routed design after its ECO take the kit's layouts and the seal ring in KLayout,
# and flow/fill.py adds Activ, GatPoly and metal fill inside the ring. The fill takes its keep-out
# from the placement blockage in the same DEF.
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(FLOW)/$(FLOW_TOP)_unfilled.gds: $(FLOW)/eco.odb flow/gds.py
	$(KLAYOUT_KIT) -r flow/gds.py -rd def_file=$(FLOW)/eco.def -rd out=$@ -rd top=$(FLOW_TOP) > $(FLOW)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(FLOW)/gds.log | tail -20; exit 1; }

$(FLOW)/$(FLOW_TOP).gds: $(FLOW)/$(FLOW_TOP)_unfilled.gds flow/fill.py
	$(KLAYOUT_KIT) -r flow/fill.py -rd input=$< -rd output=$@ -rd top=$(FLOW_TOP) -rd def_file=$(FLOW)/eco.def \
	  > $(FLOW)/fill.log 2>&1 \
	  || { tail -20 $(FLOW)/fill.log; exit 1; }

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
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb $(FLOW)/route.png
eco: $(FLOW)/eco.odb
gds: $(FLOW)/$(FLOW_TOP).gds
flow: place

check-floorplan: $(FLOW)/place.odb
	FLOW_BUILD=$(FLOW) openroad -exit scripts/check_floorplan.tcl

check-chains: $(FLOW)/stitch.odb
	FLOW_BUILD=$(FLOW) openroad -exit scripts/check_chains.tcl

.PHONY: synth floorplan pdn place stitch cts route eco gds flow check-floorplan check-chains scan-sim mbist-sim equivalence FORCE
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
