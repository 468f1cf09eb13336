# output timing of the bidirectional and three-state pads at the board load, on the sign-off
# run's parasitics
PAD_STAGE ?= eco
PAD_CORNERS ?= slow:slow_1p08V_125C fast:fast_1p32V_m40C

pad-timing: $(FLOW)/$(PAD_STAGE).odb
	for corner in $(PAD_CORNERS); do \
	  export FLOW_STAGE=$(PAD_STAGE) FLOW_CORNER=$${corner%%:*} \
	    FLOW_SPEF=$(abspath $(BUILD))/signoff/g2d_chip/parasitics/$${corner#*:}.spef; \
	  $(call run_layout,flow/pad_timing.tcl,$(FLOW)/pad_timing_$${corner%%:*}.log); \
	done
	cat $(foreach corner,$(PAD_CORNERS),$(FLOW)/pad_timing_$(firstword $(subst :, ,$(corner))).rpt)

.PHONY: pad-timing

# the stricter antenna check on the final layout; about half an hour on one core
ANTENNA_GDS ?= $(FLOW)/$(FLOW_TOP).gds
antenna-strict: $(ANTENNA_GDS)
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(FLOW_TOP) $(BUILD)/antenna

.PHONY: antenna-strict
