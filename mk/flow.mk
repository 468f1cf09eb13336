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

synth: $(FLOW)/synth/$(FLOW_TOP).v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/place.odb
flow: place

check-floorplan: $(FLOW)/place.odb
	FLOW_BUILD=$(FLOW) openroad -exit scripts/check_floorplan.tcl

.PHONY: synth floorplan pdn place flow check-floorplan FORCE
FORCE:
