# Aksu-LUF build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= lu_bank
THREADS ?= 4
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# Stage targets of the level named by LEVEL. Each level gives the same
# targets with its name appended (synth-lu_bank, place-aksu_luf and so on).
LEVEL_TARGETS := synth floorplan scan global-place place abstract check-floorplan equiv early clean
.PHONY: $(LEVEL_TARGETS) $(addsuffix -lu_bank,$(LEVEL_TARGETS)) ci ci-lu_bank check-floorplan-selftest FORCE
$(LEVEL_TARGETS): %: %-$(LEVEL)

# Rewrite a fingerprint only when the content of its inputs changes, so
# that a stage reruns only when something that it reads has changed
define fingerprint
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

# lu_bank partition

LU_BANK := $(BUILD)/lu_bank
LU_BANK_RTL := rtl/aksu_pkg.sv rtl/aksu_clock_gate.sv $(sort $(wildcard rtl/lu_*.sv))
LU_BANK_SDC := constraints/lu_bank.func.sdc
LU_BANK_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LU_BANK_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LU_BANK_FLOW := flow/common_setup.tcl flow/common_checks.tcl flow/common_scan.tcl flow/common_spares.tcl flow/common_reports.tcl \
  $(wildcard tools/hooks/*.tcl) $(LU_BANK_SDC)
# The top's constraints derate the arcs of the partition's view as those of
# any cell, and the abstract writes the view's late arcs for it
VIEW_EARLY_DERATE := 0.95
VIEW_LATE_DERATE := 1.05
LU_BANK_VIEW_FLOW := flow/lu_bank_abstract.tcl flow/view_tables.tcl flow/boundary_timing.tcl
LU_BANK_ENV := LEVEL=lu_bank BUILD_DIR=$(LU_BANK) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  SDC_FILE=$(LU_BANK_SDC) MACRO_LEFS='$(LU_BANK_MACRO_LEFS)' MACRO_LIBS='$(LU_BANK_MACRO_LIBS)'

synth-lu_bank: $(LU_BANK)/synth.v
floorplan-lu_bank: $(LU_BANK)/1_floorplan.def
scan-lu_bank: $(LU_BANK)/2_scan.def
global-place-lu_bank: $(LU_BANK)/3_global_place.def
place-lu_bank: $(LU_BANK)/4_detail_place.def

# Synthesis
$(LU_BANK)/synth.sum: $(LU_BANK_RTL) tools/synth.tcl $(LU_BANK_SDC) FORCE
	$(fingerprint)

$(LU_BANK)/synth.v: $(LU_BANK)/synth.sum
	@echo "make: synthesis of lu_bank"
	@mkdir -p $(LU_BANK)/logs
	@printf '%s\n' $(LU_BANK_RTL) > $(LU_BANK)/rtl.f
	$(call synthesize,lu_bank,$(LU_BANK)/rtl.f,$(LU_BANK_SDC),$(LU_BANK),$(LU_BANK_MACRO_LIBS)) 2>&1 | tee $(LU_BANK)/logs/synth.log

# Floorplan, pins, taps and power grid
$(LU_BANK)/1_floorplan.sum: $(LU_BANK)/synth.v flow/lu_bank_floorplan.tcl $(LU_BANK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/1_floorplan.def: $(LU_BANK)/1_floorplan.sum
	@echo "make: floorplan of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_ENV) $(call layout,flow/lu_bank_floorplan.tcl) 2>&1 | tee $(LU_BANK)/logs/1_floorplan.log

# Scan flop swap
$(LU_BANK)/2_scan.sum: $(LU_BANK)/1_floorplan.def flow/lu_bank_scan.tcl $(LU_BANK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/2_scan.def: $(LU_BANK)/2_scan.sum
	@echo "make: scan swap of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_ENV) $(call layout,flow/lu_bank_scan.tcl) 2>&1 | tee $(LU_BANK)/logs/2_scan.log

# Global placement and scan stitching
$(LU_BANK)/3_global_place.sum: $(LU_BANK)/2_scan.def flow/lu_bank_global_place.tcl $(LU_BANK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/3_global_place.def: $(LU_BANK)/3_global_place.sum
	@echo "make: global placement of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_ENV) $(call layout,flow/lu_bank_global_place.tcl) 2>&1 | tee $(LU_BANK)/logs/3_global_place.log

# Repair, detailed placement and placed timing
$(LU_BANK)/4_detail_place.sum: $(LU_BANK)/3_global_place.def flow/lu_bank_detail_place.tcl $(LU_BANK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/4_detail_place.def: $(LU_BANK)/4_detail_place.sum
	@echo "make: detailed placement of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_ENV) $(call layout,flow/lu_bank_detail_place.tcl) 2>&1 | tee $(LU_BANK)/logs/4_detail_place.log

# Abstract of the placed partition for the top level
abstract-lu_bank: $(LU_BANK)/abstract/lu_bank.lef

$(LU_BANK)/abstract.sum: $(LU_BANK)/4_detail_place.def $(LU_BANK_VIEW_FLOW) $(LU_BANK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/abstract/lu_bank.lef $(LU_BANK)/abstract/lu_bank_SS.lib &: $(LU_BANK)/abstract.sum
	@echo "make: abstract of lu_bank"
	@rm -f $(LU_BANK)/abstract/lu_bank.lef $(LU_BANK)/abstract/lu_bank_SS.lib
	$(LU_BANK_ENV) VIEW_LATE_DERATE=$(VIEW_LATE_DERATE) $(call layout,flow/lu_bank_abstract.tcl) 2>&1 | tee $(LU_BANK)/logs/abstract.log

# Floorplan and scan targets of a placed stage (CHECK_STAGE)
CHECK_STAGE ?= 3_global_place
check-floorplan-lu_bank: $(LU_BANK)/$(CHECK_STAGE).def
	python3 scripts/check_floorplan.py $< --flow-script flow/lu_bank_floorplan.tcl

# The flow through global placement, failing on any check of the stages
# and on any report that is missing or cannot be read
ci-lu_bank: $(LU_BANK)/3_global_place.def
	@for report in 1_floorplan_constraints 1_floorplan_macros 1_floorplan_supplies 2_scan_supplies 3_global_place_constraints 3_global_place_macros 3_global_place_supplies; do \
	  file=$(LU_BANK)/reports/$$report.rpt; \
	  if tail -n 1 $$file 2>/dev/null | grep -q ': PASS$$'; then \
	    echo "ci: $$report passed"; \
	  else \
	    echo "ci: $$report failed or unreadable ($$file)"; \
	    exit 1; \
	  fi; \
	done
	python3 scripts/check_floorplan.py $< --flow-script flow/lu_bank_floorplan.tcl

# Equivalence of the placed netlist with the RTL, with scan held off
equiv-lu_bank: $(LU_BANK)/3_global_place.def
	$(call prove,lu_bank,$(LU_BANK)/rtl.f,$(LU_BANK)/3_global_place.v,$(LU_BANK)/hints,$(LU_BANK)/equiv,clk,scan_en test_mode,scan_out,$(LU_BANK_MACRO_LIBS))

# Constraints and taps of the placed partition by the sign-off command
LU_BANK_SIGNOFF ?= signoff/lu_bank.toml
early-lu_bank: $(LU_BANK)/3_global_place.def
	signoff run $(LU_BANK_SIGNOFF) --early $< --out $(LU_BANK)/signoff_early -j $(THREADS)

clean-lu_bank:
	rm -rf $(LU_BANK)

# The floorplan check must fail on a floorplan that breaks every target
check-floorplan-selftest:
	@echo "check-floorplan-selftest: running the check on a bad floorplan"
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/check_floorplan/bad.def \
	    --flow-script tests/cases/check_floorplan/bad_layers.tcl > $(BUILD)/check_floorplan_selftest.log; then \
	  cat $(BUILD)/check_floorplan_selftest.log; \
	  echo "check-floorplan-selftest: FAIL, the bad floorplan passed"; \
	  exit 1; \
	fi
	@cat $(BUILD)/check_floorplan_selftest.log
	@while read -r item; do \
	  if grep -q "^$$item  *MISS" $(BUILD)/check_floorplan_selftest.log; then \
	    echo "check-floorplan-selftest: caught $$item"; \
	  else \
	    echo "check-floorplan-selftest: FAIL, $$item not caught"; \
	    exit 1; \
	  fi; \
	done < tests/cases/check_floorplan/expected_misses.txt
	@echo "check-floorplan-selftest: PASS"

# The top's check must fail on a top-level floorplan that breaks its targets
check-floorplan-selftest-aksu_luf:
	@echo "check-floorplan-selftest-aksu_luf: running the check on a bad top-level floorplan"
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/check_floorplan/bad_top.def \
	    --lef tests/cases/check_floorplan/bad_top_bank.lef \
	    --flow-script tests/cases/check_floorplan/bad_top_layers.tcl > $(BUILD)/check_floorplan_selftest_aksu_luf.log; then \
	  cat $(BUILD)/check_floorplan_selftest_aksu_luf.log; \
	  echo "check-floorplan-selftest-aksu_luf: FAIL, the bad floorplan passed"; \
	  exit 1; \
	fi
	@cat $(BUILD)/check_floorplan_selftest_aksu_luf.log
	@grep -v '^#' tests/cases/check_floorplan/expected_top_misses.txt | while read -r item; do \
	  if grep -q "^$$item  *MISS" $(BUILD)/check_floorplan_selftest_aksu_luf.log; then \
	    echo "check-floorplan-selftest-aksu_luf: caught $$item"; \
	  else \
	    echo "check-floorplan-selftest-aksu_luf: FAIL, $$item not caught"; \
	    exit 1; \
	  fi; \
	done
	@echo "check-floorplan-selftest-aksu_luf: PASS"

# Partition back end, after placement
-include flow/lu_bank.mk

# Top level
-include flow/aksu_luf.mk
-include flow/views.mk
-include flow/handoff.mk
include flow/spares.mk

# Release 1.2, metal-only change of the top
include flow/eco_layout.mk

# Verification

VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: model-test cases-check unit-fma unit-recip unit-bank unit probe check-resets check-resets-selftest \
  bench-lu_bank bench-aksu_luf

model-test:
	python3 model/test_model.py

# The committed cases must be what the generator writes
cases-check:
	@rm -rf $(BUILD)/cases_check
	CASES_DIR=$(BUILD)/cases_check python3 model/gen_cases.py > $(BUILD)/cases_check.log
	@for file in tests/cases/*.hex tests/cases/*.count; do \
	  cmp -s $$file $(BUILD)/cases_check/$$(basename $$file) || { echo "cases-check: $$file differs from the generator"; exit 1; }; \
	done
	@echo "cases-check: PASS"

# Run a unit bench and require its pass line
# $(call unit_bench,NAME,TOP,FILES)
define unit_bench
	@mkdir -p $(BUILD)/unit/$(1)
	verilator $(VERILATOR_FLAGS) -j $(THREADS) --top-module $(2) -Mdir $(BUILD)/unit/$(1) $(3) > $(BUILD)/unit/$(1)/build.log 2>&1
	$(BUILD)/unit/$(1)/V$(2) | tee $(BUILD)/unit/$(1)/run.log
	@tail -n 5 $(BUILD)/unit/$(1)/run.log | grep -q "UNIT PASS"
endef

unit-fma:
	$(call unit_bench,fma,lu_fma_tb,rtl/aksu_pkg.sv rtl/lu_fma.sv tests/unit/lu_fma_tb.sv)

unit-recip:
	$(call unit_bench,recip,luf_recip_tb,rtl/aksu_pkg.sv rtl/luf_recip_digit.sv rtl/luf_recip.sv tests/unit/luf_recip_tb.sv)

unit-bank:
	python3 tests/unit/lu_bank_run.py --threads $(THREADS)

# Bring-up bench with the bound checkers, from zero, all-ones and random starts
SMOKE_RUNS := +ul_drop=254 +ul_drop=255 +ul_drop=0 +ul_drop=1 +ul_drop=128 \
  "+ld_gaps=30 +ul_gaps=30" "+ld_gaps=60 +ul_gaps=60 +case=piv_banks" "+ul_gaps=50 +case=special"
.PHONY: smoke
smoke:
	@mkdir -p $(BUILD)/unit/smoke
	verilator $(VERILATOR_FLAGS) -j $(THREADS) --top-module aksu_luf_smoke_tb -Mdir $(BUILD)/unit/smoke \
	  -v $(KIT_CELLS) $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv -f tests/checks/checks.f \
	  tests/unit/aksu_luf_smoke_tb.sv > $(BUILD)/unit/smoke/build.log 2>&1
	@for run in "" $(SMOKE_RUNS); do \
	  for start in "" "+verilator+rand+reset+1" "+verilator+rand+reset+2 +verilator+seed+7"; do \
	    echo "smoke: $$run $$start"; \
	    $(BUILD)/unit/smoke/Vaksu_luf_smoke_tb $$run $$start > $(BUILD)/unit/smoke/run.log 2>&1 || { tail -20 $(BUILD)/unit/smoke/run.log; exit 1; }; \
	    grep -q "aksu_luf_smoke_tb: PASS" $(BUILD)/unit/smoke/run.log || { tail -20 $(BUILD)/unit/smoke/run.log; exit 1; }; \
	  done; \
	done
	@echo "smoke: PASS"

unit: unit-fma unit-recip unit-bank

probe:
	python3 tests/probe/run_probe.py

# No asynchronous flip-flop at either level, and each reset pin reaches only
# its synchronizer
check-resets: $(LU_BANK)/synth.v $(AKSU_LUF)/synth.v
	python3 scripts/check_resets.py $(AKSU_LUF)/synth.v --top aksu_luf --reset rst_n --reset axil_rst_n
	python3 scripts/check_resets.py $(LU_BANK)/synth.v --top lu_bank

check-resets-selftest:
	@mkdir -p $(BUILD)
	python3 scripts/check_resets.py tests/cases/check_resets/good.v --top good_top --reset rst_n --reset axil_rst_n
	@if python3 scripts/check_resets.py tests/cases/check_resets/bad.v --top bad_top \
	    --reset rst_n --reset axil_rst_n --reset spare_rst_n > $(BUILD)/check_resets_bad.log; then \
	  echo "check-resets-selftest: FAIL, the bad netlist passed"; exit 1; fi
	@test "$$(grep -c -x -F -f tests/cases/check_resets/expected_misses.txt $(BUILD)/check_resets_bad.log)" -eq \
	  "$$(grep -c . tests/cases/check_resets/expected_misses.txt)" || { echo "check-resets-selftest: FAIL, a miss was not reported"; exit 1; }
	@echo "check-resets-selftest: PASS"

# Scan shift through every chain, on the stitched netlists of both levels
SCAN_TOP_NETLIST ?= $(BUILD)/aksu_luf/4_detail_place.v
SCAN_BANK_NETLIST ?= $(BUILD)/lu_bank/4_detail_place.v
.PHONY: scan-sim xprop-sim
scan-sim:
	python3 tests/scan/run_scan.py $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) --out $(BUILD)/scan --jobs $(THREADS)

# No control output unknown after either reset, in four states from power-up
xprop-sim:
	@mkdir -p $(BUILD)/xprop
	$(call simulate,tests/xprop/reset_xprop_tb.f,reset_xprop_tb,1) 2>&1 | tee $(BUILD)/xprop/reset_xprop.log
	grep -q '^XPROP PASS' $(BUILD)/xprop/reset_xprop.log

# Static drop of both levels on each rail, from their sign-off runs, within
# the 3% that the rail may lose in all
.PHONY: ir-budget ir-budget-selftest
ir-budget:
	python3 scripts/check_ir_budget.py $(BUILD)/signoff/lu_bank/report.json $(BUILD)/signoff/aksu_luf/report.json

ir-budget-selftest:
	python3 scripts/check_ir_budget.py tests/cases/ir_budget/bank.json tests/cases/ir_budget/top_good.json
	@for bad in top_over top_no_vss; do \
	  if python3 scripts/check_ir_budget.py tests/cases/ir_budget/bank.json tests/cases/ir_budget/$$bad.json; then \
	    echo "ir-budget-selftest: FAIL, $$bad passed"; exit 1; \
	  fi; \
	  echo "ir-budget-selftest: caught $$bad"; \
	done
	@echo "ir-budget-selftest: PASS"

# Power of both levels' sign-off runs, split into the SRAMs (their models'
# own power and the estimate that the limits add) and the logic
.PHONY: power-split
power-split:
	python3 scripts/power_split.py $(BUILD)/signoff/lu_bank signoff/lu_bank.limits.toml
	python3 scripts/power_split.py $(BUILD)/signoff/aksu_luf signoff/aksu_luf.limits.toml

# RTL, testbench, coverage and mutants by the sign-off command, each level in its own folder
bench-lu_bank:
	signoff run signoff/lu_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench/lu_bank -j $(THREADS)

bench-aksu_luf:
	signoff run signoff/aksu_luf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench/aksu_luf -j $(THREADS)

# Whole sign-off: both levels from a clean checkout to GDS and the sign-off
# command, partition first, then the project's own scripts on the final
# netlists and parasitics
.PHONY: signoff
SIGNOFF_STEPS := signoff-lu_bank signoff-aksu_luf flat-timing-aksu_luf scan-sim-final xprop-sim probe check-resets \
  ir-budget check-views scan-slew hold-report spare-report power-split scan-slew-selftest hold-report-selftest spare-report-selftest
signoff:
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff_summary.txt; \
	passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "signoff: $$step FAILED"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/signoff_summary.txt; \
	test $$failed -eq 0

# Scan shift on the netlists of the sign-off runs
.PHONY: scan-sim-final
scan-sim-final:
	$(MAKE) scan-sim SCAN_TOP_NETLIST=$(BUILD)/signoff/aksu_luf/layout/final.v SCAN_BANK_NETLIST=$(BUILD)/signoff/lu_bank/layout/final.v

# Continuous integration. Level fragments and later checks add their
# targets to CI_TARGETS before this point.
CI_TARGETS += model-test cases-check unit smoke probe check-floorplan-selftest check-floorplan-selftest-aksu_luf check-resets-selftest ir-budget-selftest xprop-sim \
  ci-lu_bank equiv-lu_bank early-lu_bank ci-aksu_luf check-floorplan-aksu_luf early-aksu_luf check-resets bench-lu_bank bench-aksu_luf
# Each target counts as one check. A failed one does not stop the others,
# and the last line counts both.
ci:
	@mkdir -p $(BUILD); rm -f $(BUILD)/ci_summary.txt; \
	passed=0; failed=0; failures=""; \
	for target in $(CI_TARGETS); do \
	  echo "ci: running $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); echo "ci: $$target passed"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$target"; echo "ci: $$target FAILED"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci_summary.txt; \
	test $$failed -eq 0

# Release 1.2, a metal-only ECO of the top. Its fragment comes last, since
# it adds its steps to SIGNOFF_STEPS and CI_TARGETS.
AKSU_LUF_ECO := $(BUILD)/aksu_luf_eco
ECO_COPY := $(BUILD)/eco
include flow/eco.mk

# Release 1.3, the 1,000 MHz grade. Its fragments read what releases 1.1
# and 1.2 build and add rules of their own, which those releases never read.
include flow/lu_bank_1000.mk
include flow/aksu_luf_1000.mk
include flow/grade_1000_checks.mk
include flow/handoff_1000.mk

# The grade's steps of make signoff come after those of releases 1.1 and
# 1.2, and its checks in CI need the sources and the partition's placement
SIGNOFF_STEPS += released-unchanged signoff-lu_bank_1000 signoff-aksu_luf_1000 bumps-1000 $(GRADE_1000_SIGNOFF_STEPS) \
  handoff-1000 handoff-check-1000 handoff-grade-selftest
CI_TARGETS += design-lu_bank_1000 design-aksu_luf_1000 ci-lu_bank_1000 early-lu_bank_1000 $(GRADE_1000_CI_TARGETS)

# Release 1.4, revision B of the 900 MHz top. Its fragments read what
# releases 1.1 and 1.2 build and add rules of their own, which the earlier
# releases never read.
include flow/aksu_luf_b.mk
include flow/aksu_luf_b_checks.mk
include flow/handoff_b.mk
include flow/released.mk
include flow/hop_groups.mk

# Revision B's steps of make signoff come after those of the earlier
# releases, whose files and layouts they check first
SIGNOFF_STEPS += $(RELEASED_SIGNOFF_STEPS) signoff-aksu_luf_b route-overflow-b route-overflow-selftest strap-tracks-b \
  $(AKSU_LUF_B_SIGNOFF_STEPS) ir-peak-b hop-groups $(HANDOFF_B_SIGNOFF_STEPS)
CI_TARGETS += design-aksu_luf_b route-overflow-selftest $(AKSU_LUF_B_CI_TARGETS) $(RELEASED_CI_TARGETS)

# Outlines fixed at RTL freeze, checked from each level's floorplan
include flow/outlines.mk
SIGNOFF_STEPS += check-outlines check-outlines-1000 check-outlines-selftest
CI_TARGETS += check-outlines check-outlines-selftest

# Skew between the two clocks that the released tops tolerate
include flow/clock_pairs.mk
