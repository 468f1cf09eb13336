# synthesis: $(1) netlist folder, with FLOW_TOP, RTL_FILES and FLOW_SDC in the environment
run_synthesis = FLOW_TOP=$(FLOW_TOP) RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(FLOW_SDC) \
  gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# one layout stage: $(1) script, $(2) log
run_layout = FLOW_BUILD=$(FLOW) FLOW_SDC=$(FLOW_SDC) laypnr -threads 4 -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# equivalence of a netlist with the RTL: $(1) job file, run in its own folder
run_equivalence = cd $(dir $(1)) && eqcheck --config $(notdir $(1))

# four-state simulation: $(1) file list, $(2) top, $(3) seed
run_simulation = poppy sim -f $(1) --top $(2) --seed $(3)
