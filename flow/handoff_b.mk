# Hand-off of revision B

HANDOFF_B ?= $(BUILD)/handoff_b
HANDOFF_B_UNSTAMPED := $(HANDOFF_B)_unstamped
HANDOFF_B_LOGS := $(HANDOFF_B)_logs
HANDOFF_B_RELEASE := 1.4
HANDOFF_B_REVISION := Aksu-LUF revision B of the 900 MHz top (release 1.4)

AKSU_LUF_B_VIEWS ?= $(AKSU_LUF_B)/abstract
AKSU_LUF_B_FLAT ?= $(AKSU_LUF_B)/flat_signoff

.PHONY: handoff-b handoff-check-b handoff-b-view-ages handoff-stamp-selftest-b

# Refuse an absolute AKSU_LUF_B for the hand-off. Its inputs are named by
# absolute path, which would then be the targets of revision B's stage
# rules, and make would rerun the layout from here.
ifneq ($(filter handoff-b handoff-stamp-selftest-b,$(MAKECMDGOALS)),)
ifneq ($(filter /%,$(AKSU_LUF_B)),)
$(error handoff: AKSU_LUF_B ($(AKSU_LUF_B)) must be a path relative to the repository)
endif
endif

# The macros of flow/handoff.mk copy into the unstamped folder, with
# HANDOFF, HANDOFF_LOGS and both lists pointed at revision B and set back
# after. Every input that a layout rule makes is named by absolute path, so
# a missing one stops make at the catch-all rule of flow/handoff.mk and no
# stage of revision B or release 1.1 is run from here.
saved_handoff_b := $(HANDOFF)
saved_handoff_logs_b := $(HANDOFF_LOGS)
saved_handoff_files_b := $(HANDOFF_FILES)
saved_handoff_sources_b := $(HANDOFF_SOURCES)
HANDOFF := $(HANDOFF_B_UNSTAMPED)
HANDOFF_LOGS := $(HANDOFF_B_LOGS)
HANDOFF_FILES :=
HANDOFF_SOURCES :=

# GDS and abstracts
# The tile's views are taken as abstract-aksu_luf_b left them, since their
# rule is a layout stage.
$(eval $(call handoff_take,aksu_luf.gds,$(AKSU_LUF_B)/8_final.gds))
$(eval $(call handoff_take,aksu_luf.lef,$(AKSU_LUF_B_VIEWS)/aksu_luf.lef))
$(foreach corner,SS FF,$(eval $(call handoff_take,aksu_luf_$(corner).lib,$(AKSU_LUF_B_VIEWS)/aksu_luf_$(corner).lib)))
$(eval $(call handoff_take,lu_bank.lef,$(LU_BANK_ABSTRACT_LEF)))
$(foreach corner,SS TT FF,$(eval $(call handoff_take,lu_bank_$(corner).lib,$(LU_BANK)/abstract/lu_bank_$(corner).lib)))

# Netlists and parasitics of the sign-off runs
$(eval $(call handoff_take,aksu_luf.v,$(AKSU_LUF_B_SIGNOFF_OUT)/layout/final.v))
$(eval $(call handoff_take,lu_bank.v,$(LU_BANK_SIGNOFF_OUT)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,aksu_luf_$(corner).spef,$(AKSU_LUF_B_SIGNOFF_OUT)/parasitics/$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,lu_bank_$(corner).spef,$(LU_BANK_SIGNOFF_OUT)/parasitics/$(corner).spef)))

# Flat timing reports
$(foreach label,$(HANDOFF_FLAT_LABELS),\
  $(foreach report,hops classes hop_setup_paths hop_hold_paths class_inputs class_outputs class_scan class_registers,\
    $(eval $(call handoff_take,reports/flat_$(report)_$(label).rpt,$(AKSU_LUF_B_FLAT)/$(report)_$(label).rpt))))

# Constraints on the final databases
$(eval $(call handoff_sdc,lu_bank,func,constraints/lu_bank.func.sdc,$(LU_BANK)/8_final.odb,$(LU_BANK_REPAIR_ENV)))
$(eval $(call handoff_sdc,lu_bank,shift,constraints/lu_bank.shift_flow.sdc,$(LU_BANK)/8_final.odb,$(LU_BANK_REPAIR_ENV)))
$(eval $(call handoff_sdc,aksu_luf,func,constraints/aksu_luf.func.sdc,$(AKSU_LUF_B)/8_final.odb,\
  $(AKSU_LUF_B_REPAIR_ENV),$(AKSU_LUF_HANDOFF_VIEWS)))
$(eval $(call handoff_sdc,aksu_luf,shift,constraints/aksu_luf.shift_flow.sdc,$(AKSU_LUF_B)/8_final.odb,\
  $(AKSU_LUF_B_REPAIR_ENV),$(AKSU_LUF_HANDOFF_VIEWS)))

HANDOFF_B_FILES := $(HANDOFF_FILES)
HANDOFF_B_SOURCES := $(HANDOFF_SOURCES)
HANDOFF := $(saved_handoff_b)
HANDOFF_LOGS := $(saved_handoff_logs_b)
HANDOFF_FILES := $(saved_handoff_files_b)
HANDOFF_SOURCES := $(saved_handoff_sources_b)

# Age of the views
# Nothing here remakes a view, so one that is older than what its rule
# reads is refused. A missing source is refused too, because
# views_current would take any view as newer than a missing file.
HANDOFF_B_BANK_VIEWS := $(foreach view,lu_bank.lef lu_bank_SS.lib lu_bank_TT.lib lu_bank_FF.lib,$(LU_BANK)/abstract/$(view))
HANDOFF_B_TILE_VIEWS := $(foreach view,aksu_luf.lef aksu_luf_SS.lib aksu_luf_FF.lib,$(AKSU_LUF_B_VIEWS)/$(view))
HANDOFF_B_VIEW_SOURCES := $(LU_BANK)/abstract.sum $(AKSU_LUF_B)/8_final.def $(LU_BANK_ABSTRACT_LEF)

handoff-b-view-ages:
	@for source in $(HANDOFF_B_VIEW_SOURCES); do \
	  test -e $$source || { echo "handoff: FAIL, $$source is missing, so the views' age cannot be checked"; exit 1; }; \
	done
	$(call views_current,$(LU_BANK)/abstract.sum,$(HANDOFF_B_BANK_VIEWS))
	$(call views_current,$(AKSU_LUF_B)/8_final.def,$(HANDOFF_B_TILE_VIEWS))
	$(call views_current,$(LU_BANK_ABSTRACT_LEF),$(HANDOFF_B_TILE_VIEWS))
	@echo "handoff: views of revision B and its partition are newer than their layouts"

$(addprefix $(HANDOFF_B_UNSTAMPED)/,aksu_luf.lef aksu_luf_SS.lib aksu_luf_FF.lib lu_bank.lef lu_bank_SS.lib lu_bank_TT.lib lu_bank_FF.lib): \
  | handoff-b-view-ages

# Stamped copies
$(addprefix $(HANDOFF_B)/,$(HANDOFF_B_FILES)): $(HANDOFF_B)/%: $(HANDOFF_B_UNSTAMPED)/% scripts/handoff_grade.py
	@mkdir -p $(@D)
	python3 scripts/handoff_grade.py $< $@ --grade '$(HANDOFF_B_REVISION)'

# Release and manifest
# The GDS goes out unchanged, so its manifest line names the revision
handoff_b_gds_note := , $(HANDOFF_B_REVISION)
handoff_b_entry = '$(1)$(if $(filter %.gds,$(firstword $(subst =, ,$(1)))),$(handoff_b_gds_note))'

$(HANDOFF_B)/RELEASES.tsv: $(addprefix $(HANDOFF_B)/,$(HANDOFF_B_FILES)) scripts/handoff_releases.py
	python3 scripts/handoff_releases.py $(HANDOFF_B) --releases $(HANDOFF_B_RELEASE) \
	  $(addsuffix =$(HANDOFF_B_RELEASE),$(HANDOFF_B_FILES))

$(HANDOFF_B)/MANIFEST.tsv: $(HANDOFF_B)/RELEASES.tsv scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_B) $(foreach entry,$(HANDOFF_B_SOURCES),$(call handoff_b_entry,$(entry))) \
	  RELEASES.tsv=scripts/handoff_releases.py

handoff-b: $(HANDOFF_B)/MANIFEST.tsv

# Checks of the folder
# write_sdc gives the periods in ps with four decimals (1111.0000)
HANDOFF_B_PERIODS := lu_bank.func.sdc:core_clk:1111 aksu_luf.func.sdc:core_clk:1111 aksu_luf.func.sdc:axil_clk:2222

handoff-check-b:
	python3 scripts/handoff_manifest.py --check $(HANDOFF_B)
	python3 scripts/handoff_releases.py --check $(HANDOFF_B) --releases $(HANDOFF_B_RELEASE)
	python3 scripts/handoff_grade.py --check $(HANDOFF_B) --grade '$(HANDOFF_B_REVISION)' --release $(HANDOFF_B_RELEASE)
	@for entry in $(HANDOFF_B_PERIODS); do \
	  IFS=: read -r file clock period <<< "$$entry"; \
	  if grep -q -E "^create_clock -name $$clock -period $$period(\.0+)? " $(HANDOFF_B)/$$file; then \
	    echo "handoff: $$clock of $$file at $$period ps"; \
	  else \
	    echo "handoff: FAIL, $$file does not give $$clock a period of $$period ps"; exit 1; \
	  fi; \
	done

# Stamp check on an unstamped copy
# Every file is copied as the macros left it, before the stamp, and the
# check must fail on each one by name.
HANDOFF_STAMP_SELFTEST_B := $(HANDOFF_B)_stamp_selftest

handoff-stamp-selftest-b: $(addprefix $(HANDOFF_B_UNSTAMPED)/,$(HANDOFF_B_FILES)) scripts/handoff_grade.py
	@rm -rf $(HANDOFF_STAMP_SELFTEST_B)
	@mkdir -p $(HANDOFF_STAMP_SELFTEST_B)
	@echo "handoff-stamp-selftest-b: copying $(words $(HANDOFF_B_FILES)) unstamped files into $(HANDOFF_STAMP_SELFTEST_B)"
	@cd $(HANDOFF_B_UNSTAMPED) && cp --parents $(HANDOFF_B_FILES) $(abspath $(HANDOFF_STAMP_SELFTEST_B))
	@if python3 scripts/handoff_grade.py --check $(HANDOFF_STAMP_SELFTEST_B) --grade '$(HANDOFF_B_REVISION)' \
	    --release $(HANDOFF_B_RELEASE) > $(HANDOFF_STAMP_SELFTEST_B).log; then \
	  cat $(HANDOFF_STAMP_SELFTEST_B).log; \
	  echo "handoff-stamp-selftest-b: FAIL, the unstamped copy passed"; exit 1; \
	fi
	@cat $(HANDOFF_STAMP_SELFTEST_B).log
	@for file in $(HANDOFF_B_FILES); do \
	  grep -q -F "handoff_grade: $$file FAIL," $(HANDOFF_STAMP_SELFTEST_B).log \
	    || { echo "handoff-stamp-selftest-b: FAIL, $$file was not caught"; exit 1; }; \
	done
	@echo "handoff-stamp-selftest-b: caught all $(words $(HANDOFF_B_FILES)) files"
	@rm -rf $(HANDOFF_STAMP_SELFTEST_B)
	@echo "handoff-stamp-selftest-b: PASS"

HANDOFF_B_SIGNOFF_STEPS := handoff-b handoff-check-b handoff-stamp-selftest-b
