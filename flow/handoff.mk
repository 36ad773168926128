# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_STAGE ?= 8_final
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-check

# Files that earlier targets built are named by their absolute paths, so
# that the hand-off takes them as they are and never reruns a stage of
# either level. A missing one stops make here.
$(abspath $(BUILD))/%:
	@echo "handoff: $(patsubst $(CURDIR)/%,%,$@) is missing, make signoff builds it" >&2
	@exit 1

# Abstract of the tile
# Each corner is written in a session of its own, with the partition's view
# of that corner, because with several corners loaded every view takes the
# slow delays. The extracted wires of each corner come with its view.
AKSU_LUF_ABSTRACT_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  SDC_FILE=$(AKSU_LUF_SDC) MACRO_LEFS='$(AKSU_LUF_MACRO_LEFS)' MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib' \
  ABSTRACT_STAGE=$(HANDOFF_STAGE) VIEW_LATE_DERATE=$(VIEW_LATE_DERATE)

# $(call aksu_luf_view,CORNER,PARTITION_VIEW,MORE_TARGETS)
define aksu_luf_view
$(AKSU_LUF)/abstract/aksu_luf_$(1).lib $(AKSU_LUF)/abstract/aksu_luf_$(1).spef $(3) &: \
    $(abspath $(AKSU_LUF)/$(HANDOFF_STAGE).odb $(LU_BANK_ABSTRACT_LEF) $(2)) \
    flow/aksu_luf_abstract.tcl flow/view_tables.tcl flow/boundary_timing.tcl $(AKSU_LUF_FLOW)
	@echo "make: $(1) timing view of aksu_luf"
	@mkdir -p $(AKSU_LUF)/logs
	@rm -f $(AKSU_LUF)/abstract/aksu_luf_$(1).lib $(AKSU_LUF)/abstract/aksu_luf_$(1).spef $(3)
	$(AKSU_LUF_ABSTRACT_ENV) FLOW_CORNERS=$(1) BANK_LIBS=$(2) $(call layout,flow/aksu_luf_abstract.tcl) 2>&1 | tee $(AKSU_LUF)/logs/abstract_$(1).log
endef
$(eval $(call aksu_luf_view,SS,$(LU_BANK_SLOW_LIB),$(AKSU_LUF)/abstract/aksu_luf.lef))
$(eval $(call aksu_luf_view,FF,$(LU_BANK_FAST_LIB)))

abstract-aksu_luf: $(AKSU_LUF)/abstract/aksu_luf.lef $(AKSU_LUF)/abstract/aksu_luf_SS.lib $(AKSU_LUF)/abstract/aksu_luf_FF.lib

# Copies
# $(call handoff_take,NAME,FILE) copies a file that an earlier target built,
# $(call handoff_copy,NAME,FILE) one that this fragment builds
define handoff_take
HANDOFF_FILES += $(1)
HANDOFF_SOURCES += $(1)=$(2)
$(HANDOFF)/$(1): $(abspath $(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_copy
HANDOFF_FILES += $(1)
HANDOFF_SOURCES += $(1)=$(2)
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# GDS of the top with the partition's layout in its four instances
$(eval $(call handoff_take,aksu_luf.gds,$(AKSU_LUF)/8_final.gds))

# Abstracts of both levels
$(eval $(call handoff_take,lu_bank.lef,$(LU_BANK_ABSTRACT_LEF)))
$(foreach corner,SS TT FF,$(eval $(call handoff_take,lu_bank_$(corner).lib,$(LU_BANK)/abstract/lu_bank_$(corner).lib)))
$(eval $(call handoff_copy,aksu_luf.lef,$(AKSU_LUF)/abstract/aksu_luf.lef))
$(foreach corner,SS FF,$(eval $(call handoff_copy,aksu_luf_$(corner).lib,$(AKSU_LUF)/abstract/aksu_luf_$(corner).lib)))

# Netlists and parasitics as the sign-off runs wrote them
# The runs' netlists leave out the fillers and taps that the flow's
# 8_final.v holds, and they carry the same names as the parasitics.
$(eval $(call handoff_take,aksu_luf.v,$(AKSU_LUF_SIGNOFF_OUT)/layout/final.v))
$(eval $(call handoff_take,lu_bank.v,$(LU_BANK_SIGNOFF_OUT)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,aksu_luf_$(corner).spef,$(AKSU_LUF_SIGNOFF_OUT)/parasitics/$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,lu_bank_$(corner).spef,$(LU_BANK_SIGNOFF_OUT)/parasitics/$(corner).spef)))

# Flat timing reports of both levels: the hops, the worst path of each
# class, and the worst paths of each class, in both modes at SS and FF
HANDOFF_FLAT_LABELS := func_SS func_FF shift_SS shift_FF
$(foreach label,$(HANDOFF_FLAT_LABELS),\
  $(foreach report,hops classes hop_setup_paths hop_hold_paths class_inputs class_outputs class_scan class_registers,\
    $(eval $(call handoff_take,reports/flat_$(report)_$(label).rpt,$(AKSU_LUF)/flat/$(report)_$(label).rpt))))

# Constraints of each level and mode, written from the final database
# They are read as in the flow's stages after the clock tree, at SS and FF,
# so that every port budget names the reference pin that at_mean_arrival
# found. Shift mode takes the flow's constraints, which leave scan_en free.
# write_sdc names the slow corner's library in each set_driving_cell, which
# no other corner loads, so that name is taken out again.
define handoff_sdc_tcl
source flow/common_setup.tcl
if {[info exists ::env(BANK_LIBS)]} {
  foreach corner $$corners lib $$::env(BANK_LIBS) {
    read_liberty -corner $$corner $$lib
  }
}
set ::clock_tree_built 1
load_stage $$::env(HANDOFF_STAGE)
set_propagated_clock [all_clocks]
write_sdc $$::env(HANDOFF_SDC)
puts "handoff: wrote $$::env(HANDOFF_SDC) from $$::env(SDC_FILE)"
endef
export handoff_sdc_tcl

# $(call handoff_sdc,LEVEL,MODE,SDC,DATABASE,ENV,MORE_INPUTS)
define handoff_sdc
HANDOFF_FILES += $(1).$(2).sdc
HANDOFF_SOURCES += $(1).$(2).sdc=$(3),$(4)
$(HANDOFF)/$(1).$(2).sdc: $(abspath $(4) $(6)) $(3) flow/handoff.mk flow/common_setup.tcl $(wildcard tools/hooks/*.tcl)
	@echo "make: $(2) constraints of $(1)"
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(5) SDC_FILE=$(3) HANDOFF_STAGE=$(basename $(notdir $(4))) HANDOFF_SDC=$$@ \
	  $(call layout,<(printf '%s\n' "$$$$handoff_sdc_tcl")) 2>&1 | tee $(HANDOFF_LOGS)/$(1).$(2).sdc.log
	sed -i -E 's/^(set_driving_cell) -library [^ ]+/\1/' $$@
endef
AKSU_LUF_HANDOFF_VIEWS := $(LU_BANK_ABSTRACT_LEF) $(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB)
$(eval $(call handoff_sdc,lu_bank,func,constraints/lu_bank.func.sdc,$(LU_BANK)/8_final.odb,$(LU_BANK_REPAIR_ENV)))
$(eval $(call handoff_sdc,lu_bank,shift,constraints/lu_bank.shift_flow.sdc,$(LU_BANK)/8_final.odb,$(LU_BANK_REPAIR_ENV)))
$(eval $(call handoff_sdc,aksu_luf,func,constraints/aksu_luf.func.sdc,$(AKSU_LUF)/$(HANDOFF_STAGE).odb,$(AKSU_LUF_REPAIR_ENV),$(AKSU_LUF_HANDOFF_VIEWS)))
$(eval $(call handoff_sdc,aksu_luf,shift,constraints/aksu_luf.shift_flow.sdc,$(AKSU_LUF)/$(HANDOFF_STAGE).odb,$(AKSU_LUF_REPAIR_ENV),$(AKSU_LUF_HANDOFF_VIEWS)))

# Manifest of every file with its size and sum
$(HANDOFF)/MANIFEST.tsv: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_SOURCES)

handoff: $(HANDOFF)/MANIFEST.tsv

handoff-check:
	python3 scripts/handoff_manifest.py --check $(HANDOFF)
