# Layout: floorplan, pins, taps and power grid, placement, clock trees, routing, GDS, with timing and pictures

LAYOUT_STAGES := floorplan pins pdn place cts route
MODES := func mbist shift

export LAYOUT_DIR := $(CURDIR)/flow
export LAYOUT_BUILD := $(abspath $(BUILD))
export LAYOUT_NETLIST = $(abspath $(SYNTH_NETLIST))
export LAYOUT_SDC = $(abspath $(SYNTH_SDC))
export LAYOUT_LEFS = $(LEF_FILES)
export LAYOUT_LIBS = $(LIB_SS)
export LAYOUT_LIBS_SS = $(LIB_SS)
export LAYOUT_LIBS_TT = $(LIB_TT)
export LAYOUT_LIBS_FF = $(LIB_FF)
export LAYOUT_DONT_USE = $(VT_DONT_USE)
export PLATFORM_DIR

LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl
LAYOUT_SETTINGS = $(PLATFORM_DIR) $(LEF_FILES) $(LIB_SS) $(VT_DONT_USE)
PLACED := $(BUILD)/place/$(TOP)

.PHONY: floorplan pins pdn place layout-picture pin-order
floorplan: $(BUILD)/floorplan/$(TOP).odb
pins: $(BUILD)/pins/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(PLACED).odb $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).rpt) $(BUILD)/place/congestion.rpt \
  $(PLACED).png

# A stage reruns when the hash of its inputs changes: the previous stage's DEF, its own script and
# the shared settings, and for the stages that time several corners their Liberty.
# $(call layout_stage,STAGE,INPUTS[,SETTINGS])
define layout_stage
$(BUILD)/$(1)/inputs.stamp: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$(LAYOUT_SETTINGS)$(if $(3), $(3)))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.stamp
	$$(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	grep -h -v '^\[\|^read \|^wrote \|^generated-by' $(BUILD)/$(1)/$(1).log | grep -v '^ *$$$$' | tail -12
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST) flow/scan_swap.tcl))
$(eval $(call layout_stage,pins,$(BUILD)/floorplan/$(TOP).odb flow/pin_order.txt))
$(eval $(call layout_stage,pdn,$(BUILD)/pins/$(TOP).odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn/$(TOP).odb flow/scan_stitch.tcl $(SYNTH_SDC) $(SDC_FILES)))

# A file that another stage's recipe writes gets an empty recipe, so that make reads its time again once that
# recipe has run; without one, make keeps the old time, and the GDS was not rebuilt after a new route.
$(PLACED).def: $(PLACED).odb ;
$(SYNTH_SDC): $(SYNTH_NETLIST) ;

# Timing in each mode, one session a mode, since a second SDC would add to the first. Shift mode reads the
# sequential Liberty with the clock gates' arcs unconditioned: the kit's arcs pass no rising clock while scan_en
# is held at 1, which leaves every register behind a gate untimed (see the awk script).
GATE_LIB_DIR := $(LAYOUT_BUILD)/liberty
gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIB_DIR)/$(notdir $(lib)),$(lib)))
GATE_LIBS := $(filter $(GATE_LIB_DIR)/%,$(call gate_libs,$(LIB_SS) $(LIB_FF)))

$(GATE_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/clock_gate_liberty.awk
	mkdir -p $(dir $@)
	awk -f scripts/clock_gate_liberty.awk $< > $@

# $(call stage_timing,STAGE,INPUTS)
define stage_timing
$(BUILD)/$(1)/timing_%.rpt: $(2) flow/timing.tcl $(LAYOUT_COMMON) constraints/$(TOP)_%.sdc $(SDC_FILES) $(GATE_LIBS)
	LAYOUT_STAGE=$(1) LAYOUT_MODE=$$* LAYOUT_MODE_SDC=$$(abspath constraints/$(TOP)_$$*.sdc) \
	  $$(if $$(filter shift,$$*),LAYOUT_LIBS_SS="$$(call gate_libs,$$(LIB_SS))" LAYOUT_LIBS_FF="$$(call gate_libs,$$(LIB_FF))") \
	  $$(PNR) flow/timing.tcl > $(BUILD)/$(1)/timing_$$*.log 2>&1 || { tail -20 $(BUILD)/$(1)/timing_$$*.log; exit 1; }
	head -1 $$@
endef

$(eval $(call stage_timing,place,$(PLACED).odb))

# Overflow of a trial global route on the placed cells
$(BUILD)/place/congestion.rpt: $(PLACED).odb flow/congestion.tcl
	$(PNR) flow/congestion.tcl > $(BUILD)/place/congestion.log 2>&1 || { tail -20 $(BUILD)/place/congestion.log; exit 1; }
	sed -n '/GRT-0096/,/GRT-0014/p' $(BUILD)/place/congestion.log > $@
	tail -4 $@

# Picture of the placed layout, under 300 KB
layout-picture: $(PLACED).png
$(PLACED).png: $(PLACED).def scripts/layout_picture.tcl
	LAYOUT_LEFS="$(LEF_FILES)" LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $(PLACED))_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(BUILD)/place/picture.log 2>&1
	convert $(PLACED)_full.png -resize 1000x -colors 64 $@
	rm $(PLACED)_full.png

# The pin order is generated and committed; rerun after a port width changes in the package.
pin-order:
	tclsh flow/pin_order.tcl rtl/cfu_pkg.sv flow/pin_order.txt

# Clock trees and timing repair at SS and FF. The tree stage puts the scan chains in the order of the tree's
# leaves, so a netlist's chain list is the one in its own stage folder.
CTS_DONE := $(BUILD)/cts/$(TOP)
SCAN_CHAIN_LIST = $(dir $(SCAN_NETLIST))scan_chains.txt
CORNER_SETTINGS = $(LIB_TT) $(LIB_FF)

.PHONY: cts
cts: $(CTS_DONE).odb $(foreach mode,$(MODES),$(BUILD)/cts/timing_$(mode).rpt)

$(eval $(call layout_stage,cts,$(PLACED).odb flow/scan_restitch.tcl $(TREE_ESTIMATE_HOOK) $(SYNTH_SDC) $(SDC_FILES),$(CORNER_SETTINGS)))
$(CTS_DONE).def: $(CTS_DONE).odb ;
$(eval $(call stage_timing,cts,$(CTS_DONE).odb))

# Routing: global route without overflow, repair, filler cells, detailed route
ROUTED := $(BUILD)/route/$(TOP)

.PHONY: route finish
route: $(ROUTED).odb $(ROUTED).spef $(foreach mode,$(MODES),$(BUILD)/route/timing_$(mode).rpt)

$(eval $(call layout_stage,route,$(CTS_DONE).odb flow/route_repair.tcl $(TREE_ESTIMATE_HOOK) $(SYNTH_SDC) \
  $(SDC_FILES),$(CORNER_SETTINGS)))
$(ROUTED).def $(BUILD)/route/drc.rpt: $(ROUTED).odb ;

# Netlists with and without filler and tap cells, and the extracted parasitics
finish: $(ROUTED).spef
$(ROUTED).spef: $(ROUTED).odb flow/finish.tcl $(LAYOUT_COMMON) $(BUILD)/cts/scan_chains.txt
	$(PNR) flow/finish.tcl > $(BUILD)/route/finish.log 2>&1 || { tail -20 $(BUILD)/route/finish.log; exit 1; }
$(ROUTED).v $(ROUTED)_logic.v $(BUILD)/route/scan_chains.txt: $(ROUTED).spef ;
$(BUILD)/cts/scan_chains.txt: $(CTS_DONE).odb ;

$(eval $(call stage_timing,route,$(ROUTED).spef))

# GDS: the routed DEF merged with the cells' layouts. The kit ships no layout for the fakeram macros, so they stay
# empty cells (black boxes), as in the platform's own flow. The technology file gets the LEFs by absolute path,
# since KLayout would take the platform's relative ones from the DEF's folder.
GDS_CELLS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
LAYOUT_TECH := $(BUILD)/route/klayout.lyt

.PHONY: gds
gds: $(ROUTED).gds $(ROUTED).spef
$(LAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(lef)</lef-files>)|' $< > $@
$(ROUTED).gds: $(ROUTED).def $(LAYOUT_TECH) $(GDS_CELLS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $<) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(LAYOUT_TECH)) -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/route/gds.log 2>&1 || { tail -20 $(BUILD)/route/gds.log; exit 1; }
	grep -h 'ERROR\|WARNING' $(BUILD)/route/gds.log | sort | uniq -c | sort -rn | head -5; ls -l $@

# Static drop per rail at TT, fed at the bump points of the grid stage
.PHONY: ir
ir: $(BUILD)/route/ir.rpt
$(BUILD)/route/ir.rpt: $(ROUTED).spef flow/ir.tcl $(LAYOUT_COMMON) $(BUILD)/pdn/power_sources.toml signoff/$(TOP).limits.toml
	LAYOUT_SOURCES=$(abspath $(BUILD)/pdn/power_sources.toml) LAYOUT_LIMITS=$(abspath signoff/$(TOP).limits.toml) \
	  $(PNR) flow/ir.tcl > $(BUILD)/route/ir.log 2>&1; status=$$?; cat $@ 2>/dev/null || tail -20 $(BUILD)/route/ir.log; \
	  [ $$status -eq 0 ]

# Clock trees of the routed design at SS, TT and FF, one session a corner. CLOCK_SKEW_LIMIT (ps) replaces the
# project's limit of 5% of each clock's period; the self-test gives a limit of 1 ps, which the report must refuse.
CLOCK_CORNERS := SS TT FF
CLOCK_SKEW_LIMIT ?=

# $(call clock_report,CORNER,REPORT,LIMIT)
define clock_report
CLOCK_REPORT_CORNER=$(1) CLOCK_REPORT_REPORT=$(abspath $(2)) CLOCK_REPORT_LIMIT=$(3) \
  $(PNR) scripts/clock_tree_report.tcl > $(2:.rpt=.log) 2>&1
endef

.PHONY: clock-report clock-report-selftest
clock-report: $(ROUTED).spef scripts/clock_tree_report.tcl
	status=0; for corner in $(CLOCK_CORNERS); do \
	  $(call clock_report,$$corner,$(BUILD)/route/clock_tree_$$corner.rpt,$(CLOCK_SKEW_LIMIT)) || status=1; \
	  cat $(BUILD)/route/clock_tree_$$corner.rpt || status=1; \
	done; [ $$status -eq 0 ]

clock-report-selftest: $(ROUTED).spef scripts/clock_tree_report.tcl
	if $(call clock_report,SS,$(BUILD)/route/clock_tree_selftest.rpt,1); then \
	  echo "clock-report-selftest: FAIL, a skew limit of 1 ps passed"; exit 1; fi
	grep -q 'FAIL' $(BUILD)/route/clock_tree_selftest.rpt
	grep 'skew' $(BUILD)/route/clock_tree_selftest.rpt
	echo "clock-report-selftest: pass, the report refused a skew limit of 1 ps"

# Picture of the routed layout, under 300 KB, committed as doc/layout_routed.png
.PHONY: routed-picture
routed-picture: doc/layout_routed.png
doc/layout_routed.png: $(ROUTED).def scripts/layout_picture.tcl
	LAYOUT_LEFS="$(LEF_FILES)" LAYOUT_DEF=$(abspath $<) LAYOUT_PNG=$(abspath $(ROUTED))_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(BUILD)/route/picture.log 2>&1
	convert $(ROUTED)_full.png -resize 1000x -colors 64 $@
	rm $(ROUTED)_full.png
	ls -l $@
