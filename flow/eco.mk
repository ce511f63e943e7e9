# Kit-update ECO: the updated kit copy, the ECO on the frozen routed database, its timing, drop and GDS

# Updated kit
# The update is applied to a copy of the installed platform under the build folder and read back against the
# installed one. kit-update-selftest damages a copy of the copy, which the check must refuse.
KIT_UPDATE := $(BUILD)/kit_update/asap7
KIT_UPDATE_STAMP := $(BUILD)/kit_update/check.log
KIT_CHECK = python3 scripts/kit_update_check.py $(PLATFORM_DIR)

.PHONY: kit-update check-kit-update kit-update-selftest
kit-update: $(KIT_UPDATE_STAMP)

$(KIT_UPDATE_STAMP): scripts/kit_update.py scripts/kit_update_check.py
	python3 scripts/kit_update.py $(PLATFORM_DIR) $(KIT_UPDATE)
	$(KIT_CHECK) $(KIT_UPDATE) > $@.new; status=$$?; tail -1 $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else cat $@.new; exit 1; fi

check-kit-update:
	$(call need_file,$(KIT_UPDATE)/setRC.tcl)
	$(KIT_CHECK) $(KIT_UPDATE)

KIT_DAMAGED := $(BUILD)/kit_update/damaged
kit-update-selftest: $(KIT_UPDATE_STAMP)
	rm -rf $(KIT_DAMAGED) && cp -a $(KIT_UPDATE) $(KIT_DAMAGED)
	python3 tests/faults/damaged_kit.py $(KIT_DAMAGED)
	if $(KIT_CHECK) $(KIT_DAMAGED) > $(BUILD)/kit_update/selftest.log; then \
	  echo "kit-update-selftest: FAIL, the check passed a damaged copy"; exit 1; fi
	grep '^FAIL' $(BUILD)/kit_update/selftest.log
	echo "kit-update-selftest: pass, the check refused the damaged copy"
	rm -rf $(KIT_DAMAGED)

# RTL changes of the ECO
# Patches in eco/ are applied to a copy of the RTL and the testbench; the frozen design's sources stay as they are.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := $(BUILD)/eco/source

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -a rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	echo "eco-source: $(words $(ECO_PATCHES)) patches applied"

# ECO
# The ECO reads the frozen routed database (route-stage outputs) as it stands; the updated kit's Liberty, layer RC
# and extraction rules replace the installed ones in every ECO step.
ECO_DIR := $(BUILD)/eco
ECO_DONE := $(ECO_DIR)/$(TOP)
ECO_START ?= $(ROUTED).odb
kit_files = $(subst $(PLATFORM_DIR),$(abspath $(KIT_UPDATE)),$(1))
ECO_ENV = PLATFORM_DIR=$(abspath $(KIT_UPDATE)) \
  LAYOUT_LIBS="$(call kit_files,$(LIB_SS))" LAYOUT_LIBS_SS="$(call kit_files,$(LIB_SS))" \
  LAYOUT_LIBS_TT="$(call kit_files,$(LIB_TT))" LAYOUT_LIBS_FF="$(call kit_files,$(LIB_FF))" \
  LAYOUT_DONT_USE="$(VT_DONT_USE) *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp67_ASAP7*"

# Timing and drop read a stage folder named route: the view folder holds one, linked to the ECO folder.
ECO_VIEW = LAYOUT_BUILD=$(abspath $(ECO_DIR))/view
ECO_VIEW_LINK = mkdir -p $(ECO_DIR)/view && ln -sfn .. $(ECO_DIR)/view/route

.PHONY: eco eco-timing eco-ir eco-gds
eco: $(ECO_DONE).odb eco-timing

# The ECO takes the frozen database as it stands, and builds it only when it is missing; its content stamp reruns
# the ECO after the frozen database is rebuilt, and not after a touch.
ECO_FROZEN_INPUTS = $(ECO_START) $(SYNTH_SDC)
$(ECO_DIR)/inputs.stamp: flow/eco.tcl $(LAYOUT_COMMON) $(KIT_UPDATE_STAMP) $(SDC_FILES) FORCE \
    $(filter-out $(wildcard $(ECO_FROZEN_INPUTS)),$(ECO_FROZEN_INPUTS))
	$(call content_stamp,$@,$(sort $(ECO_FROZEN_INPUTS) $(filter-out FORCE,$^)),$(LAYOUT_SETTINGS))

$(ECO_DONE).odb: $(ECO_DIR)/inputs.stamp
	$(ECO_ENV) ECO_START=$(abspath $(ECO_START)) $(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep -h '^\(frozen\|start\|sized\|repaired\|ECO\), \|^banned\|^moved cells\|^legalized:\|^router\|^antenna' $(ECO_DIR)/eco.log
$(ECO_DONE).def $(ECO_DONE).v $(ECO_DONE)_logic.v $(ECO_DONE).spef $(ECO_DIR)/drc.rpt $(ECO_DIR)/scan_chains.txt: \
    $(ECO_DONE).odb ;

eco-timing: $(foreach mode,$(MODES),$(ECO_DIR)/timing_$(mode).rpt)
$(ECO_DIR)/timing_%.rpt: $(ECO_DONE).odb flow/timing.tcl $(LAYOUT_COMMON) constraints/$(TOP)_%.sdc $(SDC_FILES) \
    $(GATE_LIBS)
	$(ECO_VIEW_LINK)
	$(ECO_ENV) $(ECO_VIEW) LAYOUT_STAGE=route LAYOUT_MODE=$* LAYOUT_MODE_SDC=$(abspath constraints/$(TOP)_$*.sdc) \
	  $(if $(filter shift,$*),LAYOUT_LIBS_SS="$(call kit_files,$(call gate_libs,$(LIB_SS)))" \
	    LAYOUT_LIBS_FF="$(call kit_files,$(call gate_libs,$(LIB_FF)))") \
	  $(PNR) flow/timing.tcl > $(ECO_DIR)/timing_$*.log 2>&1 || { tail -20 $(ECO_DIR)/timing_$*.log; exit 1; }
	head -1 $@

eco-ir: $(ECO_DIR)/ir.rpt
$(ECO_DIR)/ir.rpt: $(ECO_DONE).odb flow/ir.tcl $(LAYOUT_COMMON) $(BUILD)/pdn/power_sources.toml signoff/$(TOP).limits.toml
	$(ECO_VIEW_LINK)
	$(ECO_ENV) $(ECO_VIEW) LAYOUT_SOURCES=$(abspath $(BUILD)/pdn/power_sources.toml) \
	  LAYOUT_LIMITS=$(abspath signoff/$(TOP).limits.toml) \
	  $(PNR) flow/ir.tcl > $(ECO_DIR)/ir.log 2>&1; status=$$?; cat $@ 2>/dev/null || tail -20 $(ECO_DIR)/ir.log; \
	  [ $$status -eq 0 ]

eco-gds: $(ECO_DONE).gds
$(ECO_DONE).gds: $(ECO_DONE).def $(LAYOUT_TECH) $(GDS_CELLS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $<) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(LAYOUT_TECH)) -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	grep -h 'ERROR\|WARNING' $(ECO_DIR)/gds.log | sort | uniq -c | sort -rn | head -5; ls -l $@

# The ECO's own checks: changed share, banned and moved cells against the frozen layout, the SLVT share, the scan
# shift through the ECO netlist, and the layout gate on the updated kit's Liberty with the ECO's timing reports
.PHONY: check-eco-all
check-eco-all: $(ECO_DONE).def eco-timing
	status=0; $(MAKE) --no-print-directory check-eco || status=1; \
	  tclsh scripts/check_slvt.tcl $(ECO_DONE).def || status=1; \
	  $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_DONE)_logic.v SCAN_CHAIN_LIST=$(ECO_DIR)/scan_chains.txt \
	    SCAN_DIR=$(ECO_DIR)/scan || status=1; \
	  $(MAKE) --no-print-directory check-layout PLATFORM_DIR=$(abspath $(KIT_UPDATE)) CHECK_ROUTED=$(ECO_DONE) \
	    CHECK_REPORTS=$(ECO_DIR) CHECK_LOGS=$(ECO_DIR)/checks || status=1; \
	  exit $$status

# Picture of the ECO layout, the release database, committed as doc/layout_eco.png
.PHONY: eco-picture
eco-picture: doc/layout_eco.png
doc/layout_eco.png: $(ECO_DONE).def scripts/layout_picture.tcl
	LAYOUT_LEFS="$(LEF_FILES)" LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $(ECO_DONE))_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	convert $(ECO_DONE)_full.png -resize 1000x -colors 64 $@
	rm $(ECO_DONE)_full.png
	ls -l $@
