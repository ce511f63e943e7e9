# Hand-off views of the frozen and the ECO database for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_FILES := $(foreach mode,$(MODES),$(TOP)_$(mode).sdc)

# Constraints of the timing models
# Each mode as signed off, less the ports' driving cell, which OpenSTA's model writer counts into every arc from the
# clock port.
HANDOFF_MODEL_SDC_DIR := $(HANDOFF)/model_sdc
HANDOFF_MODEL_SDC := $(foreach mode,$(MODES),$(HANDOFF_MODEL_SDC_DIR)/$(TOP)_$(mode).sdc)
$(HANDOFF_MODEL_SDC_DIR)/$(TOP)_ports.sdc: constraints/$(TOP)_ports.sdc
	mkdir -p $(dir $@)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -H 'set_driving_cell' $@
$(HANDOFF_MODEL_SDC): $(HANDOFF_MODEL_SDC_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc \
    $(HANDOFF_MODEL_SDC_DIR)/$(TOP)_ports.sdc
	cp $< $@
	! grep -H 'set_driving_cell' $@

# Liberty of a constraint session at one corner: shift mode takes the sequential cells with the clock gates' arcs
# unconditioned, as the flow's timing does, and the ECO database the updated kit.
# $(call handoff_libs,MODE,CORNER,ENVIRONMENT)
handoff_mode_libs = $(if $(filter shift,$(1)),$(call gate_libs,$(LIB_$(2))),$(LIB_$(2)))
handoff_libs = $(if $(3),$(call kit_files,$(call handoff_mode_libs,$(1),$(2))),$(call handoff_mode_libs,$(1),$(2)))
HANDOFF_GATE_LIBS := $(filter $(GATE_LIB_DIR)/%,$(call gate_libs,$(LIB_SS) $(LIB_TT) $(LIB_FF)))
TIMER ?= sta -no_splash -threads $(THREADS) -exit
stem_mode = $(firstword $(subst _, ,$(1)))
stem_corner = $(lastword $(subst _, ,$(1)))

# Views of one database, each in its own folder under the hand-off folder. ENVIRONMENT names the variable that
# holds the kit of the database's sessions (empty for the installed kit).
# $(call handoff_views,DATABASE,FOLDER,ENVIRONMENT)
define handoff_views
HANDOFF_$(1) := $(HANDOFF)/$(1)/$(TOP)
HANDOFF_$(1)_VIEWS := $$(HANDOFF_$(1)).gds $$(HANDOFF_$(1)).lef $$(HANDOFF_$(1))_logic.v $$(HANDOFF_$(1))_pg.v \
  $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_$(1))_$$(corner).spef \
    $$(foreach mode,$(MODES),$$(HANDOFF_$(1))_$$(mode)_$$(corner).lib)) \
  $$(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_SDC_FILES)) $(HANDOFF)/$(1)/scan_chains.txt

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_$(1)_VIEWS)

$$(HANDOFF_$(1)).gds: $(2)/$(TOP).gds
	mkdir -p $$(dir $$@) && ln -f $$< $$@

# The kit has one set of extraction rules, so one extraction serves every corner.
$$(HANDOFF_$(1))_%.spef: $(2)/$(TOP).spef
	mkdir -p $$(dir $$@) && ln -f $$< $$@

# Constraints of each mode in one file that needs no sign-off helper. One session a mode and corner reads the
# signed-off constraints on the netlist and SPEF of the views and measures each port delay's reference register;
# the text step then writes each delay as a number at every corner.
$(HANDOFF)/sdc_sessions/$(1)/%.arrivals: $$(HANDOFF_$(1))_logic.v $(2)/$(TOP).spef flow/handoff_sdc.tcl $(SDC_FILES) \
    $(HANDOFF_GATE_LIBS)
	mkdir -p $$(dir $$@)
	HANDOFF_CORNER=$$(call stem_corner,$$*) \
	  LAYOUT_LIBS_$$(call stem_corner,$$*)="$$(call handoff_libs,$$(call stem_mode,$$*),$$(call stem_corner,$$*),$(3))" \
	  HANDOFF_NETLIST=$$(abspath $$(HANDOFF_$(1))_logic.v) HANDOFF_SPEF=$$(abspath $(2)/$(TOP).spef) HANDOFF_TOP=$(TOP) \
	  HANDOFF_MODE_SDC=$$(abspath constraints/$(TOP)_$$(call stem_mode,$$*).sdc) HANDOFF_ARRIVALS=$$(abspath $$@) \
	  $(TIMER) flow/handoff_sdc.tcl > $$(@:.arrivals=.log) 2>&1 || { tail -20 $$(@:.arrivals=.log); exit 1; }
	cat $$@

.SECONDARY: $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc_sessions/$(1)/$(mode)_$(corner).arrivals))
$(HANDOFF)/$(1)/$(TOP)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc_sessions/$(1)/%_$(corner).arrivals) \
    $(SDC_FILES) scripts/handoff_sdc.py
	mkdir -p $$(dir $$@)
	python3 scripts/handoff_sdc.py constraints/$(TOP)_$$*.sdc -o $$@ \
	  --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/sdc_sessions/$(1)/$$*_$(corner).arrivals) \
	  --database "$(1) database ($(2)/$(TOP).odb)" --target "make handoff ($$@)" \
	  --kit "$(if $(3),the updated kit ($(KIT_UPDATE)),the installed kit)" $$(if $$(filter shift,$$*),--unconditioned-gates)

$(HANDOFF)/$(1)/scan_chains.txt: $(2)/scan_chains.txt
	mkdir -p $$(dir $$@) && cp $$< $$@

# The router's abstract blocks the supply pins with the rest of M9; the hand-off one has them open.
HANDOFF_$(1)_BLOATED := $(HANDOFF)/$(1)/abstract/$(TOP)_bloated.lef
$$(HANDOFF_$(1)_BLOATED): $(2)/$(TOP).odb flow/handoff.tcl $(LAYOUT_COMMON)
	mkdir -p $(HANDOFF)/$(1)
	$$($(3)) HANDOFF_DATABASE=$(1) HANDOFF_DB=$$(abspath $$<) \
	  $$(PNR) flow/handoff.tcl > $(HANDOFF)/$(1)/handoff.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/handoff.log; exit 1; }
	ls -l $$@ $$(HANDOFF_$(1))_logic.v $$(HANDOFF_$(1))_pg.v
$$(HANDOFF_$(1))_logic.v $$(HANDOFF_$(1))_pg.v: $$(HANDOFF_$(1)_BLOATED) ;

$$(HANDOFF_$(1)).lef: $$(HANDOFF_$(1)_BLOATED) scripts/abstract_supply_pins.py
	python3 scripts/abstract_supply_pins.py $(TOP) $$< $$@

endef

$(eval $(call handoff_views,frozen,$(BUILD)/route,))
$(eval $(call handoff_views,eco,$(ECO_DIR),ECO_ENV))

# Timing models, one a mode and corner, each in a session of its own
# Shift mode reads the sequential Liberty with the clock gates' arcs unconditioned, as the flow's timing does, so that
# the model does not rest on how a timer treats a gate whose arcs are conditioned off. With the kit's arcs the
# router's model writer still clocked every register and gave the same arcs, but OpenSTA's shift model at SS lost
# those of 2,905 of the 3,077 timed ports (32 of the 42 core scan inputs and 35 of their outputs among them), since
# no rising clock passes a gate with scan_en at 1. The ECO takes the same copy: the kit update only bars cells.
HANDOFF_GATE_LIBS := $(filter $(GATE_LIB_DIR)/%,$(call gate_libs,$(foreach corner,$(HANDOFF_CORNERS),$(LIB_$(corner)))))
handoff_libs_frozen = $(1)
handoff_libs_eco = $(call kit_files,$(1))

# $(call timing_model,DATABASE,FOLDER,ENVIRONMENT,MODE)
define timing_model
$$(HANDOFF_$(1))_$(4)_%.lib: $(2)/$(TOP).odb $(2)/$(TOP).spef $(HANDOFF_MODEL_SDC_DIR)/$(TOP)_$(4).sdc \
    flow/timing_model.tcl $(LAYOUT_COMMON) $(if $(filter shift,$(4)),$(HANDOFF_GATE_LIBS))
	mkdir -p $$(dir $$@)
	$$($(3)) HANDOFF_DATABASE=$(1) HANDOFF_MODE=$(4) HANDOFF_CORNER=$$* HANDOFF_DB=$$(abspath $(2)/$(TOP).odb) \
	  HANDOFF_SPEF=$$(abspath $(2)/$(TOP).spef) HANDOFF_SDC=$$(abspath $(HANDOFF_MODEL_SDC_DIR)/$(TOP)_$(4).sdc) \
	  $(if $(filter shift,$(4)),LAYOUT_LIBS_$$*="$$(call handoff_libs_$(1),$$(call gate_libs,$$(LIB_$$*)))") \
	  $$(PNR) flow/timing_model.tcl > $(HANDOFF)/$(1)/timing_model_$(4)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/timing_model_$(4)_$$*.log; exit 1; }
	grep -h '^$(1) $(4) $$*:' $(HANDOFF)/$(1)/timing_model_$(4)_$$*.log
endef

$(foreach mode,$(MODES),$(eval $(call timing_model,frozen,$(BUILD)/route,,$(mode))))
$(foreach mode,$(MODES),$(eval $(call timing_model,eco,$(ECO_DIR),ECO_ENV,$(mode))))

# The compute unit's pin order and the kit-update script go with the views of both databases.
HANDOFF_SHARED := $(HANDOFF)/pin_order.txt $(HANDOFF)/kit_update.py
$(HANDOFF)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(dir $@) && cp $< $@
$(HANDOFF)/kit_update.py: scripts/kit_update.py
	mkdir -p $(dir $@) && cp $< $@

.PHONY: handoff
handoff: handoff-frozen handoff-eco $(HANDOFF_SHARED)

# Own check of the views
# Each database's views are held to its routed DEF, and its logic netlist is proved equal to the RTL. The check reads
# the views as they stand and builds none, so a missing view fails. The ECO has no RTL change, so both netlists are
# proved against the same RTL.
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(TOP) --corners $(HANDOFF_CORNERS) --modes $(MODES) \
  --constraints constraints --tech-lef $(firstword $(LEF_FILES))

# $(call check_views,DATABASE,DEF)
define check_views
$(HANDOFF_CHECK) --def $(2) $(HANDOFF)/$(1) > $(HANDOFF)/check_$(1).log 2>&1 || status=1; \
cat $(HANDOFF)/check_$(1).log; \
netlist=$(HANDOFF)/$(1)/$(TOP)_logic.v; \
if [ -f $$netlist ]; then \
  $(MAKE) --no-print-directory equiv -o $$netlist EQ_NETLIST=$$netlist EQ_DIR=$(HANDOFF)/$(1)/equivalence || status=1; \
else echo "FAIL $(1): no logic netlist to prove"; status=1; fi
endef

.PHONY: check-handoff check-handoff-selftest
check-handoff:
	@mkdir -p $(HANDOFF)
	@status=0; \
	$(call check_views,frozen,$(ROUTED).def); \
	$(call check_views,eco,$(ECO_DONE).def); \
	for file in flow/pin_order.txt scripts/kit_update.py; do \
	  if cmp -s $$file $(HANDOFF)/$$(basename $$file); then echo "ok $(HANDOFF)/$$(basename $$file): same as $$file"; \
	  else echo "FAIL $(HANDOFF)/$$(basename $$file): missing or not the same as $$file"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	echo "check-handoff: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; exit $$status

# Hand-off constraints against the signed-off ones
# Each database, mode and corner is timed in OpenSTA's sta on the netlist and SPEF of the views, once under the
# signed-off constraints and once under the hand-off file, and the worst setup and hold slack of each endpoint of the
# paths from the inputs and to the outputs must agree within HANDOFF_SDC_LIMIT (ps). The sessions run afresh every
# time, two at a time, and a session that fails leaves no slack file, which the comparison refuses.
HANDOFF_SDC_CHECK := $(HANDOFF)/sdc_check
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_SDC_LIMIT := 0.5
HANDOFF_SDC_CASES := $(foreach database,frozen eco,$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(database)/$(mode)_$(corner))))
HANDOFF_SDC_SESSIONS := $(foreach case,$(HANDOFF_SDC_CASES),\
  $(HANDOFF_SDC_CHECK)/$(dir $(case))signed_$(notdir $(case)).slacks $(HANDOFF_SDC_CHECK)/$(dir $(case))handoff_$(notdir $(case)).slacks)
handoff_sdc_pair = --pair "$(subst /, ,$(subst _, ,$(1)))" $(HANDOFF_SDC_CHECK)/$(dir $(1))signed_$(notdir $(1)).slacks \
  $(HANDOFF_SDC_CHECK)/$(dir $(1))handoff_$(notdir $(1)).slacks

# $(call port_slacks,DATABASE,MODE,CORNER,SDC,SIGNED,SLACKS)
port_slacks = PORT_CORNER=$(3) PORT_LIBS="$(call handoff_libs,$(2),$(3),$(filter eco,$(1)))" PORT_TOP=$(TOP) \
  PORT_NETLIST=$(abspath $(HANDOFF)/$(1)/$(TOP)_logic.v) PORT_SPEF=$(abspath $(HANDOFF)/$(1)/$(TOP)_$(3).spef) \
  PORT_SDC=$(abspath $(4)) PORT_SIGNED_OFF=$(strip $(5)) PORT_SLACKS=$(abspath $(6)) \
  $(TIMER) scripts/port_slacks.tcl > $(6:.slacks=.log) 2>&1 || { tail -5 $(6:.slacks=.log); exit 1; }

# Stem: DATABASE/SIDE_MODE_CORNER, SIDE being signed or handoff
$(HANDOFF_SDC_CHECK)/%.slacks: FORCE
	@mkdir -p $(dir $@) && rm -f $@
	@$(call port_slacks,$(patsubst %/,%,$(dir $*)),$(word 2,$(subst _, ,$(notdir $*))),$(word 3,$(subst _, ,$(notdir $*))),\
	  $(if $(filter signed_%,$(notdir $*)),constraints,$(HANDOFF)/$(patsubst %/,%,$(dir $*)))/$(TOP)_$(word 2,$(subst _, ,$(notdir $*))).sdc,\
	  $(if $(filter signed_%,$(notdir $*)),1,0),$@)
	@tail -1 $(@:.slacks=.log)

.PHONY: check-handoff-sdc check-handoff-sdc-selftest
check-handoff-sdc:
	@status=0; $(MAKE) --no-print-directory -k -j2 $(HANDOFF_SDC_SESSIONS) || status=1; \
	python3 scripts/compare_port_slacks.py --limit $(HANDOFF_SDC_LIMIT) \
	  $(foreach case,$(HANDOFF_SDC_CASES),$(call handoff_sdc_pair,$(case))) || status=1; \
	echo "check-handoff-sdc: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; exit $$status

# The comparison must refuse a copy of the frozen func file with one input delay 2 ps later at SS.
HANDOFF_SDC_SELFTEST := $(HANDOFF)/sdc_selftest
$(HANDOFF_SDC_SELFTEST)/shifted_func_SS.slacks: FORCE
	@rm -f $@
	@$(call port_slacks,frozen,func,SS,$(HANDOFF_SDC_SELFTEST)/$(TOP)_func.sdc,0,$@)
	@tail -1 $(@:.slacks=.log)

check-handoff-sdc-selftest:
	$(call need_file,$(HANDOFF)/frozen/$(TOP)_func.sdc)
	rm -rf $(HANDOFF_SDC_SELFTEST) && mkdir -p $(HANDOFF_SDC_SELFTEST)
	cp $(HANDOFF)/frozen/$(TOP)_func.sdc $(HANDOFF_SDC_SELFTEST)/
	python3 tests/faults/shifted_input_delay.py $(HANDOFF_SDC_SELFTEST)/$(TOP)_func.sdc SS
	$(MAKE) --no-print-directory -j2 $(HANDOFF_SDC_CHECK)/frozen/signed_func_SS.slacks \
	  $(HANDOFF_SDC_SELFTEST)/shifted_func_SS.slacks
	if python3 scripts/compare_port_slacks.py --limit $(HANDOFF_SDC_LIMIT) --pair "frozen func SS" \
	    $(HANDOFF_SDC_CHECK)/frozen/signed_func_SS.slacks $(HANDOFF_SDC_SELFTEST)/shifted_func_SS.slacks \
	    > $(HANDOFF_SDC_SELFTEST)/compare.log; then \
	  cat $(HANDOFF_SDC_SELFTEST)/compare.log; \
	  echo "check-handoff-sdc-selftest: FAIL, the comparison passed an input delay 2 ps late"; exit 1; fi
	grep '^FAIL frozen func SS' $(HANDOFF_SDC_SELFTEST)/compare.log
	echo "check-handoff-sdc-selftest: pass, the comparison refused an input delay 2 ps late"

# The check must refuse a copy of the frozen LEF without one pin, an empty view folder, a copy of the frozen func SDC
# without the core reset's hold exception, the router's own abstract of the frozen database, with the supply pins
# under the M9 obstruction, and copies of the frozen LEF without the obstruction of M5 or of M9.
HANDOFF_SELFTEST := $(HANDOFF)/selftest
check-handoff-selftest:
	$(call need_file,$(HANDOFF)/frozen/$(TOP).lef)
	$(call need_file,$(HANDOFF)/frozen/$(TOP)_func.sdc)
	$(call need_file,$(HANDOFF_frozen_BLOATED))
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/empty
	cp $(HANDOFF)/frozen/$(TOP).lef $(HANDOFF_SELFTEST)/
	python3 tests/faults/dropped_lef_pin.py $(HANDOFF_SELFTEST)/$(TOP).lef
	if $(HANDOFF_CHECK) --def $(ROUTED).def --lef $(HANDOFF_SELFTEST)/$(TOP).lef $(HANDOFF)/frozen \
	    > $(HANDOFF_SELFTEST)/dropped_pin.log 2>&1; then \
	  echo "check-handoff-selftest: FAIL, the check passed a LEF without squash_valid"; exit 1; fi
	grep '^FAIL LEF pins: .*squash_valid' $(HANDOFF_SELFTEST)/dropped_pin.log
	if $(HANDOFF_CHECK) --def $(ROUTED).def $(HANDOFF_SELFTEST)/empty > $(HANDOFF_SELFTEST)/empty.log 2>&1; then \
	  echo "check-handoff-selftest: FAIL, the check passed an empty view folder"; exit 1; fi
	grep '^handoff check' $(HANDOFF_SELFTEST)/empty.log
	if $(HANDOFF_CHECK) --def $(ROUTED).def --lef $(HANDOFF_frozen_BLOATED) $(HANDOFF)/frozen \
	    > $(HANDOFF_SELFTEST)/bloated.log 2>&1; then \
	  echo "check-handoff-selftest: FAIL, the check passed the abstract with the supply pins obstructed"; exit 1; fi
	grep '^FAIL LEF obstructions: ' $(HANDOFF_SELFTEST)/bloated.log
	for layer in M5 M9; do \
	  cp $(HANDOFF)/frozen/$(TOP).lef $(HANDOFF_SELFTEST)/$(TOP)_$$layer.lef; \
	  python3 tests/faults/opened_lef_layer.py $(HANDOFF_SELFTEST)/$(TOP)_$$layer.lef $$layer || exit 1; \
	  if $(HANDOFF_CHECK) --def $(ROUTED).def --lef $(HANDOFF_SELFTEST)/$(TOP)_$$layer.lef $(HANDOFF)/frozen \
	      > $(HANDOFF_SELFTEST)/opened_$$layer.log 2>&1; then \
	    echo "check-handoff-selftest: FAIL, the check passed a LEF without the $$layer obstruction"; exit 1; fi; \
	  grep "^FAIL LEF .*$$layer" $(HANDOFF_SELFTEST)/opened_$$layer.log || exit 1; \
	done
	mkdir -p $(HANDOFF_SELFTEST)/sdc
	sed '/^set_false_path -hold -from \[get_ports rst_n\]$$/d' $(HANDOFF)/frozen/$(TOP)_func.sdc \
	  > $(HANDOFF_SELFTEST)/sdc/$(TOP)_func.sdc
	if $(HANDOFF_CHECK) --def $(ROUTED).def $(HANDOFF_SELFTEST)/sdc > $(HANDOFF_SELFTEST)/sdc.log 2>&1; then \
	  echo "check-handoff-selftest: FAIL, the check passed a func SDC without the core reset's hold exception"; exit 1; fi
	grep '^FAIL SDC func: 10 exceptions .* 1 missing' $(HANDOFF_SELFTEST)/sdc.log
	echo "check-handoff-selftest: pass, the check refused a LEF without squash_valid, an empty view folder, a func" \
	  "SDC without an exception, the abstract with obstructed supply pins, and LEFs without the M5 or M9 obstruction"

# The check must refuse a view folder whose shift model at SS is missing and whose shift model at FF has lost the
# arcs of scan_in[5] and of scan_en. The other views are links to the frozen ones.
HANDOFF_MODELS_SELFTEST := $(HANDOFF)/selftest_models
.PHONY: check-handoff-models-selftest
check-handoff-selftest: check-handoff-models-selftest
check-handoff-models-selftest:
	$(call need_file,$(HANDOFF)/frozen/$(TOP)_shift_FF.lib)
	rm -rf $(HANDOFF_MODELS_SELFTEST) && mkdir -p $(HANDOFF_MODELS_SELFTEST)/views
	ln -s $(abspath $(wildcard $(HANDOFF)/frozen/$(TOP)*.* $(HANDOFF)/frozen/scan_chains.txt)) \
	  $(HANDOFF_MODELS_SELFTEST)/views/
	rm $(HANDOFF_MODELS_SELFTEST)/views/$(TOP)_shift_SS.lib $(HANDOFF_MODELS_SELFTEST)/views/$(TOP)_shift_FF.lib
	cp $(HANDOFF)/frozen/$(TOP)_shift_FF.lib $(HANDOFF_MODELS_SELFTEST)/views/
	python3 tests/faults/dropped_model_arcs.py $(HANDOFF_MODELS_SELFTEST)/views/$(TOP)_shift_FF.lib 'scan_in[5]'
	python3 tests/faults/dropped_model_arcs.py $(HANDOFF_MODELS_SELFTEST)/views/$(TOP)_shift_FF.lib scan_en
	if $(HANDOFF_CHECK) --def $(ROUTED).def $(HANDOFF_MODELS_SELFTEST)/views > $(HANDOFF_MODELS_SELFTEST)/check.log 2>&1; \
	  then echo "check-handoff-selftest: FAIL, the check passed a folder without the shift model at SS"; exit 1; fi
	grep '^FAIL Liberty shift SS: .* missing' $(HANDOFF_MODELS_SELFTEST)/check.log
	grep '^FAIL Liberty shift FF: .*scan_in\[5\] (without clk hold_rising, clk setup_rising)' \
	  $(HANDOFF_MODELS_SELFTEST)/check.log
	grep '^FAIL Liberty shift FF: .*scan_en (without clk hold_rising, clk setup_rising, hclk hold_rising, hclk setup_rising)' \
	  $(HANDOFF_MODELS_SELFTEST)/check.log
	grep '^handoff check' $(HANDOFF_MODELS_SELFTEST)/check.log
	echo "check-handoff-selftest: pass, the check refused a missing shift model and one without the arcs of scan_in[5]" \
	  "and scan_en"
