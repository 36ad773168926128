# Checks of the 1,000 MHz grade

# The checks read the grade's databases and sign-off runs by absolute path,
# as release 1.2's do, so that the catch-all rule of flow/handoff.mk stops
# on a missing file and no layout stage is rebuilt from here. Every layout
# script that reads constraints runs with the grade's hooks, as its stages
# did.

GRADE_1000_BANK_SIGNOFF_OUT ?= $(BUILD)/signoff/lu_bank_1000
GRADE_1000_TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/aksu_luf_1000

# Netlist and parasitics of each sign-off run
# $(call signoff_run_files,RUNS)
signoff_run_files = $(abspath $(foreach run,$(1),$(run)/layout/final.v $(run)/parasitics/SS.spef $(run)/parasitics/FF.spef))

# Flat timing

FLAT_RUN_LABELS := func_SS func_FF shift_SS shift_FF
FLAT_RUN_REPORTS := annotation hops hop_setup_paths hop_hold_paths worst_paths classes \
  class_inputs class_outputs class_scan class_registers
FLAT_RUN_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FLAT_RUN_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Time a top over its partition in both modes at SS and FF, one session
# each, and fail on a session that fails or a report that is missing. The
# level's folder is the one above FLAT_DIR.
# $(call flat_run,TITLE,FLAT_DIR,HOOKS,VTS,FUNC_SDC SHIFT_SDC,TOP_RUN BANK_RUN)
define flat_run
	@mkdir -p $(2) $(dir $(2))logs
	@rm -f $(2)/*.rpt
	@failed=""; \
	for mode in func shift; do \
	  sdc=$(word 1,$(5)); \
	  if [ $$mode = shift ]; then sdc=$(word 2,$(5)); fi; \
	  for corner in SS FF; do \
	    label=$${mode}_$$corner; \
	    echo "make: $(1), $$mode mode at $$corner"; \
	    if LEVEL=aksu_luf BUILD_DIR=$(patsubst %/,%,$(dir $(2))) FLAT_DIR=$(2) FLOW_THREADS=$(THREADS) FLOW_VTS='$(4)' FLOW_HOOKS=$(3) \
	        MACRO_LEFS='$(FLAT_RUN_LEFS)' MACRO_LIBS='$(FLAT_RUN_LIBS)' FLAT_MODE=$$mode FLOW_CORNERS=$$corner SDC_FILE=$$sdc \
	        TOP_NETLIST=$(word 1,$(6))/layout/final.v TOP_SPEF=$(word 1,$(6))/parasitics/$$corner.spef \
	        BANK_NETLIST=$(word 2,$(6))/layout/final.v BANK_SPEF=$(word 2,$(6))/parasitics/$$corner.spef \
	        $(call layout,scripts/flat_timing.tcl) 2>&1 | tee $(dir $(2))logs/$(notdir $(2))_$$label.log; then \
	      for report in $(FLAT_RUN_REPORTS); do \
	        test -s $(2)/$${report}_$$label.rpt || failed="$$failed $${report}_$$label.rpt"; \
	      done; \
	    else \
	      failed="$$failed $$label"; \
	    fi; \
	  done; \
	done; \
	grep -h '^flat:' $(foreach label,$(FLAT_RUN_LABELS),$(2)/hops_$(label).rpt) || true; \
	if [ -n "$$failed" ]; then echo "flat: FAIL in$$failed"; exit 1; fi; \
	echo "flat: PASS"
endef

.PHONY: flat-timing-aksu_luf_1000 flat-signoff-aksu_luf flat-signoff-aksu_luf_1000

FLAT_SDCS_1000 := $(AKSU_LUF_1000_SDC) constraints/aksu_luf_1000.shift_flow.sdc
FLAT_RUNS_1000 := $(GRADE_1000_TOP_SIGNOFF_OUT) $(GRADE_1000_BANK_SIGNOFF_OUT)
flat_title_1000 := flat timing of aksu_luf over lu_bank, 1,000 MHz grade

flat-timing-aksu_luf_1000: scripts/flat_timing.tcl $(call signoff_run_files,$(FLAT_RUNS_1000))
	$(call flat_run,$(flat_title_1000),$(AKSU_LUF_1000)/flat,$(AKSU_LUF_1000_HOOKS),$(AKSU_LUF_1000_VTS),$(FLAT_SDCS_1000),$(FLAT_RUNS_1000))

# Sign-off style flat timing of both grades: the same sessions with the
# layout's aim taken off by the hook, so that the figures stand beside those
# of the sign-off command, which times the extracted wires under the
# constraints' derates and uncertainty alone
FLAT_SIGNOFF_HOOKS := $(CURDIR)/tools/hooks_signoff
FLAT_SDCS_900 := $(flat_sdc_func) $(flat_sdc_shift)
FLAT_RUNS_900 := $(AKSU_LUF_ECO_SIGNOFF_OUT) $(LU_BANK_SIGNOFF_OUT)
flat_signoff_title := sign-off style flat timing of the ECO's aksu_luf over lu_bank
flat_signoff_title_1000 := sign-off style flat timing of aksu_luf over lu_bank, 1,000 MHz grade

flat-signoff-aksu_luf: scripts/flat_timing.tcl tools/hooks_signoff/after_constraints.tcl $(call signoff_run_files,$(FLAT_RUNS_900))
	$(call flat_run,$(flat_signoff_title),$(AKSU_LUF_ECO)/flat_signoff,$(FLAT_SIGNOFF_HOOKS),RVT LVT,$(FLAT_SDCS_900),$(FLAT_RUNS_900))

flat-signoff-aksu_luf_1000: scripts/flat_timing.tcl tools/hooks_signoff/after_constraints.tcl $(call signoff_run_files,$(FLAT_RUNS_1000))
	$(call flat_run,$(flat_signoff_title_1000),$(AKSU_LUF_1000)/flat_signoff,$(FLAT_SIGNOFF_HOOKS),$(AKSU_LUF_1000_VTS),$(FLAT_SDCS_1000),$(FLAT_RUNS_1000))

# Simulations on the sign-off netlists

.PHONY: scan-sim-1000 xprop-sim-1000-netlist probe-1000

scan-sim-1000: $(abspath $(GRADE_1000_TOP_SIGNOFF_OUT)/layout/final.v $(GRADE_1000_BANK_SIGNOFF_OUT)/layout/final.v)
	python3 tests/scan/run_scan.py $(GRADE_1000_TOP_SIGNOFF_OUT)/layout/final.v $(GRADE_1000_BANK_SIGNOFF_OUT)/layout/final.v \
	  --out $(BUILD)/scan_1000 --jobs $(THREADS)

# The grade's netlists also hold SLVT cells, which take the RVT models
# under their names as the LVT cells do
XPROP_1000_NETLIST := $(BUILD)/xprop_1000_netlist

$(XPROP_1000_NETLIST)/cells.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do sed -E "s/^(\s*module\s+\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$vt/" $^; done > $@

xprop-sim-1000-netlist: $(ECO_XPROP)/reset_xprop_tb.sv $(XPROP_1000_NETLIST)/cells.v \
    $(abspath $(GRADE_1000_TOP_SIGNOFF_OUT)/layout/final.v $(GRADE_1000_BANK_SIGNOFF_OUT)/layout/final.v)
	printf '%s\n' '--timescale 1ns/1ps' -nospecify '-v $(XPROP_1000_NETLIST)/cells.v' \
	  $(GRADE_1000_TOP_SIGNOFF_OUT)/layout/final.v $(GRADE_1000_BANK_SIGNOFF_OUT)/layout/final.v \
	  $(ECO_COPY)/tb/macros/fakeram_256x64.sv $(ECO_COPY)/tb/macros/fakeram_256x128.sv $< > $(XPROP_1000_NETLIST)/reset_xprop_tb.f
	$(call simulate,$(XPROP_1000_NETLIST)/reset_xprop_tb.f,reset_xprop_tb,1) 2>&1 | tee $(XPROP_1000_NETLIST)/reset_xprop.log
	grep -q '^XPROP PASS' $(XPROP_1000_NETLIST)/reset_xprop.log

# Latency probe of the function that the grade lays out
probe-1000: $(ECO_COPY)/design.json
	python3 tests/probe/run_probe.py --design $(ECO_COPY)/design.json --out $(BUILD)/probe_1000

# Netlist and sign-off figures

.PHONY: check-resets-1000 ir-budget-1000 power-split-1000

check-resets-1000: $(abspath $(AKSU_LUF_1000)/synth.v $(LU_BANK_1000)/synth.v)
	python3 scripts/check_resets.py $(AKSU_LUF_1000)/synth.v --top aksu_luf --reset rst_n --reset axil_rst_n
	python3 scripts/check_resets.py $(LU_BANK_1000)/synth.v --top lu_bank

ir-budget-1000:
	python3 scripts/check_ir_budget.py $(GRADE_1000_BANK_SIGNOFF_OUT)/report.json $(GRADE_1000_TOP_SIGNOFF_OUT)/report.json

power-split-1000:
	python3 scripts/power_split.py $(GRADE_1000_BANK_SIGNOFF_OUT) signoff/lu_bank_1000.limits.toml
	python3 scripts/power_split.py $(GRADE_1000_TOP_SIGNOFF_OUT) signoff/aksu_luf_1000.limits.toml

# View check

# Partition views at each corner that it hands off, and tile views with the
# grade partition's view of the same corner. The tile's views come from
# make abstract-aksu_luf_1000, which is listed ahead of this check.
VIEW_ENV_lu_bank_1000 = LEVEL=lu_bank FLOW_THREADS=$(THREADS) FLOW_VTS='$(LU_BANK_1000_VTS)' FLOW_HOOKS=$(LU_BANK_1000_HOOKS) \
  SDC_FILE=$(LU_BANK_1000_SDC) MACRO_LEFS='$(LU_BANK_MACRO_LEFS)' MACRO_LIBS='$(LU_BANK_MACRO_LIBS)' VIEW_CLOCKS=clk $(VIEW_POINTS)
BANK_VIEW_1000_SS := $(abspath $(LU_BANK_1000_SLOW_LIB))
BANK_VIEW_1000_FF := $(abspath $(LU_BANK_1000_FAST_LIB))
VIEW_ENV_aksu_luf_1000 = LEVEL=aksu_luf FLOW_THREADS=$(THREADS) FLOW_VTS='$(AKSU_LUF_1000_VTS)' FLOW_HOOKS=$(AKSU_LUF_1000_HOOKS) \
  SDC_FILE=$(AKSU_LUF_1000_SDC) MACRO_LEFS='$(AKSU_LUF_1000_MACRO_LEFS)' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(BANK_VIEW_1000_$(1))' VIEW_CLOCKS='clk axil_clk' $(VIEW_POINTS)
VIEW_GROUPS_lu_bank_1000 := $(VIEW_GROUPS_lu_bank)
VIEW_GROUPS_aksu_luf_1000 := $(VIEW_GROUPS_aksu_luf)
VIEW_PARTS_lu_bank_1000 := $(addprefix lu_bank_1000-,$(VIEW_CORNERS))
VIEW_PARTS_aksu_luf_1000 := $(addprefix aksu_luf_1000-,$(TILE_VIEW_CORNERS))

view_spef_lu_bank_1000 = $(abspath $(LU_BANK_1000)/abstract/lu_bank_$(1).spef)
view_lib_lu_bank_1000 = $(abspath $(LU_BANK_1000)/abstract/lu_bank_$(1).lib)
view_spef_aksu_luf_1000 = $(abspath $(AKSU_LUF_1000)/abstract/aksu_luf_$(1).spef)
view_lib_aksu_luf_1000 = $(abspath $(AKSU_LUF_1000)/abstract/aksu_luf_$(1).lib)
define bank_1000_view_part
$(call view_part,lu_bank_1000,$(1),$(abspath $(LU_BANK_1000)/8_final.odb),$(call view_spef_lu_bank_1000,$(1)),$(call view_lib_lu_bank_1000,$(1)),\
  $(call view_spef_lu_bank_1000,$(1)) $(call view_lib_lu_bank_1000,$(1)) $(LU_BANK_1000_FLOW))
endef
define tile_1000_view_part
$(call view_part,aksu_luf_1000,$(1),$(abspath $(AKSU_LUF_1000)/8_final.odb),$(call view_spef_aksu_luf_1000,$(1)),$(call view_lib_aksu_luf_1000,$(1)),\
  $(call view_spef_aksu_luf_1000,$(1)) $(call view_lib_aksu_luf_1000,$(1)) $(BANK_VIEW_1000_$(1)) $(AKSU_LUF_1000_FLOW))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call bank_1000_view_part,$(corner))))
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call tile_1000_view_part,$(corner))))

# Refuse views older than the database of their level. The views are read
# as they stand, so after a new layout they would be compared with a
# database that they were not written from.
# $(call views_current,DATABASE,VIEW_FILES)
define views_current
	@for view in $(2); do \
	  if [ ! $$view -nt $(1) ]; then \
	    echo "check-views: $$view is missing or older than $(1), remake the views first"; exit 1; \
	  fi; \
	done
endef
bank_1000_views := $(foreach corner,$(VIEW_CORNERS),$(call view_spef_lu_bank_1000,$(corner)) $(call view_lib_lu_bank_1000,$(corner)))
tile_1000_views := $(foreach corner,$(TILE_VIEW_CORNERS),$(call view_spef_aksu_luf_1000,$(corner)) $(call view_lib_aksu_luf_1000,$(corner)))

.PHONY: check-views-1000 check-views-lu_bank_1000 check-views-aksu_luf_1000 \
  $(addprefix check-views-,$(VIEW_PARTS_lu_bank_1000) $(VIEW_PARTS_aksu_luf_1000))

check-views-1000:
	$(call views_current,$(LU_BANK_1000)/8_final.odb,$(bank_1000_views))
	$(call views_current,$(AKSU_LUF_1000)/8_final.odb,$(tile_1000_views))
	$(call view_parts,check-views-1000,$(VIEW_PARTS_lu_bank_1000) $(VIEW_PARTS_aksu_luf_1000))

check-views-lu_bank_1000:
	$(call views_current,$(LU_BANK_1000)/8_final.odb,$(bank_1000_views))
	$(call view_parts,check-views-lu_bank_1000,$(VIEW_PARTS_lu_bank_1000))

check-views-aksu_luf_1000:
	$(call views_current,$(AKSU_LUF_1000)/8_final.odb,$(tile_1000_views))
	$(call view_parts,check-views-aksu_luf_1000,$(VIEW_PARTS_aksu_luf_1000))

# Routed layout reports

.PHONY: scan-slew-1000 scan-slew-lu_bank_1000 scan-slew-aksu_luf_1000 hold-report-1000 hold-report-lu_bank_1000 \
  hold-report-aksu_luf_1000 spare-report-1000 spare-report-lu_bank_1000 spare-report-aksu_luf_1000

scan-slew-1000: scan-slew-lu_bank_1000 scan-slew-aksu_luf_1000

scan-slew-lu_bank_1000: scripts/scan_enable_slew.tcl $(abspath $(LU_BANK_1000)/8_final.odb)
	$(LU_BANK_1000_ENV) $(SCAN_SLEW_ENV) SCAN_CONTROLS=scan_en SCAN_SLEW_LIMIT=$(SCAN_SLEW_LIMIT) \
	  $(call layout,scripts/scan_enable_slew.tcl) 2>&1 | tee $(LU_BANK_1000)/logs/scan_slew.log

scan-slew-aksu_luf_1000: scripts/scan_enable_slew.tcl $(abspath $(AKSU_LUF_1000)/8_final.odb $(LU_BANK_1000_SLOW_LIB))
	$(AKSU_LUF_1000_ENV) $(SCAN_SLEW_ENV) SCAN_CONTROLS='scan_en test_mode' SCAN_SLEW_LIMIT=$(SCAN_SLEW_LIMIT) \
	  $(call layout,scripts/scan_enable_slew.tcl) 2>&1 | tee $(AKSU_LUF_1000)/logs/scan_slew.log

hold-report-1000: hold-report-lu_bank_1000 hold-report-aksu_luf_1000

hold-report-lu_bank_1000: scripts/hold_cells.tcl $(abspath $(LU_BANK_1000)/8_final.odb $(LU_BANK_1000)/7_detail_route.spef)
	$(LU_BANK_1000_ENV) $(HOLD_REPORT_ENV) $(call layout,scripts/hold_cells.tcl) 2>&1 | tee $(LU_BANK_1000)/logs/hold_cells.log

hold-report-aksu_luf_1000: scripts/hold_cells.tcl \
    $(abspath $(AKSU_LUF_1000)/8_final.odb $(AKSU_LUF_1000)/7_detail_route.spef $(LU_BANK_1000_FAST_LIB))
	$(AKSU_LUF_1000_COMMON_ENV) FLOW_VTS='$(AKSU_LUF_1000_VTS)' $(HOLD_REPORT_ENV) \
	  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LU_BANK_1000_FAST_LIB)' \
	  $(call layout,scripts/hold_cells.tcl) 2>&1 | tee $(AKSU_LUF_1000)/logs/hold_cells.log

spare-report-1000: spare-report-lu_bank_1000 spare-report-aksu_luf_1000

spare-report-lu_bank_1000: scripts/spare_cells.tcl $(abspath $(LU_BANK_1000)/8_final.odb $(LU_BANK_1000)/spare_cells.tsv)
	$(LU_BANK_1000_ENV) SPARE_TOLERANCE=$(SPARE_TOLERANCE) $(call layout,scripts/spare_cells.tcl) 2>&1 | tee $(LU_BANK_1000)/logs/spare_cells.log

spare-report-aksu_luf_1000: scripts/spare_cells.tcl $(abspath $(AKSU_LUF_1000)/8_final.odb $(AKSU_LUF_1000)/spare_cells.tsv)
	$(AKSU_LUF_1000_ENV) SPARE_TOLERANCE=$(SPARE_TOLERANCE) $(call layout,scripts/spare_cells.tcl) 2>&1 | tee $(AKSU_LUF_1000)/logs/spare_cells.log

# SLVT share

# No level may take more than 25% of its standard cells from SLVT. Fillers,
# taps and decaps are not counted: the filler step places SLVT fillers too.
SLVT_SHARE_LIMIT := 25
SLVT_SHARE_CASES := tests/cases/slvt_share
.PHONY: slvt-share-1000 slvt-share-selftest

slvt-share-1000: scripts/check_slvt_share.py $(abspath $(LU_BANK_1000)/8_final.def $(AKSU_LUF_1000)/8_final.def)
	@mkdir -p $(BUILD)
	python3 scripts/check_slvt_share.py $(LU_BANK_1000)/8_final.def $(AKSU_LUF_1000)/8_final.def --limit $(SLVT_SHARE_LIMIT) \
	  | tee $(BUILD)/slvt_share_1000.log

# The check must pass a level at the limit whose SLVT fillers and taps would
# put it over, and fail a level over the limit and a DEF without components
slvt-share-selftest: scripts/check_slvt_share.py
	@mkdir -p $(BUILD)/slvt_share_selftest
	@echo "slvt-share-selftest: checking good.def"
	@python3 scripts/check_slvt_share.py $(SLVT_SHARE_CASES)/good.def --limit $(SLVT_SHARE_LIMIT) \
	  > $(BUILD)/slvt_share_selftest/good.log || { cat $(BUILD)/slvt_share_selftest/good.log; \
	  echo "slvt-share-selftest: FAIL, good.def failed"; exit 1; }
	@for bad in over no_components; do \
	  echo "slvt-share-selftest: checking $$bad.def"; \
	  if python3 scripts/check_slvt_share.py $(SLVT_SHARE_CASES)/$$bad.def --limit $(SLVT_SHARE_LIMIT) \
	      > $(BUILD)/slvt_share_selftest/$$bad.log; then \
	    cat $(BUILD)/slvt_share_selftest/$$bad.log; \
	    echo "slvt-share-selftest: FAIL, $$bad.def passed"; exit 1; \
	  fi; \
	done
	@while read -r line; do \
	  if cat $(foreach case,good over no_components,$(BUILD)/slvt_share_selftest/$(case).log) | grep -q -x -F "$$line"; then \
	    echo "slvt-share-selftest: found '$$line'"; \
	  else \
	    echo "slvt-share-selftest: FAIL, no line '$$line'"; exit 1; \
	  fi; \
	done < $(SLVT_SHARE_CASES)/expected_lines.txt
	@echo "slvt-share-selftest: PASS"

# Steps of make signoff after the grade's sign-off runs, in order, and the
# checks that need only the sources. The sign-off style flat step of the
# 900 MHz grade reads release 1.2's runs, which come earlier in make signoff.
GRADE_1000_SIGNOFF_STEPS := flat-signoff-aksu_luf flat-timing-aksu_luf_1000 flat-signoff-aksu_luf_1000 scan-sim-1000 \
  xprop-sim-1000-netlist probe-1000 check-resets-1000 ir-budget-1000 power-split-1000 abstract-aksu_luf_1000 check-views-1000 \
  scan-slew-1000 hold-report-1000 spare-report-1000 slvt-share-1000
GRADE_1000_CI_TARGETS := slvt-share-selftest probe-1000
