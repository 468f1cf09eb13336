# hand-off views of the final database, revision 1.5; for revision 1.4 give VIEWS_BUILD=build/r14,
# for revision 1.3 VIEWS_BUILD=build/r13 VIEWS_STAGE=patch, for revision 1.2 VIEWS_BUILD=build/r12,
# for revision 1.1 VIEWS_BUILD=build/eco VIEWS_STAGE=patch, for release 1.0 VIEWS_BUILD=build/flow

VIEWS := $(BUILD)/views
VIEWS_BUILD ?= $(BUILD)/r15
VIEWS_STAGE ?= eco
VIEWS_MODES := func shift capture mbist

# the slot table that the database was placed with
VIEWS_PADS ?= $(if $(filter $(R12) $(R13) $(R14) $(R15),$(VIEWS_BUILD)),$(abspath $(R12_PADS)))

# The timing models of revisions 1.2 to 1.5 read their own functional constraints, and their
# functional and MBIST constraints carry the upper PSRAM lane's exceptions (constraints/lane.sdc).
# Revisions 1.4 and 1.5 have their own capture mode file.
VIEWS_LANE := $(if $(filter $(R12) $(R13) $(R14) $(R15),$(VIEWS_BUILD)),constraints/lane.sdc)
VIEWS_CAPTURE := $(if $(filter $(R14) $(R15),$(VIEWS_BUILD)),constraints/capture_r14.sdc,constraints/capture.sdc)
views: FLOW_SDC := $(if $(VIEWS_LANE),constraints/func_r12.sdc,$(FLOW_SDC))

views: $(VIEWS_BUILD)/$(VIEWS_STAGE).odb $(VIEWS_BUILD)/$(FLOW_TOP).gds $(VIEWS_BUILD)/chains.rpt
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	for corner in slow typ fast; do \
	  FLOW_STAGE=$(VIEWS_STAGE) FLOW_CORNER=$$corner FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_PADS=$(VIEWS_PADS) \
	    $(call run_layout_at,$(VIEWS_BUILD),flow/views.tcl,$(VIEWS)/logs/views_$$corner.log); \
	done
	FLOW_STAGE=$(VIEWS_STAGE) FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_PADS=$(VIEWS_PADS) \
	  $(call run_layout_at,$(VIEWS_BUILD),flow/scan_chains.tcl,$(VIEWS)/logs/scan_chains.log)
	for mode in $(VIEWS_MODES); do cp constraints/$$mode.sdc $(VIEWS)/$(FLOW_TOP)_$$mode.sdc; done
	cp $(VIEWS_CAPTURE) $(VIEWS)/$(FLOW_TOP)_capture.sdc
	$(if $(VIEWS_LANE),for mode in func mbist; do cat $(VIEWS_LANE) >> $(VIEWS)/$(FLOW_TOP)_$$mode.sdc; done)
	cp $(VIEWS_BUILD)/$(FLOW_TOP).gds $(VIEWS)/$(FLOW_TOP).gds
	tail -1 $(VIEWS)/logs/scan_chains.log
	ls -l $(VIEWS) $(VIEWS)/scan

# the pinout page, from the DEF of the final stage that exists and the slot table of its revision
PINOUT_DEF ?= $(firstword $(wildcard $(R15)/eco.def $(R14)/eco.def $(R13)/patch.def $(R12)/eco.def $(ECO)/patch.def $(FLOW)/eco.def) $(FLOW)/route.def)
PINOUT_PADS ?= $(if $(filter $(R12)/% $(R13)/% $(R14)/% $(R15)/%,$(PINOUT_DEF)),$(R12_PADS),flow/settings.tcl)

pinout: $(PINOUT_DEF)
	python3 scripts/pinout.py --def $(PINOUT_DEF) --settings $(PINOUT_PADS) \
	  --bondpad-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef --output doc/pinout.rst

.PHONY: views pinout
