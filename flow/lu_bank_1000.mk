# lu_bank partition of the 1,000 MHz grade (release 1.3)
#
# The grade runs the partition's stage scripts as released, in a folder of
# its own, with its own constraints and settings: the layout timed without
# the aim of the 900 MHz flow. Its floorplan is the 900 MHz one, with the
# same frozen core.
# Synthesis and placement use RVT and LVT cells as released; SLVT cells
# come in with the stages from the clock tree on, whose timing repair puts
# them on failing paths. Nothing here is read by the rules of releases 1.1
# and 1.2.

LU_BANK_1000 := $(BUILD)/lu_bank_1000
LU_BANK_1000_SDC := constraints/lu_bank_1000.func.sdc
include flow/lu_bank_1000_settings.mk
LU_BANK_1000_FLOW := flow/common_setup.tcl flow/common_checks.tcl flow/common_scan.tcl flow/common_spares.tcl \
  flow/common_reports.tcl $(wildcard tools/hooks/*.tcl) $(wildcard tools/hooks_1000/*.tcl) $(LU_BANK_1000_SDC) flow/lu_bank_1000_settings.mk
LU_BANK_1000_BACK_FLOW := $(LU_BANK_1000_FLOW) flow/lu_bank_reports.tcl
LU_BANK_1000_COMMON_ENV := LEVEL=lu_bank BUILD_DIR=$(LU_BANK_1000) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(LU_BANK_1000_HOOKS) \
  SDC_FILE=$(LU_BANK_1000_SDC) MACRO_LEFS='$(LU_BANK_MACRO_LEFS)' MACRO_LIBS='$(LU_BANK_MACRO_LIBS)'
LU_BANK_1000_PLACE_ENV := $(LU_BANK_1000_COMMON_ENV) FLOW_VTS='$(LU_BANK_1000_PLACE_VTS)'
LU_BANK_1000_ENV := $(LU_BANK_1000_COMMON_ENV) FLOW_VTS='$(LU_BANK_1000_VTS)'
LU_BANK_1000_REPAIR_ENV := $(LU_BANK_1000_ENV) FLOW_CORNERS='SS FF'
LU_BANK_1000_SIGNOFF := signoff/lu_bank_1000.toml

.PHONY: synth-lu_bank_1000 floorplan-lu_bank_1000 place-lu_bank_1000 cts-lu_bank_1000 global-route-lu_bank_1000 \
  route-lu_bank_1000 final-lu_bank_1000 views-lu_bank_1000 picture-lu_bank_1000 signoff-lu_bank_1000 \
  ci-lu_bank_1000 early-lu_bank_1000 equiv-lu_bank_1000 clean-lu_bank_1000

synth-lu_bank_1000: $(LU_BANK_1000)/synth.v
floorplan-lu_bank_1000: $(LU_BANK_1000)/1_floorplan.def
place-lu_bank_1000: $(LU_BANK_1000)/4_detail_place.def
cts-lu_bank_1000: $(LU_BANK_1000)/5_cts.def
global-route-lu_bank_1000: $(LU_BANK_1000)/6_global_route.def
route-lu_bank_1000: $(LU_BANK_1000)/7_detail_route.def
final-lu_bank_1000: $(LU_BANK_1000)/8_final.gds

# Synthesis of the partition's RTL, which release 1.2 leaves unchanged,
# against the grade's clock
$(LU_BANK_1000)/synth.sum: $(LU_BANK_RTL) tools/synth.tcl $(LU_BANK_1000_SDC) FORCE
	$(fingerprint)

$(LU_BANK_1000)/synth.v: $(LU_BANK_1000)/synth.sum
	@echo "make: synthesis of lu_bank, 1,000 MHz grade"
	@mkdir -p $(LU_BANK_1000)/logs
	@printf '%s\n' $(LU_BANK_RTL) > $(LU_BANK_1000)/rtl.f
	$(call synthesize,lu_bank,$(LU_BANK_1000)/rtl.f,$(LU_BANK_1000_SDC),$(LU_BANK_1000),$(LU_BANK_MACRO_LIBS)) 2>&1 | tee $(LU_BANK_1000)/logs/synth.log

# Design description of the grade: the clock at 1.000 ns, so that every
# bench run of the sign-off command is at the grade's clock, and the bench
# around the partition on the patched copy of release 1.2
$(LU_BANK_1000)/design.json: designs/lu_bank.json $(ECO_COPY)/design.json scripts/grade_design.py scripts/eco_design.py $(LU_BANK_1000_SDC)
	python3 scripts/grade_design.py designs/lu_bank.json --clock clk=1.0 --sdc $(LU_BANK_1000_SDC) --bench-copy $(ECO_COPY) -o $@

# One layout stage: $(call lu_bank_1000_stage,STAGE,INPUT,SCRIPT,ENV,MORE_INPUTS)
define lu_bank_1000_stage
$(LU_BANK_1000)/$(1).sum: $(2) $(3) $(5) FORCE
	$$(fingerprint)

$(LU_BANK_1000)/$(1).def: $(LU_BANK_1000)/$(1).sum
	@echo "make: $(1) of lu_bank, 1,000 MHz grade"
	@rm -f $$(@:.def=.odb) $$@
	$$($(4)) $$(call layout,$(3)) 2>&1 | tee $(LU_BANK_1000)/logs/$(1).log
endef
$(eval $(call lu_bank_1000_stage,1_floorplan,$(LU_BANK_1000)/synth.v,flow/lu_bank_floorplan.tcl,LU_BANK_1000_PLACE_ENV,$(LU_BANK_1000_FLOW)))
$(eval $(call lu_bank_1000_stage,2_scan,$(LU_BANK_1000)/1_floorplan.def,flow/lu_bank_scan.tcl,LU_BANK_1000_PLACE_ENV,$(LU_BANK_1000_FLOW)))
$(eval $(call lu_bank_1000_stage,3_global_place,$(LU_BANK_1000)/2_scan.def,flow/lu_bank_global_place.tcl,LU_BANK_1000_PLACE_ENV,$(LU_BANK_1000_FLOW)))
$(eval $(call lu_bank_1000_stage,4_detail_place,$(LU_BANK_1000)/3_global_place.def,flow/lu_bank_detail_place.tcl,LU_BANK_1000_PLACE_ENV,$(LU_BANK_1000_FLOW)))
$(eval $(call lu_bank_1000_stage,5_cts,$(LU_BANK_1000)/4_detail_place.def,flow/lu_bank_cts.tcl,LU_BANK_1000_REPAIR_ENV,$(LU_BANK_1000_BACK_FLOW)))
$(eval $(call lu_bank_1000_stage,6_global_route,$(LU_BANK_1000)/5_cts.def,flow/lu_bank_1000_global_route.tcl,LU_BANK_1000_REPAIR_ENV,flow/lu_bank_global_route.tcl flow/grade_source.tcl $(LU_BANK_1000_BACK_FLOW)))
$(eval $(call lu_bank_1000_stage,7_detail_route,$(LU_BANK_1000)/6_global_route.def,flow/lu_bank_1000_detail_route.tcl,LU_BANK_1000_REPAIR_ENV,flow/lu_bank_detail_route.tcl flow/grade_source.tcl $(LU_BANK_1000_BACK_FLOW)))
$(eval $(call lu_bank_1000_stage,8_final,$(LU_BANK_1000)/7_detail_route.def,flow/lu_bank_1000_final.tcl,LU_BANK_1000_ENV,flow/lu_bank_final.tcl flow/grade_source.tcl $(LU_BANK_1000_BACK_FLOW)))

# GDS with the kit's cell layouts; the SRAMs stay empty cells
$(LU_BANK_1000)/8_final.gds: $(LU_BANK_1000)/8_final.def flow/lu_bank_gds.py
	@echo "make: GDS of lu_bank, 1,000 MHz grade"
	@rm -f $@
	GDS_DEF=$< GDS_OUT=$@ GDS_EMPTY_CELLS=fakeram_256x64 GDS_MACRO_LEFS='$(LU_BANK_MACRO_LEFS)' \
	  klayout -zz -r flow/lu_bank_gds.py 2>&1 | tee $(LU_BANK_1000)/logs/8_gds.log

# Views of the routed partition for the grade's top: the LEF with the slow
# view, then each other corner in a session of its own
$(LU_BANK_1000)/abstract.sum: $(LU_BANK_1000)/8_final.def flow/lu_bank_abstract.tcl flow/view_tables.tcl flow/boundary_timing.tcl \
    $(LU_BANK_1000_FLOW) FORCE
	$(fingerprint)

# $(call lu_bank_1000_view,CORNER,MORE_TARGETS)
define lu_bank_1000_view
$(LU_BANK_1000)/abstract/lu_bank_$(1).lib $(2) &: $(LU_BANK_1000)/abstract.sum
	@echo "make: $(1) timing view of lu_bank, 1,000 MHz grade"
	@rm -f $$@ $(2)
	$$(LU_BANK_1000_ENV) FLOW_CORNERS=$(1) VIEW_LATE_DERATE=$$(VIEW_LATE_DERATE) $$(call layout,flow/lu_bank_abstract.tcl) 2>&1 \
	  | tee $(LU_BANK_1000)/logs/abstract_$(1).log
endef
$(eval $(call lu_bank_1000_view,SS,$(LU_BANK_1000)/abstract/lu_bank.lef))
$(eval $(call lu_bank_1000_view,TT))
$(eval $(call lu_bank_1000_view,FF))

views-lu_bank_1000: $(foreach corner,SS TT FF,$(LU_BANK_1000)/abstract/lu_bank_$(corner).lib)

# Routed layout picture
picture-lu_bank_1000: doc/images/lu_bank_1000_routed.png

doc/images/lu_bank_1000_routed.png: $(LU_BANK_1000)/8_final.def scripts/layout_picture.tcl
	@echo "make: picture of the routed lu_bank, 1,000 MHz grade"
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 PICTURE_LEFS='$(LU_BANK_MACRO_LEFS)' \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl 2>&1 | tee $(LU_BANK_1000)/logs/picture.log

# Whole sign-off of the routed partition; its outline is frozen against
# release 1.1's routed partition, which make builds first
signoff-lu_bank_1000: $(LU_BANK_1000)/8_final.gds views-lu_bank_1000 $(LU_BANK_1000)/design.json $(abspath $(LU_BANK)/8_final.def)
	signoff run $(LU_BANK_1000_SIGNOFF) --out $(BUILD)/signoff/lu_bank_1000 -j $(THREADS)

# The flow through global placement, failing on any check of the stages or
# on a report that is missing or cannot be read, then the sign-off
# command's early checks of the placed partition
ci-lu_bank_1000: $(LU_BANK_1000)/3_global_place.def
	@for report in 1_floorplan_constraints 1_floorplan_macros 1_floorplan_supplies 2_scan_supplies 3_global_place_constraints \
	    3_global_place_macros 3_global_place_supplies; do \
	  file=$(LU_BANK_1000)/reports/$$report.rpt; \
	  if tail -n 1 $$file 2>/dev/null | grep -q ': PASS$$'; then \
	    echo "ci: $$report of lu_bank_1000 passed"; \
	  else \
	    echo "ci: $$report of lu_bank_1000 failed or unreadable ($$file)"; \
	    exit 1; \
	  fi; \
	done
	python3 scripts/check_floorplan.py $< --flow-script flow/lu_bank_floorplan.tcl

early-lu_bank_1000: $(LU_BANK_1000)/3_global_place.def $(LU_BANK_1000)/design.json
	signoff run $(LU_BANK_1000_SIGNOFF) --early $< --out $(LU_BANK_1000)/signoff_early -j $(THREADS)

clean-lu_bank_1000:
	rm -rf $(LU_BANK_1000)

# Limits and design description of the grade by the sign-off command
.PHONY: design-lu_bank_1000
design-lu_bank_1000: $(LU_BANK_1000)/design.json
	signoff run $(LU_BANK_1000_SIGNOFF) --only lock,design --out $(BUILD)/signoff_design/lu_bank_1000 -j $(THREADS)
