# Replacement-order bench: the cache's victims and pseudo-LRU order, one load at a time
REPLACEMENT_DIR := $(BUILD)/replacement
REPLACEMENT_SEEDS ?= 1
REPLACEMENT_FILES = $(BENCH_DESIGN_FILES) $(BENCH_MODELS) tb/cfu_ref_model.sv tb/cfu_stimulus.sv tb/cfu_fabric.sv \
  tests/cfu_replacement_tb.sv

include tools/replacement_bench.mk
