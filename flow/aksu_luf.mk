# aksu_luf top level

AKSU_LUF := $(BUILD)/aksu_luf
AKSU_LUF_RTL := rtl/aksu_pkg.sv rtl/aksu_clock_gate.sv rtl/aksu_sync.sv rtl/aksu_reset_sync.sv \
  $(sort $(wildcard rtl/luf_*.sv)) rtl/aksu_luf.sv
AKSU_LUF_SDC := constraints/aksu_luf.func.sdc

# The partition enters the top as its abstract: a LEF and one timing view
# for each corner, each written in a session of its own. Synthesis and
# placement read the SS view, the later stages SS and FF.
LU_BANK_ABSTRACT_LEF ?= $(LU_BANK)/abstract/lu_bank.lef
LU_BANK_ABSTRACT_LIB ?= $(LU_BANK)/abstract/lu_bank_SS.lib
LU_BANK_SLOW_LIB ?= $(LU_BANK_ABSTRACT_LIB)
LU_BANK_FAST_LIB ?= $(LU_BANK)/abstract/lu_bank_FF.lib
LU_BANK_GDS ?= $(LU_BANK)/8_final.gds

AKSU_LUF_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LU_BANK_ABSTRACT_LEF)
AKSU_LUF_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LU_BANK_ABSTRACT_LIB)
AKSU_LUF_FLOW := flow/common_setup.tcl flow/common_checks.tcl flow/common_scan.tcl flow/common_spares.tcl flow/common_reports.tcl \
  $(wildcard tools/hooks/*.tcl) $(AKSU_LUF_SDC)
AKSU_LUF_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  SDC_FILE=$(AKSU_LUF_SDC) MACRO_LEFS='$(AKSU_LUF_MACRO_LEFS)' MACRO_LIBS='$(AKSU_LUF_MACRO_LIBS)'

.PHONY: $(addsuffix -aksu_luf,$(LEVEL_TARGETS)) flat-timing-aksu_luf flat-placed-aksu_luf cts-aksu_luf global-route-aksu_luf route-aksu_luf final-aksu_luf picture-aksu_luf signoff-aksu_luf

synth-aksu_luf: $(AKSU_LUF)/synth.v
floorplan-aksu_luf: $(AKSU_LUF)/1_floorplan.def
scan-aksu_luf: $(AKSU_LUF)/2_scan.def
global-place-aksu_luf: $(AKSU_LUF)/3_global_place.def
place-aksu_luf: $(AKSU_LUF)/4_detail_place.def

# Synthesis, with the partition as a black box timed by its view
$(AKSU_LUF)/synth.sum: $(AKSU_LUF_RTL) tools/synth.tcl $(AKSU_LUF_SDC) $(AKSU_LUF_MACRO_LIBS) FORCE
	$(fingerprint)

$(AKSU_LUF)/synth.v: $(AKSU_LUF)/synth.sum
	@echo "make: synthesis of aksu_luf"
	@mkdir -p $(AKSU_LUF)/logs
	@printf '%s\n' $(AKSU_LUF_RTL) > $(AKSU_LUF)/rtl.f
	$(call synthesize,aksu_luf,$(AKSU_LUF)/rtl.f,$(AKSU_LUF_SDC),$(AKSU_LUF),$(AKSU_LUF_MACRO_LIBS)) 2>&1 | tee $(AKSU_LUF)/logs/synth.log

# Floorplan, partitions, buffers, power grid, bumps and pins
$(AKSU_LUF)/1_floorplan.sum: $(AKSU_LUF)/synth.v $(AKSU_LUF_MACRO_LEFS) flow/aksu_luf_floorplan.tcl \
    flow/aksu_luf_pdn.tcl flow/aksu_luf_bumps.tcl flow/aksu_luf_pins.tcl $(AKSU_LUF_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/1_floorplan.def: $(AKSU_LUF)/1_floorplan.sum
	@echo "make: floorplan of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_ENV) $(call layout,flow/aksu_luf_floorplan.tcl) 2>&1 | tee $(AKSU_LUF)/logs/1_floorplan.log

# The bump feed points come with the floorplan
$(AKSU_LUF)/power_sources.toml: $(AKSU_LUF)/1_floorplan.def

# Scan flop swap
$(AKSU_LUF)/2_scan.sum: $(AKSU_LUF)/1_floorplan.def flow/aksu_luf_scan.tcl $(AKSU_LUF_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/2_scan.def: $(AKSU_LUF)/2_scan.sum
	@echo "make: scan swap of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_ENV) $(call layout,flow/aksu_luf_scan.tcl) 2>&1 | tee $(AKSU_LUF)/logs/2_scan.log

# Fences, global placement and scan stitching
$(AKSU_LUF)/3_global_place.sum: $(AKSU_LUF)/2_scan.def flow/aksu_luf_global_place.tcl flow/aksu_luf_fences.tcl \
    flow/aksu_luf_stitch.tcl $(AKSU_LUF_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/3_global_place.def: $(AKSU_LUF)/3_global_place.sum
	@echo "make: global placement of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_ENV) $(call layout,flow/aksu_luf_global_place.tcl) 2>&1 | tee $(AKSU_LUF)/logs/3_global_place.log

# Repair, detailed placement and placed timing
$(AKSU_LUF)/4_detail_place.sum: $(AKSU_LUF)/3_global_place.def flow/aksu_luf_detail_place.tcl flow/aksu_luf_clocks.tcl $(AKSU_LUF_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/4_detail_place.def: $(AKSU_LUF)/4_detail_place.sum
	@echo "make: detailed placement of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_ENV) $(call layout,flow/aksu_luf_detail_place.tcl) 2>&1 | tee $(AKSU_LUF)/logs/4_detail_place.log

# Back end: clock tree, routing and finishing, timed at SS and FF
AKSU_LUF_BACK_FLOW := $(AKSU_LUF_FLOW) flow/aksu_luf_clocks.tcl
AKSU_LUF_REPAIR_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  FLOW_CORNERS='SS FF' SDC_FILE=$(AKSU_LUF_SDC) MACRO_LEFS='$(AKSU_LUF_MACRO_LEFS)' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib' BANK_LIBS='$(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB)'

cts-aksu_luf: $(AKSU_LUF)/5_cts.def

# Clock trees, then setup and hold repair
$(AKSU_LUF)/5_cts.sum: $(AKSU_LUF)/4_detail_place.def flow/aksu_luf_cts.tcl flow/view_tables.tcl flow/boundary_timing.tcl $(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB) $(AKSU_LUF_BACK_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/5_cts.def: $(AKSU_LUF)/5_cts.sum
	@echo "make: clock tree of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_REPAIR_ENV) $(call layout,flow/aksu_luf_cts.tcl) 2>&1 | tee $(AKSU_LUF)/logs/5_cts.log

global-route-aksu_luf: $(AKSU_LUF)/6_global_route.def

# Global routing, repair on its wires and incremental routing
$(AKSU_LUF)/6_global_route.sum: $(AKSU_LUF)/5_cts.def flow/aksu_luf_global_route.tcl $(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB) \
    $(AKSU_LUF_BACK_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/6_global_route.def: $(AKSU_LUF)/6_global_route.sum
	@echo "make: global routing of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_REPAIR_ENV) $(call layout,flow/aksu_luf_global_route.tcl) 2>&1 | tee $(AKSU_LUF)/logs/6_global_route.log

route-aksu_luf: $(AKSU_LUF)/7_detail_route.def
final-aksu_luf: $(AKSU_LUF)/8_final.gds

# Detailed routing and the timing of its extracted wires
$(AKSU_LUF)/7_detail_route.sum: $(AKSU_LUF)/6_global_route.def flow/aksu_luf_detail_route.tcl $(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB) \
    $(AKSU_LUF_BACK_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/7_detail_route.def: $(AKSU_LUF)/7_detail_route.sum
	@echo "make: detailed routing of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_REPAIR_ENV) $(call layout,flow/aksu_luf_detail_route.tcl) 2>&1 | tee $(AKSU_LUF)/logs/7_detail_route.log

# Fillers and final checks
$(AKSU_LUF)/8_final.sum: $(AKSU_LUF)/7_detail_route.def flow/aksu_luf_final.tcl $(AKSU_LUF_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/8_final.def: $(AKSU_LUF)/8_final.sum
	@echo "make: fill and checks of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_ENV) $(call layout,flow/aksu_luf_final.tcl) 2>&1 | tee $(AKSU_LUF)/logs/8_final.log

# GDS of the top with the partition's layout in each of its instances.
# The SRAMs have no layout in the kit and stay empty cells.
AKSU_LUF_LAYOUTS := $(LU_BANK_GDS) $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
AKSU_LUF_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(AKSU_LUF_MACRO_LEFS)

$(AKSU_LUF)/8_final.gds: $(AKSU_LUF)/8_final.def $(LU_BANK_GDS) flow/aksu_luf_gds.py
	@echo "make: GDS of aksu_luf"
	@rm -f $@
	klayout -zz -r flow/aksu_luf_gds.py \
	  -rd def_file=$(AKSU_LUF)/8_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(AKSU_LUF_GDS_LEFS)' -rd layout_files='$(AKSU_LUF_LAYOUTS)' \
	  -rd empty_cells='fakeram_256x128 fakeram_256x64' 2>&1 | tee $(AKSU_LUF)/logs/8_gds.log

# Routed layout picture
picture-aksu_luf: doc/images/aksu_luf_routed.png

doc/images/aksu_luf_routed.png: $(AKSU_LUF)/7_detail_route.def scripts/layout_picture.tcl
	@echo "make: picture of the routed aksu_luf"
	PICTURE_DEF=$(AKSU_LUF)/7_detail_route.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 PICTURE_LEFS='$(AKSU_LUF_MACRO_LEFS)' PICTURE_CELLS=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl 2>&1 | tee $(AKSU_LUF)/logs/picture.log

# Whole sign-off of the routed top
signoff-aksu_luf: $(AKSU_LUF)/8_final.gds
	signoff run signoff/aksu_luf.toml --out $(BUILD)/signoff/aksu_luf -j $(THREADS)

# Flat timing across the partition hops, on the final netlists and
# extracted parasitics that the sign-off runs of both levels write, in both
# modes, setup and hold at SS and hold at FF. Shift mode reads the flow's
# shift constraints, which leave scan_en free.
AKSU_LUF_FLAT := $(AKSU_LUF)/flat
AKSU_LUF_SIGNOFF_OUT ?= $(BUILD)/signoff/aksu_luf
LU_BANK_SIGNOFF_OUT ?= $(BUILD)/signoff/lu_bank
AKSU_LUF_FLAT_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  FLAT_DIR=$(AKSU_LUF_FLAT) \
  MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib'
flat_sdc_func := constraints/aksu_luf.func.sdc
flat_sdc_shift := constraints/aksu_luf.shift_flow.sdc

flat-timing-aksu_luf: scripts/flat_timing.tcl
	@mkdir -p $(AKSU_LUF_FLAT) $(AKSU_LUF)/logs
	@failed=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "make: flat timing of aksu_luf over lu_bank, $$mode mode at $$corner"; \
	    sdc=$(flat_sdc_func); \
	    if [ $$mode = shift ]; then sdc=$(flat_sdc_shift); fi; \
	    $(AKSU_LUF_FLAT_ENV) FLAT_MODE=$$mode FLOW_CORNERS=$$corner SDC_FILE=$$sdc \
	      TOP_NETLIST=$(AKSU_LUF_SIGNOFF_OUT)/layout/final.v TOP_SPEF=$(AKSU_LUF_SIGNOFF_OUT)/parasitics/$$corner.spef \
	      BANK_NETLIST=$(LU_BANK_SIGNOFF_OUT)/layout/final.v BANK_SPEF=$(LU_BANK_SIGNOFF_OUT)/parasitics/$$corner.spef \
	      $(call layout,scripts/flat_timing.tcl) 2>&1 | tee $(AKSU_LUF)/logs/flat_timing_$${mode}_$$corner.log \
	      || failed="$$failed $${mode}_$$corner"; \
	  done; \
	done; \
	grep -h '^flat:' $(AKSU_LUF_FLAT)/hops_*.rpt; \
	if [ -n "$$failed" ]; then echo "flat: FAIL in$$failed"; exit 1; fi; \
	echo "flat: PASS"

# Flat timing on the placed databases of both levels with wire estimates,
# functional mode at SS. FLAT_STAGE names the stage of both levels.
FLAT_STAGE ?= 4_detail_place

flat-placed-aksu_luf: $(AKSU_LUF)/$(FLAT_STAGE).def $(LU_BANK)/$(FLAT_STAGE).def scripts/flat_export.tcl scripts/flat_timing.tcl
	@echo "make: flat timing of aksu_luf over lu_bank at $(FLAT_STAGE)"
	@mkdir -p $(AKSU_LUF)/logs
	$(AKSU_LUF_ENV) FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(AKSU_LUF_FLAT) $(call layout,scripts/flat_export.tcl) 2>&1 | tee $(AKSU_LUF)/logs/flat_export_aksu_luf.log
	$(LU_BANK_ENV) FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(AKSU_LUF_FLAT) $(call layout,scripts/flat_export.tcl) 2>&1 | tee $(AKSU_LUF)/logs/flat_export_lu_bank.log
	$(AKSU_LUF_FLAT_ENV) FLAT_MODE=func FLOW_CORNERS=SS SDC_FILE=$(flat_sdc_func) \
	  TOP_NETLIST=$(AKSU_LUF_FLAT)/aksu_luf.v TOP_SPEF=$(AKSU_LUF_FLAT)/aksu_luf.spef \
	  BANK_NETLIST=$(AKSU_LUF_FLAT)/lu_bank.v BANK_SPEF=$(AKSU_LUF_FLAT)/lu_bank.spef \
	  $(call layout,scripts/flat_timing.tcl) 2>&1 | tee $(AKSU_LUF)/logs/flat_timing.log

# Floorplan and scan targets of the placed top
check-floorplan-aksu_luf: $(AKSU_LUF)/$(CHECK_STAGE).def
	python3 scripts/check_floorplan.py $< --lef $(LU_BANK_ABSTRACT_LEF) $(addprefix --flow-script ,$(wildcard flow/aksu_luf_*.tcl))

# The flow through global placement, failing on any check of the stages
# and on any report that is missing or cannot be read
ci-aksu_luf: $(AKSU_LUF)/3_global_place.def
	@for report in 1_floorplan_macros 1_floorplan_supplies 2_scan_supplies 3_global_place_constraints 3_global_place_macros 3_global_place_supplies; do \
	  file=$(AKSU_LUF)/reports/$$report.rpt; \
	  if tail -n 1 $$file 2>/dev/null | grep -q ': PASS$$'; then \
	    echo "ci: $$report passed"; \
	  else \
	    echo "ci: $$report failed or unreadable ($$file)"; \
	    exit 1; \
	  fi; \
	done

# Constraints of the placed top by the sign-off command
early-aksu_luf: $(AKSU_LUF)/3_global_place.def views-lu_bank
	signoff run signoff/aksu_luf.toml --early $< --out $(AKSU_LUF)/signoff_early -j $(THREADS)

clean-aksu_luf:
	rm -rf $(AKSU_LUF)

# Worst slew on the scan-enable and test-mode trees of each routed level at
# SS, with the controls free, against the constraints' max transition. The
# partition's test_mode pin drives nothing inside it, so only its scan_en
# is followed there. The selftest asks for a limit under the top's worst
# pin and requires a FAIL.
SCAN_SLEW_LIMIT ?= 320
SCAN_SLEW_ENV := FLOW_CORNERS=SS
.PHONY: scan-slew scan-slew-lu_bank scan-slew-aksu_luf scan-slew-selftest

scan-slew: scan-slew-lu_bank scan-slew-aksu_luf

scan-slew-lu_bank: $(LU_BANK)/8_final.def scripts/scan_enable_slew.tcl
	$(LU_BANK_ENV) $(SCAN_SLEW_ENV) SCAN_CONTROLS=scan_en SCAN_SLEW_LIMIT=$(SCAN_SLEW_LIMIT) \
	  $(call layout,scripts/scan_enable_slew.tcl) 2>&1 | tee $(LU_BANK)/logs/scan_slew.log

scan-slew-aksu_luf: $(AKSU_LUF)/8_final.def scripts/scan_enable_slew.tcl
	$(AKSU_LUF_ENV) $(SCAN_SLEW_ENV) SCAN_CONTROLS='scan_en test_mode' SCAN_SLEW_LIMIT=$(SCAN_SLEW_LIMIT) \
	  $(call layout,scripts/scan_enable_slew.tcl) 2>&1 | tee $(AKSU_LUF)/logs/scan_slew.log

scan-slew-selftest: $(AKSU_LUF)/8_final.def scripts/scan_enable_slew.tcl
	@if $(AKSU_LUF_ENV) $(SCAN_SLEW_ENV) SCAN_CONTROLS='scan_en test_mode' SCAN_SLEW_LIMIT=100 $(call layout,scripts/scan_enable_slew.tcl) \
	    > $(AKSU_LUF)/logs/scan_slew_selftest.log 2>&1; then \
	  echo "scan-slew-selftest: FAIL, a limit of 100 ps passed"; exit 1; \
	fi
	@grep -E '^scan slew: aksu_luf SS scan_en .* [1-9][0-9]* over 100 ps: FAIL' $(AKSU_LUF)/logs/scan_slew_selftest.log \
	  || { echo "scan-slew-selftest: FAIL, no FAIL line for scan_en"; exit 1; }
	@echo "scan-slew-selftest: PASS"

# Hold cells of each routed level by the class of endpoint that their chain
# drives, with the clock arrival of the launching and capturing registers
# at FF on the extracted wires. The targets read the routed databases as
# they stand and never rebuild a stage. The selftest names parasitics that
# do not exist and requires the report to fail.
HOLD_REPORT_ENV := FLOW_CORNERS=FF
.PHONY: hold-report hold-report-lu_bank hold-report-aksu_luf hold-report-selftest

hold-report: hold-report-lu_bank hold-report-aksu_luf

hold-report-lu_bank: scripts/hold_cells.tcl
	$(LU_BANK_ENV) $(HOLD_REPORT_ENV) $(call layout,scripts/hold_cells.tcl) 2>&1 | tee $(LU_BANK)/logs/hold_cells.log

hold-report-aksu_luf: scripts/hold_cells.tcl
	$(AKSU_LUF_ENV) $(HOLD_REPORT_ENV) MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LU_BANK_FAST_LIB)' \
	  $(call layout,scripts/hold_cells.tcl) 2>&1 | tee $(AKSU_LUF)/logs/hold_cells.log

hold-report-selftest: scripts/hold_cells.tcl
	@if $(LU_BANK_ENV) $(HOLD_REPORT_ENV) HOLD_SPEF=missing.spef $(call layout,scripts/hold_cells.tcl) \
	    > $(LU_BANK)/logs/hold_cells_selftest.log 2>&1; then \
	  echo "hold-report-selftest: FAIL, the report ran without parasitics"; exit 1; \
	fi
	@grep -q 'hold cells: no parasitics in' $(LU_BANK)/logs/hold_cells_selftest.log \
	  || { echo "hold-report-selftest: FAIL, no line for the missing parasitics"; exit 1; }
	@echo "hold-report-selftest: PASS"
