# hand-off views of the final database

VIEWS := $(BUILD)/views
VIEWS_STAGE ?= eco
VIEWS_MODES := func shift capture mbist

views: $(FLOW)/$(VIEWS_STAGE).odb $(FLOW)/$(FLOW_TOP).gds $(FLOW)/chains.rpt
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	for corner in slow typ fast; do \
	  FLOW_STAGE=$(VIEWS_STAGE) FLOW_CORNER=$$corner FLOW_VIEWS=$(abspath $(VIEWS)) \
	    $(call run_layout,flow/views.tcl,$(VIEWS)/logs/views_$$corner.log); \
	done
	FLOW_STAGE=$(VIEWS_STAGE) FLOW_VIEWS=$(abspath $(VIEWS)) \
	  $(call run_layout,flow/scan_chains.tcl,$(VIEWS)/logs/scan_chains.log)
	for mode in $(VIEWS_MODES); do cp constraints/$$mode.sdc $(VIEWS)/$(FLOW_TOP)_$$mode.sdc; done
	cp $(FLOW)/$(FLOW_TOP).gds $(VIEWS)/$(FLOW_TOP).gds
	tail -1 $(VIEWS)/logs/scan_chains.log
	ls -l $(VIEWS) $(VIEWS)/scan

# the pinout page, from the DEF of the final stage that exists
PINOUT_DEF ?= $(firstword $(wildcard $(FLOW)/eco.def) $(FLOW)/route.def)

pinout: $(PINOUT_DEF)
	python3 scripts/pinout.py --def $(PINOUT_DEF) \
	  --bondpad-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef --output doc/pinout.rst

.PHONY: views pinout
