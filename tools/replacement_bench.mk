# Replacement-order bench in Poppy, one run a seed; a run passes on its exit status and a last line of BENCH PASS
REPLACEMENT_SIM ?= poppy

.PHONY: replacement-bench
replacement-bench: $(BENCH_CELLS)
	mkdir -p $(REPLACEMENT_DIR)
	printf '%s\n' $(REPLACEMENT_FILES) > $(REPLACEMENT_DIR)/files.f
	printf -- '-v\n%s\n' $(BENCH_CELLS) >> $(REPLACEMENT_DIR)/files.f
	@status=0; for seed in $(REPLACEMENT_SEEDS); do \
	  log=$(REPLACEMENT_DIR)/seed_$$seed.log; \
	  $(REPLACEMENT_SIM) sim -f $(REPLACEMENT_DIR)/files.f --top cfu_replacement_tb --seed $$seed --timescale 1ns/1ps \
	    +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; run=$$?; \
	  if [ $$run -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "seed $$seed: pass"; else echo "seed $$seed: FAIL (exit $$run)"; grep -m 3 'BENCH FAIL\|rror' $$log; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "REPLACEMENT BENCH PASS" || { echo "REPLACEMENT BENCH FAIL"; exit 1; }
