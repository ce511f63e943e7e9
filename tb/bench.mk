# Testbench: every run that sign-off makes, built and run here for quick checks
BENCH_DIR := $(BUILD)/tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS ?= 0.714
BENCH_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := tb/models/sram_fault_pkg.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
                tb/models/fakeram7_64x28.sv
BENCH_FILES := tb/cfu_ref_model.sv tb/cfu_stimulus.sv tb/cfu_fabric.sv tb/ahb_master.sv tb/cfu_tb.sv
# The kit's flop and clock-gate models, renamed for the LVT cells that the RTL instantiates
BENCH_CELLS := $(BENCH_DIR)/kit_seq_lvt.v
KIT_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BENCH_CELLS): $(KIT_SEQ_MODEL)
	mkdir -p $(BENCH_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

BENCH_PLUSARGS ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench bench-build xcheck

bench-build: $(BENCH_DIR)/obj/Vcfu_tb

$(BENCH_DIR)/obj/Vcfu_tb: $(BENCH_MODELS) $(BENCH_FILES) $(wildcard rtl/*.sv) design.json $(BENCH_CELLS)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module cfu_tb --Mdir $(BENCH_DIR)/obj -o Vcfu_tb \
	  $(BENCH_DESIGN_FILES) $(BENCH_MODELS) $(BENCH_FILES) -v $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and nothing failed before it
bench: bench-build
	@status=0; for run in $(BENCH_PLUSARGS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+'); \
	  start=$$(date +%s%N); \
	  timeout 120 $(BENCH_DIR)/obj/Vcfu_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s%N); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BENCH_DIR)/$$name.log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-24s %-5s %6.2f s  %s\n' "$$name" $$verdict $$(awk "BEGIN {print ($$end - $$start) / 1e9}") \
	    "$$(grep '^FIGURE' $(BENCH_DIR)/$$name.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; exit $$status

# Four-state check of the control outputs after reset; the command stands in the tools include
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_FILES = $(BENCH_DESIGN_FILES) $(BENCH_MODELS) tb/cfu_ref_model.sv tb/xcheck_tb.sv

include tools/four_state.mk
