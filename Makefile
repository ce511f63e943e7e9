# Jacksmelt-CFU build
# Every result is rebuilt from the checkout and the installed tools; outputs go to build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "make model | bench | synth | floorplan | place | route | gds | check | eco | handoff | signoff"

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include flow/eco.mk
include flow/handoff.mk


# Release: every stage from the checkout to the frozen database and its GDS, its whole sign-off run and the own
# checks; then the kit-update ECO on that database, its whole sign-off run on the updated kit and its own checks;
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

signoff-frozen: gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory check || status=1; exit $$status

signoff-eco: eco eco-gds eco-ir
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory check-eco-all || status=1; exit $$status
