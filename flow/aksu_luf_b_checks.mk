# Checks of revision B

# The checks read revision B's databases and sign-off run, release 1.1's
# results and the patched copy's files by absolute path, as the grade's do,
# so that a missing file stops make and no layout stage, patched copy or
# netlist copy is rebuilt from here.

# Revision B's DEF, netlist and feed points are checked in the recipe and
# not named as prerequisites. When AKSU_LUF_B is an absolute path, as for a
# trial in a scratch folder, their absolute paths are the targets of its
# stage rules, which make would then run.
# $(call revision_b_files,TARGET,FILES)
define revision_b_files
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): FAIL, $$file is missing or empty"; exit 1; }; \
	done
endef

AKSU_LUF_B_FLAT_RUNS := $(AKSU_LUF_B_SIGNOFF_OUT) $(LU_BANK_SIGNOFF_OUT)
AKSU_LUF_1_1_FLAT_RUNS := $(AKSU_LUF_SIGNOFF_OUT) $(LU_BANK_SIGNOFF_OUT)
flat_signoff_title_b := sign-off style flat timing of aksu_luf, revision B, over lu_bank
flat_signoff_title_1_1 := sign-off style flat timing of aksu_luf, release 1.1, over lu_bank

# Flat timing

# scripts/flat_timing.tcl fails its session when the whole design misses
# setup at SS or hold at SS or FF, and flat_run fails on a failed session,
# so a miss in either mode fails these targets. Release 1.1's run writes
# into a folder of its own, to leave release 1.1's build folder as released.
.PHONY: flat-signoff-aksu_luf_b flat-signoff-aksu_luf_1_1

flat-signoff-aksu_luf_b: scripts/flat_timing.tcl tools/hooks_signoff/after_constraints.tcl \
    $(call signoff_run_files,$(AKSU_LUF_B_FLAT_RUNS))
	$(call flat_run,$(flat_signoff_title_b),$(AKSU_LUF_B)/flat_signoff,$(FLAT_SIGNOFF_HOOKS),RVT LVT,$(FLAT_SDCS_900),$(AKSU_LUF_B_FLAT_RUNS))

flat-signoff-aksu_luf_1_1: scripts/flat_timing.tcl tools/hooks_signoff/after_constraints.tcl \
    $(call signoff_run_files,$(AKSU_LUF_1_1_FLAT_RUNS))
	$(call flat_run,$(flat_signoff_title_1_1),$(BUILD)/flat_signoff_1_1/flat_signoff,$(FLAT_SIGNOFF_HOOKS),RVT LVT,$(FLAT_SDCS_900),$(AKSU_LUF_1_1_FLAT_RUNS))

# Simulations on the sign-off netlists

.PHONY: scan-sim-b xprop-sim-b-netlist probe-b

scan-sim-b: $(abspath $(AKSU_LUF_B_SIGNOFF_OUT)/layout/final.v $(LU_BANK_SIGNOFF_OUT)/layout/final.v)
	python3 tests/scan/run_scan.py $(AKSU_LUF_B_SIGNOFF_OUT)/layout/final.v $(LU_BANK_SIGNOFF_OUT)/layout/final.v \
	  --out $(BUILD)/scan_b --jobs $(THREADS)

# The testbench is the patched copy's, which requires FACTORED to read 0
# after each reset
XPROP_B_NETLIST := $(BUILD)/xprop_b_netlist
XPROP_B_SOURCES := $(AKSU_LUF_B_SIGNOFF_OUT)/layout/final.v $(LU_BANK_SIGNOFF_OUT)/layout/final.v \
  $(ECO_COPY)/tb/macros/fakeram_256x64.sv $(ECO_COPY)/tb/macros/fakeram_256x128.sv $(ECO_XPROP)/reset_xprop_tb.sv

$(XPROP_B_NETLIST)/cells.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L; do sed -E "s/^(\s*module\s+\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$vt/" $^; done > $@

xprop-sim-b-netlist: $(XPROP_B_NETLIST)/cells.v $(abspath $(XPROP_B_SOURCES))
	printf '%s\n' '--timescale 1ns/1ps' -nospecify '-v $(XPROP_B_NETLIST)/cells.v' $(XPROP_B_SOURCES) \
	  > $(XPROP_B_NETLIST)/reset_xprop_tb.f
	$(call simulate,$(XPROP_B_NETLIST)/reset_xprop_tb.f,reset_xprop_tb,1) 2>&1 | tee $(XPROP_B_NETLIST)/reset_xprop.log
	@grep -q '^XPROP PASS' $(XPROP_B_NETLIST)/reset_xprop.log \
	  || { echo "xprop-sim-b-netlist: FAIL, no XPROP PASS in $(XPROP_B_NETLIST)/reset_xprop.log"; exit 1; }
	@echo "xprop-sim-b-netlist: PASS"

probe-b: $(abspath $(ECO_COPY)/design.json)
	python3 tests/probe/run_probe.py --design $(ECO_COPY)/design.json --out $(BUILD)/probe_b

# Netlist and sign-off figures

.PHONY: check-resets-b ir-budget-b power-split-b

check-resets-b: $(abspath $(LU_BANK)/synth.v)
	$(call revision_b_files,check-resets-b,$(AKSU_LUF_B)/synth.v)
	python3 scripts/check_resets.py $(AKSU_LUF_B)/synth.v --top aksu_luf --reset rst_n --reset axil_rst_n
	python3 scripts/check_resets.py $(LU_BANK)/synth.v --top lu_bank

ir-budget-b: $(abspath $(LU_BANK_SIGNOFF_OUT)/report.json $(AKSU_LUF_B_SIGNOFF_OUT)/report.json)
	python3 scripts/check_ir_budget.py $(LU_BANK_SIGNOFF_OUT)/report.json $(AKSU_LUF_B_SIGNOFF_OUT)/report.json

power-split-b: $(abspath $(LU_BANK_SIGNOFF_OUT)/report.json $(AKSU_LUF_B_SIGNOFF_OUT)/report.json)
	python3 scripts/power_split.py $(LU_BANK_SIGNOFF_OUT) signoff/lu_bank.limits.toml \
	  || { echo "power-split-b: FAIL at lu_bank"; exit 1; }
	python3 scripts/power_split.py $(AKSU_LUF_B_SIGNOFF_OUT) signoff/aksu_luf_b.limits.toml \
	  || { echo "power-split-b: FAIL at aksu_luf, revision B"; exit 1; }
	@echo "power-split-b: PASS"

# Tile views

# Each corner is written in a session of its own with release 1.1's
# partition view of that corner, as for release 1.2
.PHONY: abstract-aksu_luf_b check-views-aksu_luf_b

# $(call aksu_luf_b_view,CORNER,PARTITION_VIEW,MORE_TARGETS)
define aksu_luf_b_view
$(AKSU_LUF_B)/abstract/aksu_luf_$(1).lib $(AKSU_LUF_B)/abstract/aksu_luf_$(1).spef $(3) &: \
    $(abspath $(AKSU_LUF_B)/8_final.odb $(LU_BANK_ABSTRACT_LEF) $(2)) \
    flow/aksu_luf_abstract.tcl flow/view_tables.tcl flow/boundary_timing.tcl $(AKSU_LUF_FLOW)
	@echo "make: $(1) timing view of aksu_luf, revision B"
	@mkdir -p $(AKSU_LUF_B)/logs
	@rm -f $(AKSU_LUF_B)/abstract/aksu_luf_$(1).lib $(AKSU_LUF_B)/abstract/aksu_luf_$(1).spef $(3)
	$(AKSU_LUF_ABSTRACT_ENV) BUILD_DIR=$(AKSU_LUF_B) ABSTRACT_STAGE=8_final FLOW_CORNERS=$(1) BANK_LIBS=$(2) \
	  $(call layout,flow/aksu_luf_abstract.tcl) 2>&1 | tee $(AKSU_LUF_B)/logs/abstract_$(1).log
endef
$(eval $(call aksu_luf_b_view,SS,$(LU_BANK_SLOW_LIB),$(AKSU_LUF_B)/abstract/aksu_luf.lef))
$(eval $(call aksu_luf_b_view,FF,$(LU_BANK_FAST_LIB)))

aksu_luf_b_abstract_files := $(addprefix $(AKSU_LUF_B)/abstract/,aksu_luf.lef aksu_luf_SS.lib aksu_luf_FF.lib)

abstract-aksu_luf_b: $(aksu_luf_b_abstract_files)
	@for view in $^; do \
	  test -s $$view || { echo "abstract-aksu_luf_b: FAIL, $$view is empty"; exit 1; }; \
	done
	@echo "abstract-aksu_luf_b: PASS, $(notdir $^) in $(AKSU_LUF_B)/abstract"

# Tile views against revision B's final database, with the partition's
# view of the same corner. The views are read as they stand and must be
# newer than the database, so make abstract-aksu_luf_b comes first.
VIEW_ENV_aksu_luf_b = $(call VIEW_ENV_aksu_luf,$(1))
VIEW_GROUPS_aksu_luf_b := $(VIEW_GROUPS_aksu_luf)
VIEW_PARTS_aksu_luf_b := $(addprefix aksu_luf_b-,$(TILE_VIEW_CORNERS))
view_spef_aksu_luf_b = $(abspath $(AKSU_LUF_B)/abstract/aksu_luf_$(1).spef)
view_lib_aksu_luf_b = $(abspath $(AKSU_LUF_B)/abstract/aksu_luf_$(1).lib)
define tile_b_view_part
$(call view_part,aksu_luf_b,$(1),$(abspath $(AKSU_LUF_B)/8_final.odb),$(call view_spef_aksu_luf_b,$(1)),$(call view_lib_aksu_luf_b,$(1)),\
  $(call view_spef_aksu_luf_b,$(1)) $(call view_lib_aksu_luf_b,$(1)) $(abspath $(TILE_BANK_VIEW_$(1))) $(AKSU_LUF_FLOW))
endef
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call tile_b_view_part,$(corner))))
tile_b_views := $(foreach corner,$(TILE_VIEW_CORNERS),$(call view_spef_aksu_luf_b,$(corner)) $(call view_lib_aksu_luf_b,$(corner)))
.PHONY: $(addprefix check-views-,$(VIEW_PARTS_aksu_luf_b))

check-views-aksu_luf_b:
	$(call views_current,$(AKSU_LUF_B)/8_final.odb,$(tile_b_views))
	$(call view_parts,check-views-aksu_luf_b,$(VIEW_PARTS_aksu_luf_b))

# Routed layout reports

.PHONY: scan-slew-aksu_luf_b hold-report-aksu_luf_b spare-report-aksu_luf_b

scan-slew-aksu_luf_b: scripts/scan_enable_slew.tcl $(abspath $(AKSU_LUF_B)/8_final.odb $(LU_BANK_ABSTRACT_LEF) $(LU_BANK_SLOW_LIB))
	@mkdir -p $(AKSU_LUF_B)/logs
	$(AKSU_LUF_B_ENV) $(SCAN_SLEW_ENV) SCAN_CONTROLS='scan_en test_mode' SCAN_SLEW_LIMIT=$(SCAN_SLEW_LIMIT) \
	  $(call layout,scripts/scan_enable_slew.tcl) 2>&1 | tee $(AKSU_LUF_B)/logs/scan_slew.log

# The report counts the hold cells and fails only on an endpoint that it
# cannot time, so the PASS line says no more than that
hold-report-aksu_luf_b: scripts/hold_cells.tcl \
    $(abspath $(AKSU_LUF_B)/8_final.odb $(AKSU_LUF_B)/7_detail_route.spef $(LU_BANK_ABSTRACT_LEF) $(LU_BANK_FAST_LIB))
	@mkdir -p $(AKSU_LUF_B)/logs
	@rm -f $(AKSU_LUF_B)/reports/hold_cells_FF.rpt
	$(AKSU_LUF_B_ENV) $(HOLD_REPORT_ENV) MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LU_BANK_FAST_LIB)' \
	  $(call layout,scripts/hold_cells.tcl) 2>&1 | tee $(AKSU_LUF_B)/logs/hold_cells.log \
	  || { echo "hold-report-aksu_luf_b: FAIL, see $(AKSU_LUF_B)/logs/hold_cells.log"; exit 1; }
	@grep -q '^hold cells of aksu_luf at FF' $(AKSU_LUF_B)/reports/hold_cells_FF.rpt \
	  || { echo "hold-report-aksu_luf_b: FAIL, no report in $(AKSU_LUF_B)/reports/hold_cells_FF.rpt"; exit 1; }
	@echo "hold-report-aksu_luf_b: PASS, every endpoint of a hold cell timed, report in $(AKSU_LUF_B)/reports/hold_cells_FF.rpt"

spare-report-aksu_luf_b: scripts/spare_cells.tcl \
    $(abspath $(AKSU_LUF_B)/8_final.odb $(AKSU_LUF_B)/spare_cells.tsv $(LU_BANK_ABSTRACT_LEF) $(LU_BANK_SLOW_LIB))
	@mkdir -p $(AKSU_LUF_B)/logs
	$(AKSU_LUF_B_ENV) SPARE_TOLERANCE=$(SPARE_TOLERANCE) $(call layout,scripts/spare_cells.tcl) 2>&1 | tee $(AKSU_LUF_B)/logs/spare_cells.log

# SLVT share, bumps and hard placements

.PHONY: slvt-share-b bumps-b check-placements-b check-placements-selftest

slvt-share-b: scripts/check_slvt_share.py $(abspath $(LU_BANK)/8_final.def)
	$(call revision_b_files,slvt-share-b,$(AKSU_LUF_B)/8_final.def)
	@mkdir -p $(BUILD)
	python3 scripts/check_slvt_share.py $(LU_BANK)/8_final.def $(AKSU_LUF_B)/8_final.def --limit $(SLVT_SHARE_LIMIT) \
	  | tee $(BUILD)/slvt_share_b.log

# Revision B's sign-off reads release 1.1's feed points, so its own
# floorplan must write the same ones
bumps-b: $(abspath $(AKSU_LUF)/power_sources.toml)
	$(call revision_b_files,bumps-b,$(AKSU_LUF_B)/power_sources.toml)
	@cmp $(AKSU_LUF_B)/power_sources.toml $(AKSU_LUF)/power_sources.toml && echo "bumps-b: PASS, revision B's feed points are release 1.1's" \
	  || { echo "bumps-b: FAIL, revision B's floorplan writes other feed points than release 1.1's"; exit 1; }

# Partitions and stream buffers where release 1.1 placed them, so that
# revision B drops into the tile as releases 1.1 and 1.2 do
CHECK_PLACEMENTS_MASTERS := lu_bank fakeram_256x128
CHECK_PLACEMENTS_CASES := tests/cases/check_placements

check-placements-b: scripts/check_placements.py $(abspath $(AKSU_LUF)/8_final.def)
	$(call revision_b_files,check-placements-b,$(AKSU_LUF_B)/8_final.def)
	@mkdir -p $(BUILD)
	python3 scripts/check_placements.py $(AKSU_LUF)/8_final.def $(AKSU_LUF_B)/8_final.def \
	  $(addprefix --master ,$(CHECK_PLACEMENTS_MASTERS)) | tee $(BUILD)/check_placements_b.log

# The check must pass a layout against itself, report every miss of a
# layout with one partition moved by a site, one flipped and one buffer
# missing, and nothing else, and fail on a DEF cut off inside COMPONENTS
check_placements_selftest := $(BUILD)/check_placements_selftest

check-placements-selftest: scripts/check_placements.py
	@mkdir -p $(check_placements_selftest)
	@echo "check-placements-selftest: checking good.def against itself"
	@python3 scripts/check_placements.py $(CHECK_PLACEMENTS_CASES)/good.def $(CHECK_PLACEMENTS_CASES)/good.def \
	  $(addprefix --master ,$(CHECK_PLACEMENTS_MASTERS)) > $(check_placements_selftest)/good.log \
	  || { cat $(check_placements_selftest)/good.log; echo "check-placements-selftest: FAIL, good.def failed"; exit 1; }
	@test "$$(grep -c '^check_placements: PASS ' $(check_placements_selftest)/good.log)" -eq 6 \
	  || { cat $(check_placements_selftest)/good.log; echo "check-placements-selftest: FAIL, good.def did not give 6 PASS lines"; exit 1; }
	@for case in bad:good:bad good:bad:reverse broken:good:broken; do \
	  IFS=: read -r checked reference log <<< "$$case"; \
	  echo "check-placements-selftest: checking $$checked.def against $$reference.def"; \
	  if python3 scripts/check_placements.py $(CHECK_PLACEMENTS_CASES)/$$reference.def $(CHECK_PLACEMENTS_CASES)/$$checked.def \
	      $(addprefix --master ,$(CHECK_PLACEMENTS_MASTERS)) > $(check_placements_selftest)/$$log.log; then \
	    cat $(check_placements_selftest)/$$log.log; \
	    echo "check-placements-selftest: FAIL, $$checked.def against $$reference.def passed"; exit 1; \
	  fi; \
	done
	@while read -r line; do \
	  if grep -q -x -F "$$line" $(check_placements_selftest)/bad.log; then \
	    echo "check-placements-selftest: found '$$line'"; \
	  else \
	    cat $(check_placements_selftest)/bad.log; \
	    echo "check-placements-selftest: FAIL, no line '$$line'"; exit 1; \
	  fi; \
	done < $(CHECK_PLACEMENTS_CASES)/expected_misses.txt
	@test "$$(grep -c '^check_placements: MISS ' $(check_placements_selftest)/bad.log)" -eq \
	  "$$(grep -c . $(CHECK_PLACEMENTS_CASES)/expected_misses.txt)" \
	  || { cat $(check_placements_selftest)/bad.log; echo "check-placements-selftest: FAIL, bad.def gave other misses too"; exit 1; }
	@grep -q -x -F 'check_placements: MISS u_buffers.g_buffer\[1\].u_sram.u_macro (fakeram_256x128): missing from $(CHECK_PLACEMENTS_CASES)/bad.def' \
	  $(check_placements_selftest)/reverse.log \
	  || { cat $(check_placements_selftest)/reverse.log; echo "check-placements-selftest: FAIL, the buffer missing from the reference was not reported"; exit 1; }
	@grep -q -x -F 'check_placements: FAIL, cannot read $(CHECK_PLACEMENTS_CASES)/broken.def: the COMPONENTS section does not end' \
	  $(check_placements_selftest)/broken.log \
	  || { cat $(check_placements_selftest)/broken.log; echo "check-placements-selftest: FAIL, broken.def was not refused"; exit 1; }
	@echo "check-placements-selftest: caught every miss of bad.def, the missing reference buffer and the cut-off DEF"
	@echo "check-placements-selftest: PASS"

# Steps of make signoff after revision B's sign-off run, in order, and the
# checks that need only the sources. Release 1.1's flat run comes just
# before revision B's, so that their figures stand side by side.
AKSU_LUF_B_SIGNOFF_STEPS := bumps-b check-placements-selftest check-placements-b flat-signoff-aksu_luf_1_1 flat-signoff-aksu_luf_b \
  scan-sim-b xprop-sim-b-netlist probe-b check-resets-b ir-budget-b power-split-b abstract-aksu_luf_b check-views-aksu_luf_b \
  scan-slew-aksu_luf_b hold-report-aksu_luf_b spare-report-aksu_luf_b slvt-share-b
AKSU_LUF_B_CI_TARGETS := check-placements-selftest
