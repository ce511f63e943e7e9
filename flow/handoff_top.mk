# One-instance top on the release (ECO) database's abstract, for chip integration; not part of sign-off

HANDOFF_TOP := $(BUILD)/handoff_top
HANDOFF_TOP_RUN = HANDOFF_TOP_TECH_LEF=$(firstword $(LEF_FILES)) $(PNR) flow/handoff_top.tcl

.PHONY: handoff-top handoff-top-selftest
handoff-top: $(HANDOFF_TOP)/eco/handoff_top.def

$(HANDOFF_TOP)/eco/handoff_top.def: $(HANDOFF_eco).lef flow/handoff_top.tcl flow/handoff_top_via.lef $(LAYOUT_COMMON)
	mkdir -p $(dir $@)
	HANDOFF_TOP_NAME=eco HANDOFF_TOP_LEF=$(abspath $<) $(HANDOFF_TOP_RUN) > $(HANDOFF_TOP)/eco/handoff_top.log 2>&1 \
	  || { tail -20 $(HANDOFF_TOP)/eco/handoff_top.log; exit 1; }
	grep -h '^top:\|^signal nets\|^VDD:\|^VSS:\|^supply vias\|^router violations\|^not reached' \
	  $(HANDOFF_TOP)/eco/handoff_top.log

# The top must fail on the router's own abstract, whose supply pins lie under the M9 obstruction, so every supply
# via stands on it; and on a copy of the release abstract with squash_valid moved off the edge, under the
# obstructions.
handoff-top-selftest:
	$(call need_file,$(HANDOFF_eco_BLOATED))
	$(call need_file,$(HANDOFF_eco).lef)
	rm -rf $(HANDOFF_TOP)/bloated $(HANDOFF_TOP)/buried && mkdir -p $(HANDOFF_TOP)/bloated $(HANDOFF_TOP)/buried
	if HANDOFF_TOP_NAME=bloated HANDOFF_TOP_LEF=$(abspath $(HANDOFF_eco_BLOATED)) $(HANDOFF_TOP_RUN) \
	    > $(HANDOFF_TOP)/bloated/handoff_top.log 2>&1; then \
	  echo "handoff-top-selftest: FAIL, the top passed on the abstract with obstructed supply pins"; exit 1; fi
	grep '^supply vias over an M9 obstruction of the block: [1-9]' $(HANDOFF_TOP)/bloated/handoff_top.log
	cp $(HANDOFF_eco).lef $(HANDOFF_TOP)/buried/$(TOP).lef
	python3 tests/faults/buried_lef_pin.py $(HANDOFF_TOP)/buried/$(TOP).lef
	if HANDOFF_TOP_NAME=buried HANDOFF_TOP_LEF=$(abspath $(HANDOFF_TOP))/buried/$(TOP).lef $(HANDOFF_TOP_RUN) \
	    > $(HANDOFF_TOP)/buried/handoff_top.log 2>&1; then \
	  echo "handoff-top-selftest: FAIL, the top passed with squash_valid under the obstructions"; exit 1; fi
	grep '^not reached: squash_valid' $(HANDOFF_TOP)/buried/handoff_top.log
	echo "handoff-top-selftest: pass, the top refused the abstract with obstructed supply pins and the one with" \
	  "squash_valid under the obstructions"

# Picture: the top's DEF in OpenROAD, since the router writes no picture
.PHONY: handoff-top-picture
handoff-top-picture: doc/handoff_top.png
doc/handoff_top.png: $(HANDOFF_TOP)/eco/handoff_top.def scripts/top_picture.tcl
	LAYOUT_LEFS="$(firstword $(LEF_FILES)) $(abspath $(HANDOFF_eco).lef)" LAYOUT_DEF=$(abspath $<) \
	  LAYOUT_PNG=$(abspath $(HANDOFF_TOP))/eco/handoff_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/top_picture.tcl > $(HANDOFF_TOP)/eco/picture.log 2>&1
	convert $(HANDOFF_TOP)/eco/handoff_top.png -colors 64 -strip $@
	ls -l $@
