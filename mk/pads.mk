# output timing of the bidirectional and three-state pads at the board load, on the sign-off
# run's parasitics; the defaults time release 1.0
PAD_BUILD ?= $(FLOW)
PAD_STAGE ?= eco
PAD_SIGNOFF ?= $(BUILD)/signoff/g2d_chip
PAD_SCRIPT ?= flow/pad_timing.tcl
PAD_REPORT ?= pad_timing
PAD_CORNERS ?= slow:slow_1p08V_125C fast:fast_1p32V_m40C

pad-timing: $(PAD_BUILD)/$(PAD_STAGE).odb
	for corner in $(PAD_CORNERS); do \
	  export FLOW_STAGE=$(PAD_STAGE) FLOW_CORNER=$${corner%%:*} \
	    FLOW_SPEF=$(abspath $(PAD_SIGNOFF))/parasitics/$${corner#*:}.spef; \
	  $(call run_layout_at,$(PAD_BUILD),$(PAD_SCRIPT),$(PAD_BUILD)/$(PAD_REPORT)_$${corner%%:*}.log); \
	done
	cat $(foreach corner,$(PAD_CORNERS),$(PAD_BUILD)/$(PAD_REPORT)_$(firstword $(subst :, ,$(corner))).rpt)

# Revision 1.2 on its own sign-off parasitics, every signal port against its budget. The run
# fails if a port misses its budget at either corner.
pad-timing-r12: r12-src
	$(MAKE) pad-timing $(r12_flow) PAD_BUILD=$(R12) PAD_STAGE=eco PAD_SIGNOFF=$(R12_SIGNOFF) \
	  PAD_SCRIPT=flow/port_timing.tcl PAD_REPORT=port_timing

.PHONY: pad-timing pad-timing-r12

# the stricter antenna check on the final layout; about half an hour on one core
ANTENNA_GDS ?= $(FLOW)/$(FLOW_TOP).gds
ANTENNA_OUT ?= $(BUILD)/antenna
antenna-strict: $(ANTENNA_GDS)
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(FLOW_TOP) $(ANTENNA_OUT)

.PHONY: antenna-strict
