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

