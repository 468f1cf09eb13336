# hand-off views of the routed chip

VIEWS := $(BUILD)/views

views: $(FLOW)/$(FLOW_TOP).gds $(FLOW)/route.odb
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  FLOW_CORNER=$$corner FLOW_VIEWS=$(abspath $(VIEWS)) $(call run_layout,flow/views.tcl,$(VIEWS)/views_$$corner.log); \
	  cp $(FLOW)/route_$$corner.spef $(VIEWS)/$(FLOW_TOP)_$$corner.spef; \
	done
	cp $(FLOW)/$(FLOW_TOP).gds $(VIEWS)/$(FLOW_TOP).gds
	ls -l $(VIEWS)

.PHONY: views
