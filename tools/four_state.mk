# Four-state reset check in Poppy
FOUR_STATE_SIM ?= poppy
FLOW_HOME ?= /opt/orfs/flow

xcheck: $(BENCH_CELLS)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	printf -- '-v\n%s\n' $(BENCH_CELLS) >> $(XCHECK_DIR)/files.f
	$(FOUR_STATE_SIM) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed 1 --timescale 1ns/1ps \
	  > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; tail -n 5 $(XCHECK_DIR)/xcheck.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
