# test cases and the testbench

CASES_DIR := tests/cases
CASES_OUT := $(BUILD)/cases
CASE_NAMES := $(patsubst $(CASES_DIR)/gen_%.py,%,$(wildcard $(CASES_DIR)/gen_*.py))

BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD := 7.518
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

bench_sources = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
bench_runs = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]).replace("+test=", ""))')

# The kit cells that the RTL instantiates, by their function in the libraries. The kit's own
# Verilog models rely on timing-check delayed signals and declare input pads inout.
define bench_cells
`timescale 1ns/1ps
module sg13g2_buf_8 (output X, input A);
  assign X = A;
endmodule
module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_dllrq_1 (output logic Q, input D, input GATE_N, input RESET_B);
  always_latch if (!RESET_B) Q = 1'b0; else if (!GATE_N) Q = D;
endmodule
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut4mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA (output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule
module sg13g2_IOPadInOut16mA (inout pad, input c2p, input c2p_en, output p2c);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule
module sg13g2_IOPadInOut30mA (inout pad, input c2p, input c2p_en, output p2c);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
endef

# every generator again, compared with the committed files
cases:
	python3 model/g2d_model.py
	rm -rf $(CASES_OUT)
	set -e; for name in $(CASE_NAMES); do \
	  python3 $(CASES_DIR)/gen_$$name.py $(CASES_OUT)/$$name; \
	  diff -r -q $(CASES_DIR)/$$name $(CASES_OUT)/$$name; \
	done
	@echo "cases: $(words $(CASE_NAMES)) generated, identical to $(CASES_DIR)"

$(BENCH_DIR):
	mkdir -p $@

$(BENCH_DIR)/cells.sv: | $(BENCH_DIR)
	$(file >$@,$(bench_cells))

# one bench binary in $(1)/obj: $(2) extra options and files, read ahead of the bench's own
define bench_build
	mkdir -p $(1)
	verilator --cc --main --exe --prefix Vbench --top-module g2d_tb -o bench --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --Mdir $(1)/obj -Irtl $(BENCH_MODELS) $(BENCH_DIR)/cells.sv $(2) $(bench_sources) > $(1)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/compile.log 2>&1
endef

# the runs $(2) of the binary in $(1)/obj, each from the project root
define bench_run
	status=0; for run in $(2); do \
	  $(1)/obj/bench +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $(1)/run.$$run.log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $(1)/run.$$run.log | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(1)/run.$$run.log); \
	  printf '%-12s %-40s %s s\n' $$run "$$verdict" "$$seconds"; \
	  grep -h '^FIGURE ' $(1)/run.$$run.log || true; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $(1)/run.$$run.log; then status=1; fi; \
	done; exit $$status
endef

# built and run as the sign-off bench check does: Verilator, one binary, each run from the project root
bench: $(BENCH_DIR)/cells.sv
	$(call bench_build,$(BENCH_DIR))
	$(call bench_run,$(BENCH_DIR),$(bench_runs))

# The same bench with probes bound to the SRAM macro models, which the sign-off bench may not hold
# because they reach inside the design. Its one run is not among the sign-off runs.
BENCH_MACROS_DIR := $(BUILD)/bench_macros
bench-macros: $(BENCH_DIR)/cells.sv
	$(call bench_build,$(BENCH_MACROS_DIR),-DG2D_MACRO_PROBES tb/g2d_tb_macros.sv)
	$(call bench_run,$(BENCH_MACROS_DIR),mbist)

.PHONY: cases bench bench-macros
