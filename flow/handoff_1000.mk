# Hand-off of the 1,000 MHz grade

HANDOFF_1000 := $(BUILD)/handoff_1000
HANDOFF_1000_UNSTAMPED := $(BUILD)/handoff_1000_unstamped
HANDOFF_1000_RELEASE := 1.3
HANDOFF_1000_GRADE := Aksu-LUF 1,000 MHz grade (release 1.3)

AKSU_LUF_1000_SIGNOFF_OUT ?= $(BUILD)/signoff/aksu_luf_1000
LU_BANK_1000_SIGNOFF_OUT ?= $(BUILD)/signoff/lu_bank_1000
AKSU_LUF_1000_VIEWS ?= $(AKSU_LUF_1000)/abstract
AKSU_LUF_1000_FLAT ?= $(AKSU_LUF_1000)/flat

.PHONY: handoff-1000 handoff-check-1000 handoff-1000-view-ages handoff-grade-selftest

# The macros of flow/handoff.mk are called as flow/eco.mk calls them, with
# HANDOFF, HANDOFF_LOGS and both lists pointed at the grade and set back
# after. They copy into the unstamped folder, and each file then reaches
# build/handoff_1000 through scripts/handoff_grade.py, which adds the line
# naming the grade. Built inputs are named by absolute path, so the
# catch-all rule of flow/handoff.mk stops on a missing one and no layout
# stage of the grade is rerun from here.
saved_handoff := $(HANDOFF)
saved_handoff_logs := $(HANDOFF_LOGS)
saved_handoff_files := $(HANDOFF_FILES)
saved_handoff_sources := $(HANDOFF_SOURCES)
HANDOFF := $(HANDOFF_1000_UNSTAMPED)
HANDOFF_LOGS := $(BUILD)/handoff_1000_logs
HANDOFF_FILES :=
HANDOFF_SOURCES :=

# GDS and abstracts
# The tile's views are taken, not remade as in release 1.1, because their
# rule in flow/aksu_luf_1000.mk is a layout stage.
$(eval $(call handoff_take,aksu_luf.gds,$(AKSU_LUF_1000)/8_final.gds))
$(eval $(call handoff_take,aksu_luf.lef,$(AKSU_LUF_1000_VIEWS)/aksu_luf.lef))
$(foreach corner,SS FF,$(eval $(call handoff_take,aksu_luf_$(corner).lib,$(AKSU_LUF_1000_VIEWS)/aksu_luf_$(corner).lib)))
$(eval $(call handoff_take,lu_bank.lef,$(LU_BANK_1000_LEF)))
$(foreach corner,SS TT FF,$(eval $(call handoff_take,lu_bank_$(corner).lib,$(LU_BANK_1000)/abstract/lu_bank_$(corner).lib)))

# Netlists and parasitics of the sign-off runs
$(eval $(call handoff_take,aksu_luf.v,$(AKSU_LUF_1000_SIGNOFF_OUT)/layout/final.v))
$(eval $(call handoff_take,lu_bank.v,$(LU_BANK_1000_SIGNOFF_OUT)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,aksu_luf_$(corner).spef,$(AKSU_LUF_1000_SIGNOFF_OUT)/parasitics/$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,lu_bank_$(corner).spef,$(LU_BANK_1000_SIGNOFF_OUT)/parasitics/$(corner).spef)))

# Flat timing reports
$(foreach label,$(HANDOFF_FLAT_LABELS),\
  $(foreach report,hops classes hop_setup_paths hop_hold_paths class_inputs class_outputs class_scan class_registers,\
    $(eval $(call handoff_take,reports/flat_$(report)_$(label).rpt,$(AKSU_LUF_1000_FLAT)/$(report)_$(label).rpt))))

# Constraints on the final databases
# The grade's own environments load SLVT cells, which both final databases
# hold, and source tools/hooks_1000 as the grade's layout stages did.
LU_BANK_1000_HANDOFF_INPUTS := $(wildcard tools/hooks_1000/*.tcl) flow/lu_bank_1000_settings.mk flow/handoff_1000.mk
AKSU_LUF_1000_HANDOFF_INPUTS := $(LU_BANK_1000_LEF) $(LU_BANK_1000_SLOW_LIB) $(LU_BANK_1000_FAST_LIB) \
  $(wildcard tools/hooks_1000/*.tcl) flow/aksu_luf_1000_settings.mk flow/handoff_1000.mk
$(eval $(call handoff_sdc,lu_bank,func,constraints/lu_bank_1000.func.sdc,$(LU_BANK_1000)/8_final.odb,\
  $(LU_BANK_1000_REPAIR_ENV),$(LU_BANK_1000_HANDOFF_INPUTS)))
$(eval $(call handoff_sdc,lu_bank,shift,constraints/lu_bank_1000.shift_flow.sdc,$(LU_BANK_1000)/8_final.odb,\
  $(LU_BANK_1000_REPAIR_ENV),$(LU_BANK_1000_HANDOFF_INPUTS)))
$(eval $(call handoff_sdc,aksu_luf,func,constraints/aksu_luf_1000.func.sdc,$(AKSU_LUF_1000)/8_final.odb,\
  $(AKSU_LUF_1000_REPAIR_ENV),$(AKSU_LUF_1000_HANDOFF_INPUTS)))
$(eval $(call handoff_sdc,aksu_luf,shift,constraints/aksu_luf_1000.shift_flow.sdc,$(AKSU_LUF_1000)/8_final.odb,\
  $(AKSU_LUF_1000_REPAIR_ENV),$(AKSU_LUF_1000_HANDOFF_INPUTS)))

HANDOFF_1000_FILES := $(HANDOFF_FILES)
HANDOFF_1000_SOURCES := $(HANDOFF_SOURCES)
HANDOFF := $(saved_handoff)
HANDOFF_LOGS := $(saved_handoff_logs)
HANDOFF_FILES := $(saved_handoff_files)
HANDOFF_SOURCES := $(saved_handoff_sources)

# Age of the views
# A view older than what its rule reads would go out beside a newer layout,
# and nothing here remakes it. The partition's views are compared with their
# fingerprint, which changes only when the final layout does, and the tile's
# with the top's final DEF and the partition's LEF.
HANDOFF_1000_VIEW_AGES := \
  $(foreach view,lu_bank.lef lu_bank_SS.lib lu_bank_TT.lib lu_bank_FF.lib,$(LU_BANK_1000)/abstract/$(view):$(LU_BANK_1000)/abstract.sum) \
  $(foreach view,aksu_luf.lef aksu_luf_SS.lib aksu_luf_FF.lib,\
    $(AKSU_LUF_1000_VIEWS)/$(view):$(AKSU_LUF_1000)/8_final.def $(AKSU_LUF_1000_VIEWS)/$(view):$(LU_BANK_1000_LEF))

handoff-1000-view-ages:
	@stale=0; \
	for pair in $(HANDOFF_1000_VIEW_AGES); do \
	  view=$${pair%%:*}; source=$${pair#*:}; \
	  if [ ! -e "$$source" ]; then \
	    echo "handoff: $$source is missing, so the age of $$view cannot be checked"; stale=1; \
	  elif [ "$$source" -nt "$$view" ]; then \
	    echo "handoff: $$view is older than $$source"; stale=1; \
	  fi; \
	done; \
	if [ $$stale = 1 ]; then \
	  echo "handoff: FAIL, make views-lu_bank_1000 and abstract-aksu_luf_1000 remake the views"; exit 1; \
	fi; \
	echo "handoff: views of the 1,000 MHz grade are newer than their layouts"

$(addprefix $(HANDOFF_1000_UNSTAMPED)/,aksu_luf.lef aksu_luf_SS.lib aksu_luf_FF.lib lu_bank.lef lu_bank_SS.lib lu_bank_TT.lib lu_bank_FF.lib): \
  | handoff-1000-view-ages

# Stamped copies
$(addprefix $(HANDOFF_1000)/,$(HANDOFF_1000_FILES)): $(HANDOFF_1000)/%: $(HANDOFF_1000_UNSTAMPED)/% scripts/handoff_grade.py
	@mkdir -p $(@D)
	python3 scripts/handoff_grade.py $< $@ --grade '$(HANDOFF_1000_GRADE)'

# Release and manifest
# The GDS is handed off unchanged, so the grade is added to the source of
# its manifest line instead.
handoff_1000_gds_note := , $(HANDOFF_1000_GRADE)
handoff_1000_entry = '$(1)$(if $(filter %.gds,$(firstword $(subst =, ,$(1)))),$(handoff_1000_gds_note))'

$(HANDOFF_1000)/RELEASES.tsv: $(addprefix $(HANDOFF_1000)/,$(HANDOFF_1000_FILES)) scripts/handoff_releases.py
	python3 scripts/handoff_releases.py $(HANDOFF_1000) --releases $(HANDOFF_1000_RELEASE) \
	  $(addsuffix =$(HANDOFF_1000_RELEASE),$(HANDOFF_1000_FILES))

$(HANDOFF_1000)/MANIFEST.tsv: $(HANDOFF_1000)/RELEASES.tsv scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_1000) $(foreach entry,$(HANDOFF_1000_SOURCES),$(call handoff_1000_entry,$(entry))) \
	  RELEASES.tsv=scripts/handoff_releases.py

handoff-1000: $(HANDOFF_1000)/MANIFEST.tsv

# Checks of the folder
# The functional constraints must still give the grade's clock periods after
# write_sdc, in ps as it writes them.
HANDOFF_1000_PERIODS := lu_bank.func.sdc:core_clk:1000 aksu_luf.func.sdc:core_clk:1000 aksu_luf.func.sdc:axil_clk:2000

handoff-check-1000:
	python3 scripts/handoff_manifest.py --check $(HANDOFF_1000)
	python3 scripts/handoff_releases.py --check $(HANDOFF_1000) --releases $(HANDOFF_1000_RELEASE)
	python3 scripts/handoff_grade.py --check $(HANDOFF_1000) --grade '$(HANDOFF_1000_GRADE)' --release $(HANDOFF_1000_RELEASE)
	@for entry in $(HANDOFF_1000_PERIODS); do \
	  IFS=: read -r file clock period <<< "$$entry"; \
	  if grep -q -E "^create_clock -name $$clock -period $$period(\.0+)? " $(HANDOFF_1000)/$$file; then \
	    echo "handoff: $$clock of $$file at $$period ps"; \
	  else \
	    echo "handoff: FAIL, $$file does not give $$clock a period of $$period ps"; exit 1; \
	  fi; \
	done

# Grade check on an unstamped copy
# Every file of the hand-off is copied as the macros left it, before the
# stamp, and the check must fail and name each one.
HANDOFF_GRADE_SELFTEST := $(BUILD)/handoff_grade_selftest

handoff-grade-selftest: $(addprefix $(HANDOFF_1000_UNSTAMPED)/,$(HANDOFF_1000_FILES)) scripts/handoff_grade.py
	@rm -rf $(HANDOFF_GRADE_SELFTEST)
	@mkdir -p $(HANDOFF_GRADE_SELFTEST)
	@echo "handoff-grade-selftest: copying $(words $(HANDOFF_1000_FILES)) unstamped files into $(HANDOFF_GRADE_SELFTEST)"
	@cd $(HANDOFF_1000_UNSTAMPED) && cp --parents $(HANDOFF_1000_FILES) $(abspath $(HANDOFF_GRADE_SELFTEST))
	@if python3 scripts/handoff_grade.py --check $(HANDOFF_GRADE_SELFTEST) --grade '$(HANDOFF_1000_GRADE)' \
	    --release $(HANDOFF_1000_RELEASE) > $(HANDOFF_GRADE_SELFTEST).log; then \
	  cat $(HANDOFF_GRADE_SELFTEST).log; \
	  echo "handoff-grade-selftest: FAIL, the unstamped copy passed"; exit 1; \
	fi
	@cat $(HANDOFF_GRADE_SELFTEST).log
	@for file in $(HANDOFF_1000_FILES); do \
	  grep -q -F "handoff_grade: $$file FAIL," $(HANDOFF_GRADE_SELFTEST).log \
	    || { echo "handoff-grade-selftest: FAIL, $$file was not caught"; exit 1; }; \
	done
	@echo "handoff-grade-selftest: caught all $(words $(HANDOFF_1000_FILES)) files"
	@rm -rf $(HANDOFF_GRADE_SELFTEST)
	@echo "handoff-grade-selftest: PASS"
