# Jacksmelt-CFU build
# Every result is rebuilt from the checkout and the installed tools; outputs go to build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "make model | bench | replacement-bench | synth | floorplan | place | route | gds | check | eco | check-eco-all | handoff | check-handoff | handoff-top | signoff"

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tests/tests.mk
include model/model.mk
include scripts/checks.mk
include flow/eco.mk
include flow/handoff.mk
include flow/handoff_top.mk


# Release: every stage from the checkout to the frozen database and its GDS, its whole sign-off run and the own
# checks; then the kit-update ECO on that database, its whole sign-off run on the updated kit, its own checks and
# the standard-cell power of both runs;
# then the hand-off views of both and their check. The two sign-off runs take about three hours each, one after the
# other. Failures are the next work; this runs outside CI.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-frozen signoff-eco
signoff:
	status=0; \
	  $(MAKE) --no-print-directory signoff-frozen || status=1; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	  $(MAKE) --no-print-directory handoff check-handoff || status=1; \
	  echo "make signoff: $$([ $$status -eq 0 ] && echo every part ended without a failure || echo a part FAILED)"; \
	  exit $$status

# Every file that a configuration, its faults or their own checks read is built before its run starts, and is
# seen to exist: a file that another stage's recipe writes has an empty recipe, which would pass unwritten.
SIGNOFF_FROZEN_INPUTS = $(SYNTH_NETLIST) $(PLACED).def $(ROUTED).odb $(ROUTED).def $(ROUTED).gds $(ROUTED).spef \
  $(ROUTED)_logic.v $(BUILD)/route/scan_chains.txt $(BUILD)/route/drc.rpt \
  $(foreach mode,$(MODES),$(BUILD)/route/timing_$(mode).rpt)
SIGNOFF_ECO_INPUTS = $(SIGNOFF_FROZEN_INPUTS) $(ECO_DONE).def $(ECO_DONE).gds $(ECO_DONE)_logic.v $(ECO_DONE).spef \
  $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/drc.rpt $(ECO_DIR)/ir.rpt $(foreach mode,$(MODES),$(ECO_DIR)/timing_$(mode).rpt) \
  $(KIT_UPDATE_STAMP)
signoff_inputs_exist = for file in $(1); do test -s $$file || { echo "$$file: missing or empty, so the run would fail"; \
  exit 1; }; done; echo "$(words $(1)) input files built"

signoff-frozen: route gds $(SIGNOFF_FROZEN_INPUTS)
	@$(call signoff_inputs_exist,$(filter-out %/drc.rpt,$(SIGNOFF_FROZEN_INPUTS)))
	test -f $(BUILD)/route/drc.rpt
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory check || status=1; exit $$status

signoff-eco: eco eco-gds eco-ir $(SIGNOFF_ECO_INPUTS)
	@$(call signoff_inputs_exist,$(filter-out %/drc.rpt,$(SIGNOFF_ECO_INPUTS)))
	test -f $(BUILD)/route/drc.rpt && test -f $(ECO_DIR)/drc.rpt
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory check-eco-all || status=1; \
	  $(MAKE) --no-print-directory check-power || status=1; exit $$status
