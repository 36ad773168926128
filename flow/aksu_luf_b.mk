# aksu_luf top, revision B (release 1.4)
#
# Revision B lays out release 1.2's function (the patched copy that make
# writes for the ECO, synthesized as release 1.2's reference netlist) again
# at 900 MHz, on release 1.1's routed partition and its views, with release
# 1.1's constraints, die, pins, bumps and mesh. Its floorplan and scan
# stages run the released scripts. From global placement on it has stage
# scripts of its own. Nothing here is read by the rules of releases 1.1 to
# 1.3.

AKSU_LUF_B := $(BUILD)/aksu_luf_b
AKSU_LUF_B_SDC := $(AKSU_LUF_SDC)
AKSU_LUF_B_SIGNOFF := signoff/aksu_luf_b.toml
AKSU_LUF_B_SIGNOFF_OUT ?= $(BUILD)/signoff/aksu_luf_b

AKSU_LUF_B_MACRO_LEFS := $(AKSU_LUF_MACRO_LEFS)
AKSU_LUF_B_MACRO_LIBS := $(AKSU_LUF_MACRO_LIBS)
AKSU_LUF_B_FLOW := $(AKSU_LUF_FLOW) flow/aksu_luf_b_blocks.tcl
AKSU_LUF_B_BACK_FLOW := $(AKSU_LUF_B_FLOW) flow/aksu_luf_clocks.tcl
AKSU_LUF_B_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF_B) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  SDC_FILE=$(AKSU_LUF_B_SDC) MACRO_LEFS='$(AKSU_LUF_B_MACRO_LEFS)' MACRO_LIBS='$(AKSU_LUF_B_MACRO_LIBS)'
AKSU_LUF_B_REPAIR_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF_B) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  FLOW_CORNERS='SS FF' SDC_FILE=$(AKSU_LUF_B_SDC) MACRO_LEFS='$(AKSU_LUF_B_MACRO_LEFS)' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib' BANK_LIBS='$(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB)'

.PHONY: floorplan-aksu_luf_b place-aksu_luf_b cts-aksu_luf_b global-route-aksu_luf_b route-aksu_luf_b final-aksu_luf_b \
  picture-aksu_luf_b signoff-aksu_luf_b early-aksu_luf_b design-aksu_luf_b clean-aksu_luf_b

floorplan-aksu_luf_b: $(AKSU_LUF_B)/1_floorplan.def
place-aksu_luf_b: $(AKSU_LUF_B)/4_detail_place.def
cts-aksu_luf_b: $(AKSU_LUF_B)/5_cts.def
global-route-aksu_luf_b: $(AKSU_LUF_B)/6_global_route.def
route-aksu_luf_b: $(AKSU_LUF_B)/7_detail_route.def
final-aksu_luf_b: $(AKSU_LUF_B)/8_final.gds

# Netlist: release 1.2's reference, which the ECO's rule synthesizes from the
# patched copy with release 1.1's constraints and views
$(AKSU_LUF_B)/synth.sum: $(ECO_COPY)/synth.v FORCE
	$(fingerprint)

$(AKSU_LUF_B)/synth.v: $(AKSU_LUF_B)/synth.sum
	@mkdir -p $(AKSU_LUF_B)/logs
	cp $(ECO_COPY)/synth.v $@

# One layout stage: $(call aksu_luf_b_stage,STAGE,INPUT,SCRIPT,ENV,MORE_INPUTS)
define aksu_luf_b_stage
$(AKSU_LUF_B)/$(1).sum: $(2) $(3) $(5) FORCE
	$$(fingerprint)

$(AKSU_LUF_B)/$(1).def: $(AKSU_LUF_B)/$(1).sum
	@echo "make: $(1) of aksu_luf, revision B"
	@mkdir -p $(AKSU_LUF_B)/logs
	@rm -f $$(@:.def=.odb) $$@
	$$($(4)) $$(call layout,$(3)) 2>&1 | tee $(AKSU_LUF_B)/logs/$(1).log
endef
$(eval $(call aksu_luf_b_stage,1_floorplan,$(AKSU_LUF_B)/synth.v,flow/aksu_luf_floorplan.tcl,AKSU_LUF_B_ENV,\
  $(AKSU_LUF_B_MACRO_LEFS) flow/aksu_luf_pdn.tcl flow/aksu_luf_bumps.tcl flow/aksu_luf_pins.tcl $(AKSU_LUF_FLOW)))
$(eval $(call aksu_luf_b_stage,2_scan,$(AKSU_LUF_B)/1_floorplan.def,flow/aksu_luf_scan.tcl,AKSU_LUF_B_ENV,$(AKSU_LUF_FLOW)))
$(eval $(call aksu_luf_b_stage,3_global_place,$(AKSU_LUF_B)/2_scan.def,flow/aksu_luf_b_global_place.tcl,AKSU_LUF_B_ENV,\
  flow/aksu_luf_b_fences.tcl flow/aksu_luf_stitch.tcl $(AKSU_LUF_B_FLOW)))
$(eval $(call aksu_luf_b_stage,4_detail_place,$(AKSU_LUF_B)/3_global_place.def,flow/aksu_luf_b_detail_place.tcl,AKSU_LUF_B_ENV,\
  flow/aksu_luf_clocks.tcl $(AKSU_LUF_B_FLOW)))
$(eval $(call aksu_luf_b_stage,5_cts,$(AKSU_LUF_B)/4_detail_place.def,flow/aksu_luf_b_cts.tcl,AKSU_LUF_B_REPAIR_ENV,\
  flow/view_tables.tcl flow/boundary_timing.tcl $(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB) $(AKSU_LUF_B_BACK_FLOW)))
$(eval $(call aksu_luf_b_stage,6_global_route,$(AKSU_LUF_B)/5_cts.def,flow/aksu_luf_b_global_route.tcl,AKSU_LUF_B_REPAIR_ENV,\
  $(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB) $(AKSU_LUF_B_BACK_FLOW)))
$(eval $(call aksu_luf_b_stage,7_detail_route,$(AKSU_LUF_B)/6_global_route.def,flow/aksu_luf_b_detail_route.tcl,AKSU_LUF_B_REPAIR_ENV,\
  $(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB) $(AKSU_LUF_B_BACK_FLOW)))
$(eval $(call aksu_luf_b_stage,8_final,$(AKSU_LUF_B)/7_detail_route.def,flow/aksu_luf_b_final.tcl,AKSU_LUF_B_ENV,$(AKSU_LUF_FLOW)))

# The bump feed points come with the floorplan
$(AKSU_LUF_B)/power_sources.toml: $(AKSU_LUF_B)/1_floorplan.def

# GDS with release 1.1's partition in each of its instances; the SRAMs stay
# empty cells
$(AKSU_LUF_B)/8_final.gds: $(AKSU_LUF_B)/8_final.def $(LU_BANK_GDS) flow/aksu_luf_gds.py
	@echo "make: GDS of aksu_luf, revision B"
	@rm -f $@
	klayout -zz -r flow/aksu_luf_gds.py \
	  -rd def_file=$(AKSU_LUF_B)/8_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(AKSU_LUF_GDS_LEFS)' -rd layout_files='$(AKSU_LUF_LAYOUTS)' \
	  -rd empty_cells='fakeram_256x128 fakeram_256x64' 2>&1 | tee $(AKSU_LUF_B)/logs/8_gds.log

# Routed layout picture
picture-aksu_luf_b: doc/images/aksu_luf_b_routed.png

doc/images/aksu_luf_b_routed.png: $(AKSU_LUF_B)/7_detail_route.def scripts/layout_picture.tcl
	@echo "make: picture of the routed aksu_luf, revision B"
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 PICTURE_LEFS='$(AKSU_LUF_B_MACRO_LEFS)' PICTURE_CELLS=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl 2>&1 | tee $(AKSU_LUF_B)/logs/picture.log

# Whole sign-off of the routed top. Its pins, pin order, outline and the
# grid above its routing are frozen against release 1.1's routed top, which
# make builds first.
signoff-aksu_luf_b: $(AKSU_LUF_B)/8_final.gds $(ECO_COPY)/synth.v $(ECO_COPY)/design.json \
    $(abspath $(AKSU_LUF)/8_final.def $(AKSU_LUF)/power_sources.toml)
	signoff run $(AKSU_LUF_B_SIGNOFF) --out $(AKSU_LUF_B_SIGNOFF_OUT) -j $(THREADS)

# Constraints of the placed top by the sign-off command
early-aksu_luf_b: $(AKSU_LUF_B)/3_global_place.def $(ECO_COPY)/design.json views-lu_bank
	signoff run $(AKSU_LUF_B_SIGNOFF) --early $< --out $(AKSU_LUF_B)/signoff_early -j $(THREADS)

# Limits and design description by the sign-off command
design-aksu_luf_b: $(ECO_COPY)/design.json $(AKSU_LUF)/power_sources.toml
	signoff run $(AKSU_LUF_B_SIGNOFF) --only lock,design --out $(BUILD)/signoff_design/aksu_luf_b -j $(THREADS)

clean-aksu_luf_b:
	rm -rf $(AKSU_LUF_B)

# Global route overflow over the adjusted capacity in all three routes: the
# global route stage's first route, its route after repair, and the route
# that the detailed route stage makes before routing in detail
.PHONY: route-overflow-b route-overflow-selftest strap-tracks-b
ROUTE_OVERFLOW_B := '$(AKSU_LUF_B)/logs/6_global_route.log:first route' '$(AKSU_LUF_B)/logs/6_global_route.log:repair route' \
  '$(AKSU_LUF_B)/logs/7_detail_route.log:own route of detailed routing'

route-overflow-b: tools/route_overflow.py
	python3 tools/route_overflow.py $(ROUTE_OVERFLOW_B)

# The count must fail on a route with overflow, on one that never ended and
# on a line it cannot read
ROUTE_OVERFLOW_CASES := tools/cases/route_overflow
route-overflow-selftest: tools/route_overflow.py
	python3 tools/route_overflow.py '$(ROUTE_OVERFLOW_CASES)/good.log:first route' '$(ROUTE_OVERFLOW_CASES)/good.log:repair route' \
	  '$(ROUTE_OVERFLOW_CASES)/good.log:own route of detailed routing'
	@for bad in over unfinished garbled; do \
	  if python3 tools/route_overflow.py "$(ROUTE_OVERFLOW_CASES)/$$bad.log:first route"; then \
	    echo "route-overflow-selftest: FAIL, $$bad.log passed"; exit 1; \
	  fi; \
	  echo "route-overflow-selftest: caught $$bad.log"; \
	done
	@echo "route-overflow-selftest: PASS"

# M6 tracks across the straps at the operand pins, counted on the first
# placed database, and the nets that its global route takes across them
strap-tracks-b: scripts/strap_tracks.tcl $(abspath $(AKSU_LUF_B)/3_global_place.odb)
	$(AKSU_LUF_B_ENV) STRAP_STAGE=3_global_place STRAP_REACH=40 STRAP_REPORT=$(AKSU_LUF_B)/reports/strap_tracks.rpt \
	  $(call layout,scripts/strap_tracks.tcl) 2>&1 | tee $(AKSU_LUF_B)/logs/strap_tracks.log

# Congestion maps of the globally routed top at the operand pins and in the
# middle of the column, for revision B and for release 1.1
.PHONY: congestion-maps-b
CONGESTION_AREAS := north {128 230 184 272.16} south {128 0 184 42} column {128 80 184 195}
congestion-maps-b: scripts/congestion_map.tcl $(abspath $(AKSU_LUF_B)/6_global_route.def $(AKSU_LUF)/6_global_route.def)
	@mkdir -p $(AKSU_LUF_B)/logs
	for level in aksu_luf_b aksu_luf; do \
	  MAP_DEF=$(BUILD)/$$level/6_global_route.def MAP_LEFS='$(AKSU_LUF_B_MACRO_LEFS)' MAP_AREAS='$(CONGESTION_AREAS)' \
	    MAP_RESOLUTION=0.1 MAP_PREFIX=doc/images/$${level}_congestion QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui -exit scripts/congestion_map.tcl 2>&1 | tee $(AKSU_LUF_B)/logs/congestion_map_$$level.log; \
	done

# Peak static drop of each rail of the top, over the die and in the operand
# bands at the south and north ends of the column, for release 1.1 and for
# revision B, from their sign-off runs
.PHONY: ir-peak-b
IR_PEAK_AREAS := --area south_band=146.8,0,180.09,27 --area north_band=146.8,245,180.09,272.16
ir-peak-b: scripts/ir_peak.py
	python3 scripts/ir_peak.py $(AKSU_LUF_SIGNOFF_OUT) $(IR_PEAK_AREAS)
	python3 scripts/ir_peak.py $(AKSU_LUF_B_SIGNOFF_OUT) $(IR_PEAK_AREAS)
