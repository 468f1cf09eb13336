# synthesis: $(1) netlist folder, with FLOW_TOP, RTL_FILES and FLOW_SDC in the environment
run_synthesis = FLOW_TOP=$(FLOW_TOP) RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(FLOW_SDC) \
  gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# one layout stage: $(1) script, $(2) log
run_layout = FLOW_BUILD=$(FLOW) FLOW_SDC=$(FLOW_SDC) laypnr -threads 4 -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# equivalence of a netlist with the RTL: $(1) netlist, $(2) work folder, $(3) scan enable anchor pin
EQUIVALENCE_WALL ?= 600
equivalence_libs = \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
run_equivalence = python3 tools/equivalence.py --netlist $(1) --work $(2) --top $(FLOW_TOP) --design design.json \
  $(addprefix --lib ,$(equivalence_libs)) --scan-enable $(3) --wall $(EQUIVALENCE_WALL) $(RTL_FILES)

# four-state simulation: $(1) file list, $(2) top, $(3) seed
run_simulation = poppy sim -f $(1) --top $(2) --seed $(3)

# four-state simulation of a netlist with the kit's cell models, without specify paths and timing
# checks: $(1) file list, $(2) top, $(3) plusargs, $(4) log
run_netlist_simulation = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 $(3) > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

# the same steps on named inputs, for the functional ECO
# synthesis: $(1) netlist folder, $(2) RTL files
run_synthesis_of = FLOW_TOP=$(FLOW_TOP) RTL_FILES="$(2)" FLOW_SDC=$(FLOW_SDC) \
  gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# one layout stage in another build folder: $(1) folder, $(2) script, $(3) log
run_layout_at = FLOW_BUILD=$(1) FLOW_SDC=$(FLOW_SDC) laypnr -threads 4 -exit $(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }

# equivalence with named RTL: $(1) netlist, $(2) work folder, $(3) scan enable anchor pin,
# $(4) RTL files, $(5) more anchor pins held at 0, $(6) netlist pins tied low as in the RTL
run_equivalence_of = python3 tools/equivalence.py --netlist $(1) --work $(2) --top $(FLOW_TOP) --design design.json \
  $(addprefix --lib ,$(equivalence_libs)) --scan-enable $(3) $(addprefix --hold ,$(5)) $(addprefix --tie ,$(6)) \
  --wall $(EQUIVALENCE_WALL) $(4)
