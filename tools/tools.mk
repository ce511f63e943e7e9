# Tools, kit views, synthesis and equivalence

GATESYN ?= gatesyn
PNR ?= laypnr -threads $(THREADS) -exit
SIMULATOR ?= poppy
EQCHECK ?= eqcheck
TOP := jacksmelt_cfu

# The clock tree stage estimates its wires on the kit's extraction rules, which only the router's own command sets
TREE_ESTIMATE_HOOK := tools/tree_estimate.tcl
export LAYOUT_TREE_ESTIMATE := $(CURDIR)/$(TREE_ESTIMATE_HOOK)

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS := fakeram7_64x256 fakeram_256x64 fakeram7_64x28

# Liberty of one corner: flops and clock gates in LVT only, logic in the thresholds of VT_LIST, and the macros
# last. The first file sets the units (ps, fF). The RVT buffers are read in every case, since the constraints model
# every port's driver as BUFx4_ASAP7_75t_R, and the RVT cells outside VT_LIST are then barred (VT_DONT_USE).
# LVT and SLVT: with RVT as well, synthesis took RVT for 58% of the cells and its estimate missed the clock by
# 130 ps, against 30 ps with LVT and SLVT (SLVT 13% of cells) and 154 ps with LVT alone.
VT_LIST := LVT SLVT
VT_DONT_USE = $(if $(filter RVT,$(VT_LIST)),,*_ASAP7_75t_R)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(foreach kind,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(if $(filter RVT,$(VT_LIST)),,$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz) \
  $(MACRO_LIBS)
LIB_SS = $(call corner_libs,SS)
LIB_TT = $(call corner_libs,TT)
LIB_FF = $(call corner_libs,FF)
LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Content stamps: a stamp holds the hash of its inputs and is rewritten only when that hash changes, so a target
# that depends on it is rebuilt after an edit, never after a touch or a fresh checkout.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
FLOW_SDC := constraints/$(TOP)_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Flops with a scan twin only (DFFHQN, DFFLQN); no scan flops, latches or fractional drives from mapping
SYNTH_DONT_USE = *xp*_ASAP7* *x1p*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* $(VT_DONT_USE)
SYNTH_SETTINGS := $(shell $(GATESYN) --version 2>/dev/null) $(LIB_SS) $(LEF_FILES) $(SYNTH_DONT_USE)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl scripts/cell_counts.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_LIBS="$(LIB_SS)" SYNTH_LEFS="$(LEF_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	echo "source $(abspath $(FLOW_SDC))" > $(SYNTH_SDC)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cells.txt: $(SYNTH_NETLIST) scripts/cell_counts.tcl
	tclsh scripts/cell_counts.tcl $< > $@.new && mv $@.new $@
	cat $@

# Equivalence with the RTL, in functional mode: scan_en held at 0 and scan_out, which the RTL ties low and the
# layout stitches, taken off both designs. The synthesized netlist is proved with the stages that synthesis wrote;
# a layout netlist (EQ_NETLIST=...) is proved without them. The checker refuses paths through the build link, so it
# runs in the real folder with its inputs one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := $(BUILD)/eqcheck
EQ_WALL ?= 3600
comma := ,
space := $(subst x,,x x)
EQ_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SS),'$(lib)'))
EQ_HINTS = $(if $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)),'in/stages')

.PHONY: eqcheck equiv
equiv: eqcheck
eqcheck: $(EQ_NETLIST) tools/eqcheck.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(LIB_SS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out(\s*[,)])/$$1/; s/\boutput(\s*\[\d+:0\]\s*scan_out;)/wire$$1/' $(EQ_NETLIST) \
	  > $(EQ_DIR)/in/netlist.v
	$(if $(EQ_HINTS),cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages)
	sed -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@HINTS@|$(EQ_HINTS)|" -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 2 eqcheck.log; [ $$status -eq 0 ]

# Scan shift through every chain of the routed netlist, in four states with the kit's cell models. The kit models
# only RVT, so the LVT and SLVT models are copies renamed.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/route/$(TOP)_logic.v
SCAN_CHAIN_LIST ?= $(BUILD)/route/scan_chains.txt
KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS := tb/models/sram_fault_pkg.sv $(foreach macro,$(MACROS),tb/models/$(macro).sv)

.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) scripts/scan_shift_bench.tcl
	mkdir -p $(SCAN_DIR)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS) > $(SCAN_DIR)/cells_$$vt.v; done
	for vt in L SL; do echo "module TAPCELL_ASAP7_75t_$$vt(); endmodule"; done > $(SCAN_DIR)/cells_tap.v
	tclsh scripts/scan_shift_bench.tcl $(SCAN_CHAIN_LIST) $(SCAN_DIR)/scan_shift_tb.sv
	printf '%s\n' $(SCAN_DIR)/scan_shift_tb.sv $(SCAN_NETLIST) $(MACRO_MODELS) > $(SCAN_DIR)/files.f
	printf -- '-v\n%s\n' $(KIT_MODELS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v $(SCAN_DIR)/cells_tap.v >> $(SCAN_DIR)/files.f
	$(SIMULATOR) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --seed 1 --timescale 1ns/1ps -nospecify \
	  > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; tail -n 3 $(SCAN_DIR)/scan_shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log
