# lu_bank back end: clock tree, routing, finishing and views

LU_BANK_BACK_FLOW := $(LU_BANK_FLOW) flow/lu_bank_reports.tcl
LU_BANK_REPAIR_ENV := $(LU_BANK_ENV) FLOW_CORNERS='SS FF'

.PHONY: cts-lu_bank global-route-lu_bank route-lu_bank final-lu_bank views-lu_bank picture-lu_bank signoff-lu_bank

cts-lu_bank: $(LU_BANK)/5_cts.def
global-route-lu_bank: $(LU_BANK)/6_global_route.def
route-lu_bank: $(LU_BANK)/7_detail_route.def
final-lu_bank: $(LU_BANK)/8_final.gds

# Clock tree, then setup and hold repair at SS and FF
$(LU_BANK)/5_cts.sum: $(LU_BANK)/4_detail_place.def flow/lu_bank_cts.tcl $(LU_BANK_BACK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/5_cts.def: $(LU_BANK)/5_cts.sum
	@echo "make: clock tree of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_REPAIR_ENV) $(call layout,flow/lu_bank_cts.tcl) 2>&1 | tee $(LU_BANK)/logs/5_cts.log

# Global route, stopping on overflow, and repair on its estimates
$(LU_BANK)/6_global_route.sum: $(LU_BANK)/5_cts.def flow/lu_bank_global_route.tcl $(LU_BANK_BACK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/6_global_route.def: $(LU_BANK)/6_global_route.sum
	@echo "make: global route of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_REPAIR_ENV) $(call layout,flow/lu_bank_global_route.tcl) 2>&1 | tee $(LU_BANK)/logs/6_global_route.log

# Detailed route, then repair on extracted wires
$(LU_BANK)/7_detail_route.sum: $(LU_BANK)/6_global_route.def flow/lu_bank_detail_route.tcl $(LU_BANK_BACK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/7_detail_route.def: $(LU_BANK)/7_detail_route.sum
	@echo "make: detailed route of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_REPAIR_ENV) $(call layout,flow/lu_bank_detail_route.tcl) 2>&1 | tee $(LU_BANK)/logs/7_detail_route.log

# Fillers and final checks
$(LU_BANK)/8_final.sum: $(LU_BANK)/7_detail_route.def flow/lu_bank_final.tcl $(LU_BANK_BACK_FLOW) FORCE
	$(fingerprint)

$(LU_BANK)/8_final.def: $(LU_BANK)/8_final.sum
	@echo "make: fill and final checks of lu_bank"
	@rm -f $(@:.def=.odb) $@
	$(LU_BANK_ENV) $(call layout,flow/lu_bank_final.tcl) 2>&1 | tee $(LU_BANK)/logs/8_final.log

# GDS with the kit's cell layouts. The SRAMs have no layout in the kit and
# stay empty cells, which sign-off takes as black boxes.
$(LU_BANK)/8_final.gds: $(LU_BANK)/8_final.def flow/lu_bank_gds.py
	@echo "make: GDS of lu_bank"
	@rm -f $@
	GDS_DEF=$< GDS_OUT=$@ GDS_EMPTY_CELLS=fakeram_256x64 GDS_MACRO_LEFS='$(LU_BANK_MACRO_LEFS)' \
	  klayout -zz -r flow/lu_bank_gds.py 2>&1 | tee $(LU_BANK)/logs/8_gds.log

# Abstract from the routed partition. The rule that writes the LEF and the
# slow view stands beside the placement rules; here it gets the routed
# database as input, and each other corner is written in a session of its
# own, since with several corners loaded every view takes the slow delays.
$(LU_BANK)/abstract.sum: $(LU_BANK)/8_final.def

define lu_bank_view
$(LU_BANK)/abstract/lu_bank_$(1).lib: $(LU_BANK)/abstract.sum
	@echo "make: $(1) timing view of lu_bank"
	@rm -f $$@
	$(LU_BANK_ENV) FLOW_CORNERS=$(1) VIEW_LATE_DERATE=$(VIEW_LATE_DERATE) $(call layout,flow/lu_bank_abstract.tcl) 2>&1 | tee $(LU_BANK)/logs/abstract_$(1).log
endef
$(foreach corner,TT FF,$(eval $(call lu_bank_view,$(corner))))

views-lu_bank: $(LU_BANK)/abstract/lu_bank.lef $(LU_BANK)/abstract/lu_bank_SS.lib $(LU_BANK)/abstract/lu_bank_TT.lib \
  $(LU_BANK)/abstract/lu_bank_FF.lib

# Routed layout picture
picture-lu_bank: doc/images/lu_bank_routed.png

doc/images/lu_bank_routed.png: $(LU_BANK)/8_final.def scripts/layout_picture.tcl
	@echo "make: picture of the routed lu_bank"
	PICTURE_DEF=$(LU_BANK)/8_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 PICTURE_LEFS='$(LU_BANK_MACRO_LEFS)' \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl 2>&1 | tee $(LU_BANK)/logs/picture.log

# Whole sign-off of the routed partition
signoff-lu_bank: $(LU_BANK)/8_final.gds views-lu_bank
	signoff run $(LU_BANK_SIGNOFF) --out $(BUILD)/signoff/lu_bank -j $(THREADS)
