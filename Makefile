# Jacksmelt-CFU build
# Every result is rebuilt from the checkout and the installed tools; outputs go to build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all help
all: place

help:
	@echo "make model | bench | synth | floorplan | place | route | signoff | check"

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include flow/eco.mk
include flow/handoff.mk


# Everything from the checkout to the GDS, the sign-off command, and the project's own checks. Its failures are the
# next work; it runs outside CI.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory check || status=1; exit $$status
