# The project's own checks of the layout, and `make check`, which runs every own check on the routed design

# A check reads the routed layout once it exists, and the placed one before. No check rebuilds its input, so a
# damaged copy is read as it is; `make check` builds the routed layout first.
CHECK_STAGE ?= $(if $(wildcard $(BUILD)/route/$(TOP).def),route,place)
CHECK_DEF = $(BUILD)/$(CHECK_STAGE)/$(TOP).def
CHECK_LOGS = $(BUILD)/checks

# The chains as the last layout stage that ordered them left them
CHECK_CHAINS = $(lastword $(wildcard $(foreach stage,place cts route,$(BUILD)/$(stage)/scan_chains.txt)))
CHECK_ROUTED = $(BUILD)/route/$(TOP)
CHECK_REPORTS = $(BUILD)/route

# Liberty of the layout gate at SS, with the clock gates' arcs unconditioned (see the awk script)
CHECK_LIBS = $(foreach lib,$(LIB_SS),$(if $(findstring _SEQ_,$(lib)),$(CHECK_LOGS)/liberty/$(notdir $(lib)),$(lib)))

$(CHECK_LOGS)/liberty/%.lib: $(LIB_DIR)/%.lib scripts/clock_gate_liberty.awk
	@mkdir -p $(dir $@)
	awk -f scripts/clock_gate_liberty.awk $< > $@

# The checks read the layout in the team's layout tool, which takes OpenROAD's Tcl (see tools/README.rst)
CHECK_TOOL ?= $(PNR)

# $(call need_file,FILE): a missing input fails the check
need_file = @test -f $(1) || { echo "$(1): missing, so the check can't run"; exit 1; }

.PHONY: check check-utilization check-slvt check-floorplan check-layout check-eco

# Standard-cell utilization of the placed design, at most the settings' target
UTILIZATION_DEF ?= $(BUILD)/place/$(TOP).def
UTILIZATION_PENDING ?= $(CURDIR)/signoff/pending
check-utilization:
	$(call need_file,$(UTILIZATION_DEF))
	@mkdir -p $(CHECK_LOGS)
	LAYOUT_LEFS="$(LEF_FILES)" LAYOUT_DEF=$(abspath $(UTILIZATION_DEF)) LAYOUT_DIR=$(CURDIR)/flow \
	  UTILIZATION_PENDING=$(UTILIZATION_PENDING) \
	  $(CHECK_TOOL) scripts/utilization.tcl > $(CHECK_LOGS)/utilization.log 2>&1; status=$$?; \
	  grep '^utilization:' $(CHECK_LOGS)/utilization.log || tail -5 $(CHECK_LOGS)/utilization.log; \
	  test $$status -eq 0 && grep -q '^utilization: \(pass\|open\)' $(CHECK_LOGS)/utilization.log

# SLVT share of the standard cells, at most 35%
check-slvt:
	$(call need_file,$(CHECK_DEF))
	tclsh scripts/check_slvt.tcl $(CHECK_DEF)

# Floorplan and scan targets
check-floorplan:
	$(call need_file,$(CHECK_DEF))
	@mkdir -p $(CHECK_LOGS)
	LAYOUT_LEFS="$(LEF_FILES)" LAYOUT_DEF=$(abspath $(CHECK_DEF)) LAYOUT_DIR=$(CURDIR)/flow \
	  LAYOUT_LIMITS=$(CURDIR)/signoff/$(TOP).limits.toml \
	  $(CHECK_TOOL) scripts/check_floorplan.tcl > $(CHECK_LOGS)/floorplan.log 2>&1; status=$$?; \
	  grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components of' $(CHECK_LOGS)/floorplan.log; \
	  test $$status -eq 0 && grep -q '^floorplan check: 0 failed' $(CHECK_LOGS)/floorplan.log

# Gate on the routed layout: the constraints of every mode in a session each, and the macros, supply pins,
# wiring, router violations and routed timing in one more. The router's violation report and the timing report of
# each mode are prerequisites while they are missing: make then builds them, and once they exist it neither
# rebuilds nor follows them for their dates, so that a damaged or copied layout is read with the reports of the
# layout it came from and its stages are not rerun over it. `make check` and `make route` bring them up to date.
LAYOUT_CHECK_ENV = LAYOUT_LEFS="$(LEF_FILES)" LAYOUT_LIBS="$(abspath $(CHECK_LIBS))" LAYOUT_DEF=$(abspath $(CHECK_ROUTED).def)
CHECK_LAYOUT_REPORTS = $(CHECK_REPORTS)/drc.rpt $(foreach mode,$(MODES),$(CHECK_REPORTS)/timing_$(mode).rpt)
check-layout: $(filter $(CHECK_LOGS)/%,$(CHECK_LIBS)) $(filter-out $(wildcard $(CHECK_LAYOUT_REPORTS)),$(CHECK_LAYOUT_REPORTS))
	$(call need_file,$(CHECK_ROUTED).def)
	@mkdir -p $(CHECK_LOGS)
	@status=0; \
	for mode in $(MODES); do \
	  $(LAYOUT_CHECK_ENV) LAYOUT_MODE=$$mode LAYOUT_MODE_SDC=$(abspath constraints/$(TOP)_$$mode.sdc) \
	    $(CHECK_TOOL) scripts/check_layout.tcl > $(CHECK_LOGS)/layout_$$mode.log 2>&1 & \
	done; \
	$(LAYOUT_CHECK_ENV) LAYOUT_REPORTS=$(abspath $(CHECK_REPORTS)) LAYOUT_MODES="$(MODES)" \
	  LAYOUT_PENDING=$(CURDIR)/signoff/pending \
	  $(CHECK_TOOL) scripts/check_layout.tcl > $(CHECK_LOGS)/layout_wiring.log 2>&1 || status=1; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	failed=0; \
	for part in $(MODES) wiring; do \
	  log=$(CHECK_LOGS)/layout_$$part.log; \
	  grep '^\(ok\|FAIL\|open\) ' $$log; \
	  grep -q '^layout check, .*: 0 failed' $$log || { status=1; grep -q '^layout check' $$log || tail -3 $$log; }; \
	  failed=$$((failed + $$(grep -c '^FAIL ' $$log))); \
	done; \
	echo "layout check: $$([ $$status -eq 0 ] && echo pass || echo FAIL), $$failed failed"; \
	exit $$status

# Changed instances of the ECO against the frozen routed layout
ECO_REFERENCE ?= $(CHECK_ROUTED).def
ECO_DEF ?= $(BUILD)/eco/$(TOP).def
check-eco:
	python3 scripts/eco_changes.py $(addprefix --lef ,$(LEF_FILES)) $(ECO_REFERENCE) $(ECO_DEF)

# Every own check on the routed design, one line each, with the logs in the checks folder. The scan shift runs on
# the netlist without filler and tap cells, through the chains as the last stage ordered them.
CHECKS := check-utilization check-slvt check-floorplan scan-sim xcheck clock-report check-layout
CHECK_VERDICT := ^(utilization:|check_slvt:|floorplan check:|SCAN (PASS|FAIL)|XCHECK (PASS|FAIL)|layout check:)
check: route $(CHECK_ROUTED).def
	@mkdir -p $(CHECK_LOGS)
	@status=0; \
	for target in $(CHECKS); do \
	  log=$(CHECK_LOGS)/$$target.out; \
	  if $(MAKE) --no-print-directory $$target CHECK_STAGE=route SCAN_NETLIST=$(CHECK_ROUTED)_logic.v \
	      SCAN_CHAIN_LIST=$(CHECK_CHAINS) > $$log 2>&1; \
	  then verdict=pass; else verdict=FAIL; status=1; fi; \
	  if [ $$target = clock-report ]; then \
	    line="$$(grep -c ': pass$$' $$log) of $$(grep -c ' skew .* limit ' $$log) clock skews (clock and corner) within their limits"; \
	  else \
	    line=$$(grep -E '$(CHECK_VERDICT)' $$log | tail -1); \
	  fi; \
	  printf '%-18s %-5s %s\n' $$target $$verdict "$${line:-$$(tail -1 $$log)}"; \
	done; \
	exit $$status

# Hold slack per endpoint of the routed layout on the placement and global-route estimates and on the extracted
# wires, at SS and FF, and the cells that the layout stages add, by kind, with the hold buffers by endpoint class
HOLD_STUDY = $(BUILD)/hold
.PHONY: hold-correlation cell-breakdown
hold-correlation: $(CHECK_ROUTED).spef scripts/hold_correlation.tcl
	@mkdir -p $(HOLD_STUDY)
	for corner in SS FF; do \
	  HOLD_CORNER=$$corner HOLD_TABLE=$(abspath $(HOLD_STUDY))/hold_$$corner.csv \
	    $(PNR) scripts/hold_correlation.tcl > $(HOLD_STUDY)/hold_$$corner.log 2>&1 || exit 1; \
	done

cell-breakdown: scripts/cell_breakdown.py
	$(call need_file,$(HOLD_STUDY)/hold_FF.csv)
	python3 scripts/cell_breakdown.py $(addprefix --lef ,$(LEF_FILES)) --synthesized $(SYNTH_NETLIST) \
	  $(foreach stage,place cts route,--stage $(stage)=$(BUILD)/$(stage)/$(TOP).def) \
	  $(foreach corner,SS FF,--slacks $(corner)=$(HOLD_STUDY)/hold_$(corner).csv) | tee $(HOLD_STUDY)/breakdown.txt

# Standard-cell area by module and cell kind, synthesized and placed, and the cells that placement repair adds by
# path class. The synthesized side is the grid stage's DEF: the floorplan's netlist after the scan swap with the taps.
AREA_STUDY = $(BUILD)/area
AREA_SYNTHESIZED ?= $(BUILD)/pdn/$(TOP).def
AREA_PLACED ?= $(BUILD)/place/$(TOP).def
AREA_BREAKDOWN = python3 scripts/area_breakdown.py $(addprefix --lef ,$(LEF_FILES))
.PHONY: area-breakdown area-breakdown-selftest
area-breakdown: scripts/area_breakdown.py
	@mkdir -p $(AREA_STUDY)
	@$(AREA_BREAKDOWN) --synthesized $(AREA_SYNTHESIZED) --placed $(AREA_PLACED) > $(AREA_STUDY)/breakdown.part; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then mv $(AREA_STUDY)/breakdown.part $(AREA_STUDY)/breakdown.txt; \
	    tail -1 $(AREA_STUDY)/breakdown.txt; echo "report: $(AREA_STUDY)/breakdown.txt"; \
	  else tail -3 $(AREA_STUDY)/breakdown.part; rm -f $(AREA_STUDY)/breakdown.part; fi; \
	  exit $$status

# Damaged inputs that the breakdown must refuse: a missing DEF, a master in no LEF, a component listed twice under a
# count that hides it (the modules then sum to less than the component lines), and the same under the old count
AREA_SELFTEST = $(AREA_STUDY)/selftest
area-breakdown-selftest: scripts/area_breakdown.py
	$(call need_file,$(AREA_PLACED))
	$(call need_file,$(AREA_SYNTHESIZED))
	@rm -rf $(AREA_SELFTEST) && mkdir -p $(AREA_SELFTEST)
	@awk '!done && $$1 == "-" && $$3 == "INVx1_ASAP7_75t_L" { sub(/INVx1_ASAP7_75t_L/, "INVx1_ASAP7_75t_XL"); done = 1 } 1' \
	  $(AREA_PLACED) > $(AREA_SELFTEST)/unknown_master.def
	@awk '!done && $$1 == "-" && $$3 ~ /^SDFHx1_/ { print; done = 1 } 1' $(AREA_PLACED) > $(AREA_SELFTEST)/wrong_count.def
	@awk '/^COMPONENTS / { $$2 = $$2 + 1 } 1' $(AREA_SELFTEST)/wrong_count.def > $(AREA_SELFTEST)/listed_twice.def
	@status=0; refused=0; \
	for case in "missing:cannot read the inputs" "unknown_master:masters are in no LEF" \
	    "listed_twice:the modules sum to" "wrong_count:COMPONENTS declares"; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(AREA_SELFTEST)/$$name.log; \
	  $(AREA_BREAKDOWN) --synthesized $(AREA_SYNTHESIZED) --placed $(AREA_SELFTEST)/$$name.def > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "FAIL.*$$expected" $$log; then \
	    refused=$$((refused + 1)); echo "ok    $$name refused: $$(grep FAIL $$log)"; \
	  else \
	    status=1; echo "FAIL  $$name: exit $$result, no \"$$expected\": $$(tail -1 $$log)"; \
	  fi; \
	done; \
	echo "area breakdown selftest: $$([ $$status -eq 0 ] && echo pass || echo FAIL), $$refused of 4 damaged inputs refused"; \
	exit $$status

# Standard-cell power of a sign-off run by cell class, module, threshold voltage, clock rate, clock gate and
# register. POWER_RUN is the run's folder; its database's DEF goes with it, the ECO DEF for a run of the ECO.
POWER_STUDY = $(BUILD)/power
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_DEF ?= $(if $(filter %_eco,$(POWER_RUN)),$(ECO_DONE).def,$(BUILD)/route/$(TOP).def)
POWER_REPORT ?= $(POWER_STUDY)/breakdown.txt
POWER_BREAKDOWN = python3 scripts/power_breakdown.py $(addprefix --lef ,$(LEF_FILES))
.PHONY: power-breakdown power-breakdown-selftest
power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(dir $(POWER_REPORT))
	@$(POWER_BREAKDOWN) --run $(POWER_RUN) --def $(POWER_DEF) > $(POWER_REPORT).part; status=$$?; \
	  if [ $$status -eq 0 ]; then mv $(POWER_REPORT).part $(POWER_REPORT); \
	    tail -1 $(POWER_REPORT); echo "report: $(POWER_REPORT)"; \
	  else tail -3 $(POWER_REPORT).part; rm -f $(POWER_REPORT).part; fi; \
	  exit $$status

# Damaged copies of the run that the breakdown must refuse, each in a run folder of its own: a truncated line of
# instances.tsv, one flop's power raised so that the sum misses report.json by 1%, a report without
# macro_power_mw, a line of a kind that activity.tcl does not hold, a flop without clock activity, a hold buffer
# renamed so that no class takes it, and no activity.tcl. Files that a case leaves alone are linked, not copied.
POWER_SELFTEST = $(POWER_STUDY)/selftest
POWER_CASES = truncated_line:instances.tsv~line sum_mismatch:instances.tsv~sums missing_figure:no~figure~macro_power_mw \
  unknown_activity:activity.tcl~line no_activity:has~no~activity~on~CLK unknown_class:no~cell~class~takes \
  missing_file:No~such~file
power-breakdown-selftest: scripts/power_breakdown.py
	$(call need_file,$(POWER_RUN)/report.json)
	$(call need_file,$(POWER_DEF))
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@for case in $(POWER_CASES); do \
	  name=$${case%%:*}; run=$(POWER_SELFTEST)/$$name; mkdir -p $$run/power $$run/activity; \
	  ln -s $(abspath $(POWER_RUN))/report.json $$run/report.json; \
	  ln -s $(abspath $(POWER_RUN))/power/instances.tsv $$run/power/instances.tsv; \
	  ln -s $(abspath $(POWER_RUN))/activity/activity.tcl $$run/activity/activity.tcl; \
	  ln -s $(abspath $(POWER_DEF)) $$run/layout.def; \
	done
	@cd $(POWER_SELFTEST) && rm truncated_line/power/instances.tsv sum_mismatch/power/instances.tsv \
	  missing_figure/report.json unknown_activity/activity/activity.tcl no_activity/activity/activity.tcl \
	  unknown_class/power/instances.tsv unknown_class/layout.def missing_file/activity/activity.tcl
	@awk 'NR == 1000 { $$0 = substr($$0, 1, index($$0, "\t") + 12) } 1' $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_SELFTEST)/truncated_line/power/instances.tsv
	@awk -F'\t' -v OFS='\t' -v CONVFMT=%.17g -v extra=$$(python3 -c 'import json; f = json.load(open("$(POWER_RUN)/report.json"))["figures"]; \
	    print((f["power_mw"] - f["macro_power_mw"]) * 1e-5)') \
	  '!done && $$2 ~ /^SDFH/ { $$3 += extra; $$6 += extra; done = 1 } 1' $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_SELFTEST)/sum_mismatch/power/instances.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["macro_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(POWER_RUN)/report.json \
	  $(POWER_SELFTEST)/missing_figure/report.json
	@awk 'NR == 2 { print "set ::so::glitch(clk) 0" } 1' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_SELFTEST)/unknown_activity/activity/activity.tcl
	@awk '!done && /\$$_S?DFF/ && /\.CLK\)"/ { done = 1; next } 1' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_SELFTEST)/no_activity/activity/activity.tcl
	@name=$$(awk -F'\t' '$$1 ~ /^hold[0-9]+$$/ { print $$1; exit }' $(POWER_RUN)/power/instances.tsv); \
	  sed "s/\<$$name\>/spare$${name#hold}/" $(POWER_RUN)/power/instances.tsv \
	    > $(POWER_SELFTEST)/unknown_class/power/instances.tsv; \
	  sed "s/\<$$name\>/spare$${name#hold}/g" $(POWER_DEF) > $(POWER_SELFTEST)/unknown_class/layout.def
	@status=0; refused=0; \
	for case in $(POWER_CASES); do \
	  name=$${case%%:*}; expected=$$(echo $${case#*:} | tr '~' ' '); log=$(POWER_SELFTEST)/$$name.log; \
	  $(POWER_BREAKDOWN) --run $(POWER_SELFTEST)/$$name --def $(POWER_SELFTEST)/$$name/layout.def > $$log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "FAIL.*$$expected" $$log; then \
	    refused=$$((refused + 1)); echo "ok    $$name refused: $$(grep FAIL $$log)"; \
	  else \
	    status=1; echo "FAIL  $$name: exit $$result, no \"$$expected\": $$(tail -1 $$log)"; \
	  fi; \
	done; \
	echo "power breakdown selftest: $$([ $$status -eq 0 ] && echo pass || echo FAIL), $$refused of $(words $(POWER_CASES)) damaged inputs refused"; \
	exit $$status

# Standard-cell power (power_mw less macro_power_mw) of each database on the workload, at most 90% of release
# 1.1's: the frozen baseline is signoff-11's, the ECO baseline signoff-12's, and the targets are rounded down
POWER_FROZEN_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_ECO_RUN ?= $(BUILD)/signoff/$(TOP)_eco
POWER_FROZEN_BASELINE := 27.604 signoff-11
POWER_ECO_BASELINE := 27.959 signoff-12
POWER_FROZEN_TARGET := 24.84
POWER_ECO_TARGET := 25.16
POWER_PENDING ?= $(CURDIR)/signoff/pending
CHECK_POWER = python3 scripts/check_power.py
power_databases = --database frozen $(1) $(POWER_FROZEN_TARGET) $(POWER_FROZEN_BASELINE) \
  --database ECO $(2) $(POWER_ECO_TARGET) $(POWER_ECO_BASELINE)
.PHONY: check-power check-power-selftest
check-power:
	@$(CHECK_POWER) --pending $(POWER_PENDING) $(call power_databases,$(POWER_FROZEN_RUN),$(POWER_ECO_RUN))

# Copies of both runs' reports that read exactly the baselines (release 1.1's reports already do), under pending
# lists without a standard-cell-power row, with a row above both figures, with one between them, and with a row
# that gives no figure; then the frozen report without macro_power_mw and the ECO report missing
POWER_CHECK_SELFTEST = $(POWER_STUDY)/check_selftest
check-power-selftest: scripts/check_power.py
	$(call need_file,$(POWER_FROZEN_RUN)/report.json)
	$(call need_file,$(POWER_ECO_RUN)/report.json)
	@rm -rf $(POWER_CHECK_SELFTEST) && mkdir -p $(POWER_CHECK_SELFTEST)/frozen $(POWER_CHECK_SELFTEST)/eco \
	  $(POWER_CHECK_SELFTEST)/no_figure $(POWER_CHECK_SELFTEST)/no_report
	@for part in "$(POWER_FROZEN_RUN) frozen $(firstword $(POWER_FROZEN_BASELINE))" \
	    "$(POWER_ECO_RUN) eco $(firstword $(POWER_ECO_BASELINE))"; do \
	  set -- $$part; \
	  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	    figures["power_mw"] = figures["macro_power_mw"] + float(sys.argv[3]); \
	    json.dump(report, open(sys.argv[2], "w"), indent=1)' $$1/report.json $(POWER_CHECK_SELFTEST)/$$2/report.json $$3; \
	done
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["macro_power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(POWER_CHECK_SELFTEST)/frozen/report.json \
	  $(POWER_CHECK_SELFTEST)/no_figure/report.json
	@grep -v '^standard-cell-power' $(POWER_PENDING) > $(POWER_CHECK_SELFTEST)/no_row.pending || true
	@cp $(POWER_CHECK_SELFTEST)/no_row.pending $(POWER_CHECK_SELFTEST)/above.pending
	@echo "standard-cell-power  Frozen 27.700 mW and ECO 28.000 mW." >> $(POWER_CHECK_SELFTEST)/above.pending
	@cp $(POWER_CHECK_SELFTEST)/no_row.pending $(POWER_CHECK_SELFTEST)/between.pending
	@echo "standard-cell-power  Both databases at most 27.700 mW." >> $(POWER_CHECK_SELFTEST)/between.pending
	@cp $(POWER_CHECK_SELFTEST)/no_row.pending $(POWER_CHECK_SELFTEST)/bare.pending
	@echo "standard-cell-power  Over the target on both databases." >> $(POWER_CHECK_SELFTEST)/bare.pending
	@status=0; passed=0; \
	for case in "no_row frozen eco FAIL.FAIL" "above frozen eco open.open" "between frozen eco open.FAIL" \
	    "bare frozen eco FAIL.FAIL" "no_row no_figure no_report FAIL.FAIL"; do \
	  set -- $$case; log=$(POWER_CHECK_SELFTEST)/$$1_$$2_$$3.log; \
	  $(CHECK_POWER) --pending $(POWER_CHECK_SELFTEST)/$$1.pending \
	    $(call power_databases,$(POWER_CHECK_SELFTEST)/$$2,$(POWER_CHECK_SELFTEST)/$$3) > $$log 2>&1; result=$$?; \
	  verdicts=$$(sed -n 's/^power: \([a-zA-Z]*\),.*/\1/p' $$log | paste -sd.); \
	  expected=$$([ "$$4" = open.open ] && echo 0 || echo 1); \
	  if [ "$$verdicts" = "$$4" ] && [ $$result -eq $$expected ]; then \
	    passed=$$((passed + 1)); echo "ok    $$1, $$2 and $$3:"; sed 's/^/        /' $$log; \
	  else \
	    status=1; echo "FAIL  $$1, $$2 and $$3: exit $$result, verdicts $$verdicts, expected $$4"; cat $$log; \
	  fi; \
	done; \
	echo "power check selftest: $$([ $$status -eq 0 ] && echo pass || echo FAIL), $$passed of 5 cases as expected"; \
	exit $$status
