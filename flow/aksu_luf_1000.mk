# aksu_luf top of the 1,000 MHz grade (release 1.3)
#
# The grade lays out the function of release 1.2, the patched copy that
# make writes for the ECO, a second time at 1.000 ns, with the top's stage
# scripts as released, the grade's partition views, its own constraints and
# the settings in flow/aksu_luf_1000_settings.mk. The die follows from the
# partition's outline, which the grade keeps at release 1.1's, and the pins,
# bumps and mesh from the released scripts. Nothing here is read by the
# rules of releases 1.1 and 1.2.

AKSU_LUF_1000 := $(BUILD)/aksu_luf_1000
AKSU_LUF_1000_SDC := constraints/aksu_luf_1000.func.sdc
include flow/aksu_luf_1000_settings.mk

# The grade's partition enters as its abstract, as in the 900 MHz grade
LU_BANK_1000_LEF := $(LU_BANK_1000)/abstract/lu_bank.lef
LU_BANK_1000_SLOW_LIB := $(LU_BANK_1000)/abstract/lu_bank_SS.lib
LU_BANK_1000_FAST_LIB := $(LU_BANK_1000)/abstract/lu_bank_FF.lib
LU_BANK_1000_GDS := $(LU_BANK_1000)/8_final.gds

AKSU_LUF_1000_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LU_BANK_1000_LEF)
AKSU_LUF_1000_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LU_BANK_1000_SLOW_LIB)
AKSU_LUF_1000_FLOW := flow/common_setup.tcl flow/common_checks.tcl flow/common_scan.tcl flow/common_spares.tcl \
  flow/common_reports.tcl $(wildcard tools/hooks/*.tcl) $(wildcard tools/hooks_1000/*.tcl) $(AKSU_LUF_1000_SDC) \
  flow/aksu_luf_1000_settings.mk
AKSU_LUF_1000_BACK_FLOW := $(AKSU_LUF_1000_FLOW) flow/aksu_luf_clocks.tcl
AKSU_LUF_1000_COMMON_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF_1000) FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(AKSU_LUF_1000_HOOKS) \
  SDC_FILE=$(AKSU_LUF_1000_SDC) MACRO_LEFS='$(AKSU_LUF_1000_MACRO_LEFS)'
AKSU_LUF_1000_PLACE_ENV := $(AKSU_LUF_1000_COMMON_ENV) MACRO_LIBS='$(AKSU_LUF_1000_MACRO_LIBS)' FLOW_VTS='$(AKSU_LUF_1000_PLACE_VTS)'
AKSU_LUF_1000_ENV := $(AKSU_LUF_1000_COMMON_ENV) MACRO_LIBS='$(AKSU_LUF_1000_MACRO_LIBS)' FLOW_VTS='$(AKSU_LUF_1000_VTS)'
AKSU_LUF_1000_REPAIR_ENV := $(AKSU_LUF_1000_COMMON_ENV) FLOW_VTS='$(AKSU_LUF_1000_VTS)' FLOW_CORNERS='SS FF' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib' BANK_LIBS='$(LU_BANK_1000_SLOW_LIB) $(LU_BANK_1000_FAST_LIB)'
AKSU_LUF_1000_SIGNOFF := signoff/aksu_luf_1000.toml

.PHONY: synth-aksu_luf_1000 floorplan-aksu_luf_1000 place-aksu_luf_1000 cts-aksu_luf_1000 global-route-aksu_luf_1000 \
  route-aksu_luf_1000 final-aksu_luf_1000 abstract-aksu_luf_1000 picture-aksu_luf_1000 signoff-aksu_luf_1000 \
  early-aksu_luf_1000 clean-aksu_luf_1000

synth-aksu_luf_1000: $(AKSU_LUF_1000)/synth.v
floorplan-aksu_luf_1000: $(AKSU_LUF_1000)/1_floorplan.def
place-aksu_luf_1000: $(AKSU_LUF_1000)/4_detail_place.def
cts-aksu_luf_1000: $(AKSU_LUF_1000)/5_cts.def
global-route-aksu_luf_1000: $(AKSU_LUF_1000)/6_global_route.def
route-aksu_luf_1000: $(AKSU_LUF_1000)/7_detail_route.def
final-aksu_luf_1000: $(AKSU_LUF_1000)/8_final.gds

# Synthesis of the patched top against the grade's clocks, with the
# partition as a black box timed by the grade's view
$(AKSU_LUF_1000)/synth.sum: $(ECO_RTL) tools/synth.tcl $(AKSU_LUF_1000_SDC) $(AKSU_LUF_1000_MACRO_LIBS) FORCE
	$(fingerprint)

$(AKSU_LUF_1000)/synth.v: $(AKSU_LUF_1000)/synth.sum
	@echo "make: synthesis of the patched aksu_luf, 1,000 MHz grade"
	@mkdir -p $(AKSU_LUF_1000)/logs
	@printf '%s\n' $(ECO_RTL) > $(AKSU_LUF_1000)/rtl.f
	$(call synthesize,aksu_luf,$(AKSU_LUF_1000)/rtl.f,$(AKSU_LUF_1000_SDC),$(AKSU_LUF_1000),$(AKSU_LUF_1000_MACRO_LIBS)) 2>&1 \
	  | tee $(AKSU_LUF_1000)/logs/synth.log

# Design description of the grade: the patched copy's, with the clocks at
# 1.000 and 2.000 ns, so that every bench run of the sign-off command, and
# the activity that its power and drop read, is at the grade's clock
$(AKSU_LUF_1000)/design.json: $(ECO_COPY)/design.json scripts/grade_design.py scripts/eco_design.py $(AKSU_LUF_1000_SDC)
	python3 scripts/grade_design.py $(ECO_COPY)/design.json --clock clk=1.0 --clock axil_clk=2.0 --sdc $(AKSU_LUF_1000_SDC) -o $@

# One layout stage: $(call aksu_luf_1000_stage,STAGE,INPUT,SCRIPT,ENV,MORE_INPUTS)
define aksu_luf_1000_stage
$(AKSU_LUF_1000)/$(1).sum: $(2) $(3) $(5) FORCE
	$$(fingerprint)

$(AKSU_LUF_1000)/$(1).def: $(AKSU_LUF_1000)/$(1).sum
	@echo "make: $(1) of aksu_luf, 1,000 MHz grade"
	@rm -f $$(@:.def=.odb) $$@
	$$($(4)) $$(call layout,$(3)) 2>&1 | tee $(AKSU_LUF_1000)/logs/$(1).log
endef
$(eval $(call aksu_luf_1000_stage,1_floorplan,$(AKSU_LUF_1000)/synth.v,flow/aksu_luf_floorplan.tcl,AKSU_LUF_1000_PLACE_ENV,\
  $(AKSU_LUF_1000_MACRO_LEFS) flow/aksu_luf_pdn.tcl flow/aksu_luf_bumps.tcl flow/aksu_luf_pins.tcl $(AKSU_LUF_1000_FLOW)))
$(eval $(call aksu_luf_1000_stage,2_scan,$(AKSU_LUF_1000)/1_floorplan.def,flow/aksu_luf_scan.tcl,AKSU_LUF_1000_PLACE_ENV,$(AKSU_LUF_1000_FLOW)))
$(eval $(call aksu_luf_1000_stage,3_global_place,$(AKSU_LUF_1000)/2_scan.def,flow/aksu_luf_1000_global_place.tcl,AKSU_LUF_1000_PLACE_ENV,\
  flow/aksu_luf_global_place.tcl flow/aksu_luf_1000_fences.tcl flow/aksu_luf_fences.tcl flow/aksu_luf_stitch.tcl flow/grade_source.tcl \
  $(AKSU_LUF_1000_FLOW)))
$(eval $(call aksu_luf_1000_stage,4_detail_place,$(AKSU_LUF_1000)/3_global_place.def,flow/aksu_luf_detail_place.tcl,AKSU_LUF_1000_PLACE_ENV,\
  flow/aksu_luf_clocks.tcl $(AKSU_LUF_1000_FLOW)))
$(eval $(call aksu_luf_1000_stage,5_cts,$(AKSU_LUF_1000)/4_detail_place.def,flow/aksu_luf_cts.tcl,AKSU_LUF_1000_REPAIR_ENV,\
  flow/view_tables.tcl flow/boundary_timing.tcl $(LU_BANK_1000_SLOW_LIB) $(LU_BANK_1000_FAST_LIB) $(AKSU_LUF_1000_BACK_FLOW)))
$(eval $(call aksu_luf_1000_stage,6_global_route,$(AKSU_LUF_1000)/5_cts.def,flow/aksu_luf_global_route.tcl,AKSU_LUF_1000_REPAIR_ENV,\
  $(LU_BANK_1000_SLOW_LIB) $(LU_BANK_1000_FAST_LIB) $(AKSU_LUF_1000_BACK_FLOW)))
$(eval $(call aksu_luf_1000_stage,7_detail_route,$(AKSU_LUF_1000)/6_global_route.def,flow/aksu_luf_detail_route.tcl,AKSU_LUF_1000_REPAIR_ENV,\
  $(LU_BANK_1000_SLOW_LIB) $(LU_BANK_1000_FAST_LIB) $(AKSU_LUF_1000_BACK_FLOW)))
$(eval $(call aksu_luf_1000_stage,8_final,$(AKSU_LUF_1000)/7_detail_route.def,flow/aksu_luf_1000_final.tcl,AKSU_LUF_1000_ENV,\
  flow/aksu_luf_final.tcl flow/grade_source.tcl $(AKSU_LUF_1000_FLOW)))

# The bump feed points come with the floorplan. The grade keeps release
# 1.1's bumps, and its sign-off reads release 1.1's feed points, so the
# grade's floorplan must write the same ones.
$(AKSU_LUF_1000)/power_sources.toml: $(AKSU_LUF_1000)/1_floorplan.def

.PHONY: bumps-1000
bumps-1000: $(AKSU_LUF_1000)/power_sources.toml $(abspath $(AKSU_LUF)/power_sources.toml)
	@cmp $^ && echo "bumps-1000: PASS, the grade's feed points are release 1.1's" \
	  || { echo "bumps-1000: FAIL, the grade's floorplan writes other feed points than release 1.1's"; exit 1; }

# GDS of the top with the grade's partition in each of its instances; the
# SRAMs stay empty cells
AKSU_LUF_1000_LAYOUTS := $(LU_BANK_1000_GDS) $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
AKSU_LUF_1000_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(AKSU_LUF_1000_MACRO_LEFS)

$(AKSU_LUF_1000)/8_final.gds: $(AKSU_LUF_1000)/8_final.def $(LU_BANK_1000_GDS) flow/aksu_luf_gds.py
	@echo "make: GDS of aksu_luf, 1,000 MHz grade"
	@rm -f $@
	klayout -zz -r flow/aksu_luf_gds.py \
	  -rd def_file=$(AKSU_LUF_1000)/8_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(AKSU_LUF_1000_GDS_LEFS)' -rd layout_files='$(AKSU_LUF_1000_LAYOUTS)' \
	  -rd empty_cells='fakeram_256x128 fakeram_256x64' 2>&1 | tee $(AKSU_LUF_1000)/logs/8_gds.log

# Tile views, each corner in a session of its own with the grade
# partition's view of that corner
AKSU_LUF_1000_ABSTRACT_ENV := $(AKSU_LUF_1000_COMMON_ENV) FLOW_VTS='$(AKSU_LUF_1000_VTS)' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib' ABSTRACT_STAGE=8_final VIEW_LATE_DERATE=$(VIEW_LATE_DERATE)

# $(call aksu_luf_1000_view,CORNER,PARTITION_VIEW,MORE_TARGETS)
define aksu_luf_1000_view
$(AKSU_LUF_1000)/abstract/aksu_luf_$(1).lib $(AKSU_LUF_1000)/abstract/aksu_luf_$(1).spef $(3) &: \
    $(AKSU_LUF_1000)/8_final.def $(LU_BANK_1000_LEF) $(2) flow/aksu_luf_abstract.tcl flow/view_tables.tcl flow/boundary_timing.tcl \
    $(AKSU_LUF_1000_FLOW)
	@echo "make: $(1) timing view of aksu_luf, 1,000 MHz grade"
	@rm -f $(AKSU_LUF_1000)/abstract/aksu_luf_$(1).lib $(AKSU_LUF_1000)/abstract/aksu_luf_$(1).spef $(3)
	$$(AKSU_LUF_1000_ABSTRACT_ENV) FLOW_CORNERS=$(1) BANK_LIBS=$(2) $$(call layout,flow/aksu_luf_abstract.tcl) 2>&1 \
	  | tee $(AKSU_LUF_1000)/logs/abstract_$(1).log
endef
$(eval $(call aksu_luf_1000_view,SS,$(LU_BANK_1000_SLOW_LIB),$(AKSU_LUF_1000)/abstract/aksu_luf.lef))
$(eval $(call aksu_luf_1000_view,FF,$(LU_BANK_1000_FAST_LIB)))

abstract-aksu_luf_1000: $(AKSU_LUF_1000)/abstract/aksu_luf.lef $(AKSU_LUF_1000)/abstract/aksu_luf_SS.lib \
  $(AKSU_LUF_1000)/abstract/aksu_luf_FF.lib

# Routed layout picture
picture-aksu_luf_1000: doc/images/aksu_luf_1000_routed.png

doc/images/aksu_luf_1000_routed.png: $(AKSU_LUF_1000)/7_detail_route.def scripts/layout_picture.tcl
	@echo "make: picture of the routed aksu_luf, 1,000 MHz grade"
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 PICTURE_LEFS='$(AKSU_LUF_1000_MACRO_LEFS)' PICTURE_CELLS=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl 2>&1 | tee $(AKSU_LUF_1000)/logs/picture.log

# Whole sign-off of the routed top; its pins, pin order and outline are
# frozen against release 1.1's routed top, which make builds first
signoff-aksu_luf_1000: $(AKSU_LUF_1000)/8_final.gds $(AKSU_LUF_1000)/design.json views-lu_bank_1000 \
    $(abspath $(AKSU_LUF)/8_final.def $(AKSU_LUF)/power_sources.toml)
	signoff run $(AKSU_LUF_1000_SIGNOFF) --out $(BUILD)/signoff/aksu_luf_1000 -j $(THREADS)

# Constraints of the placed top by the sign-off command
early-aksu_luf_1000: $(AKSU_LUF_1000)/3_global_place.def $(AKSU_LUF_1000)/design.json views-lu_bank_1000
	signoff run $(AKSU_LUF_1000_SIGNOFF) --early $< --out $(AKSU_LUF_1000)/signoff_early -j $(THREADS)

clean-aksu_luf_1000:
	rm -rf $(AKSU_LUF_1000)

# Limits and design description of the grade by the sign-off command. The
# configuration reads release 1.1's bump feed points, which the 900 MHz
# top's floorplan writes.
.PHONY: design-aksu_luf_1000
design-aksu_luf_1000: $(AKSU_LUF_1000)/design.json $(AKSU_LUF)/power_sources.toml
	signoff run $(AKSU_LUF_1000_SIGNOFF) --only lock,design --out $(BUILD)/signoff_design/aksu_luf_1000 -j $(THREADS)

# Releases 1.1 and 1.2 are built by their released files: every file of the
# flow, constraints, settings, tool layer, scripts, sign-off configurations,
# sources and ECO patches that release 1.2's commit holds must be unchanged.
# The Makefile is left out, since it includes the grade's fragments, and so
# are the documents among them (*.rst, *.md) and the pending list, which
# no build step reads. The files that the frozen outline revised are
# compared with the commit of that change instead (flow/released.mk).
RELEASE_1_2_COMMIT := 744f7f1
RELEASED_FOLDERS := flow constraints tools scripts signoff eco designs rtl tb design.json
RELEASED_DOCUMENTS := '*.rst' '*.md' signoff/pending
.PHONY: released-unchanged
released-unchanged:
	@git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} || { echo "released-unchanged: FAIL, commit $(RELEASE_1_2_COMMIT) is not in this clone"; exit 1; }
	@files=$$(git ls-tree -r --name-only $(RELEASE_1_2_COMMIT) -- $(RELEASED_FOLDERS) \
	  | grep -v -x $(foreach pattern,$(RELEASED_DOCUMENTS),-e $(subst *,.*,$(subst .,\.,$(pattern)))) $(released_revised_patterns)); \
	echo "released-unchanged: $$(echo "$$files" | wc -l) files of $(RELEASE_1_2_COMMIT)"; \
	if git diff --stat --exit-code $(RELEASE_1_2_COMMIT) -- $$files; then \
	  echo "released-unchanged: PASS, no file that builds releases 1.1 and 1.2 differs from $(RELEASE_1_2_COMMIT)"; \
	else \
	  echo "released-unchanged: FAIL, the files above differ from $(RELEASE_1_2_COMMIT)"; exit 1; \
	fi
	@$(call released_revised_compare,$(OUTLINE_COMMIT),released-unchanged)
