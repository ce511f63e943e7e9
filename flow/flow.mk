# Layout through placement: floorplan, pins, taps and power grid, placement, placed timing, picture

LAYOUT_STAGES := floorplan pins pdn place
MODES := func mbist shift

export LAYOUT_DIR := $(CURDIR)/flow
export LAYOUT_BUILD := $(abspath $(BUILD))
export LAYOUT_NETLIST = $(abspath $(SYNTH_NETLIST))
export LAYOUT_SDC = $(abspath $(SYNTH_SDC))
export LAYOUT_LEFS = $(LEF_FILES)
export LAYOUT_LIBS = $(LIB_SS)
export LAYOUT_DONT_USE = $(VT_DONT_USE)
export PLATFORM_DIR

LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl
LAYOUT_SETTINGS = $(PLATFORM_DIR) $(LEF_FILES) $(LIB_SS) $(VT_DONT_USE)
PLACED := $(BUILD)/place/$(TOP)

.PHONY: floorplan pins pdn place layout-picture check-floorplan pin-order
floorplan: $(BUILD)/floorplan/$(TOP).odb
pins: $(BUILD)/pins/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(PLACED).odb $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).rpt) $(BUILD)/place/congestion.rpt \
  $(PLACED).png

# A stage reruns when the hash of its inputs changes: the previous stage's DEF, its own script and
# the shared settings. $(call layout_stage,STAGE,INPUTS)
define layout_stage
$(BUILD)/$(1)/inputs.stamp: $(2) flow/$(1).tcl $(LAYOUT_COMMON) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$(LAYOUT_SETTINGS))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.stamp
	$$(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
	grep -h -v '^\[\|^read \|^wrote \|^generated-by' $(BUILD)/$(1)/$(1).log | grep -v '^ *$$$$' | tail -12
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST) flow/scan_swap.tcl))
$(eval $(call layout_stage,pins,$(BUILD)/floorplan/$(TOP).odb flow/pin_order.txt))
$(eval $(call layout_stage,pdn,$(BUILD)/pins/$(TOP).odb))
$(eval $(call layout_stage,place,$(BUILD)/pdn/$(TOP).odb flow/scan_stitch.tcl $(SYNTH_SDC) $(SDC_FILES)))

$(PLACED).def: $(PLACED).odb
$(SYNTH_SDC): $(SYNTH_NETLIST)

# Timing at SS in each mode, one session a mode, since a second SDC would add to the first
$(BUILD)/place/timing_%.rpt: $(PLACED).odb flow/timing.tcl constraints/$(TOP)_%.sdc $(SDC_FILES)
	LAYOUT_MODE=$* LAYOUT_MODE_SDC=$(abspath constraints/$(TOP)_$*.sdc) $(PNR) flow/timing.tcl \
	  > $(BUILD)/place/timing_$*.log 2>&1 || { tail -20 $(BUILD)/place/timing_$*.log; exit 1; }
	head -1 $@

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

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED).def
	LAYOUT_LEFS="$(LEF_FILES)" LAYOUT_DEF=$(abspath $<) LAYOUT_DIR=$(CURDIR)/flow \
	  LAYOUT_CHAINS=$(abspath $(BUILD)/place/scan_chains.txt) \
	  LAYOUT_LIMITS=$(CURDIR)/signoff/$(TOP).limits.toml \
	  openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log | grep -v '^\[INFO'; \
	  test $${PIPESTATUS[0]} -eq 0

# The pin order is generated and committed; rerun after a port width changes in the package.
pin-order:
	tclsh flow/pin_order.tcl rtl/cfu_pkg.sv flow/pin_order.txt
