# aksu_luf top level

AKSU_LUF := $(BUILD)/aksu_luf
AKSU_LUF_RTL := rtl/aksu_pkg.sv rtl/aksu_clock_gate.sv rtl/aksu_sync.sv rtl/aksu_reset_sync.sv \
  $(sort $(wildcard rtl/luf_*.sv)) rtl/aksu_luf.sv
AKSU_LUF_SDC := constraints/aksu_luf.func.sdc

# The partition enters the top as its abstract, written from its placed
# database: a LEF and the slow-corner timing view
LU_BANK_ABSTRACT_LEF ?= $(LU_BANK)/abstract/lu_bank.lef
LU_BANK_ABSTRACT_LIB ?= $(LU_BANK)/abstract/lu_bank_slow.lib

AKSU_LUF_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LU_BANK_ABSTRACT_LEF)
AKSU_LUF_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LU_BANK_ABSTRACT_LIB)
AKSU_LUF_FLOW := flow/common_setup.tcl flow/common_checks.tcl flow/common_scan.tcl flow/common_reports.tcl \
  $(wildcard tools/hooks/*.tcl) $(AKSU_LUF_SDC)
AKSU_LUF_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  SDC_FILE=$(AKSU_LUF_SDC) MACRO_LEFS='$(AKSU_LUF_MACRO_LEFS)' MACRO_LIBS='$(AKSU_LUF_MACRO_LIBS)'

.PHONY: $(addsuffix -aksu_luf,$(LEVEL_TARGETS)) flat-timing-aksu_luf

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
$(AKSU_LUF)/4_detail_place.sum: $(AKSU_LUF)/3_global_place.def flow/aksu_luf_detail_place.tcl $(AKSU_LUF_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF)/4_detail_place.def: $(AKSU_LUF)/4_detail_place.sum
	@echo "make: detailed placement of aksu_luf"
	@rm -f $(@:.def=.odb) $@
	$(AKSU_LUF_ENV) $(call layout,flow/aksu_luf_detail_place.tcl) 2>&1 | tee $(AKSU_LUF)/logs/4_detail_place.log

# Flat timing across the partition hops, on the placed databases of both
# levels with wire estimates. FLAT_STAGE names the stage of both levels.
FLAT_STAGE ?= 4_detail_place
AKSU_LUF_FLAT := $(AKSU_LUF)/flat
AKSU_LUF_FLAT_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  SDC_FILE=$(AKSU_LUF_SDC) FLAT_DIR=$(AKSU_LUF_FLAT) \
  MACRO_LEFS='$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib'

flat-timing-aksu_luf: $(AKSU_LUF)/$(FLAT_STAGE).def $(LU_BANK)/$(FLAT_STAGE).def scripts/flat_export.tcl scripts/flat_timing.tcl
	@echo "make: flat timing of aksu_luf over lu_bank at $(FLAT_STAGE)"
	@mkdir -p $(AKSU_LUF)/logs
	$(AKSU_LUF_ENV) FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(AKSU_LUF_FLAT) $(call layout,scripts/flat_export.tcl) 2>&1 | tee $(AKSU_LUF)/logs/flat_export_aksu_luf.log
	$(LU_BANK_ENV) FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(AKSU_LUF_FLAT) $(call layout,scripts/flat_export.tcl) 2>&1 | tee $(AKSU_LUF)/logs/flat_export_lu_bank.log
	$(AKSU_LUF_FLAT_ENV) $(call layout,scripts/flat_timing.tcl) 2>&1 | tee $(AKSU_LUF)/logs/flat_timing.log

# The floorplan and scan check covers the partition only so far
check-floorplan-aksu_luf: $(AKSU_LUF)/$(CHECK_STAGE).def
	@echo "check-floorplan-aksu_luf: FAIL, no floorplan and scan check of the top exists yet"
	@exit 1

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
early-aksu_luf: $(AKSU_LUF)/3_global_place.def
	signoff run signoff/aksu_luf.toml --early $< --out $(AKSU_LUF)/signoff_early -j $(THREADS)

clean-aksu_luf:
	rm -rf $(AKSU_LUF)
