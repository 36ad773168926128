# Checks of the earlier releases

# Files of release 1.3
# Every file that commit 78d0aaa holds in the released folders must be
# unchanged, documents, the pending list and the files that the outline
# revised left out as in released-unchanged. The Makefile may gain lines but
# never lose or change one, since later releases include their fragments
# from it.
RELEASE_1_3_COMMIT := 78d0aaa
RELEASED_CHECK_DIR := $(BUILD)/released_unchanged

# Files that the frozen outline revised after the releases: the partition
# floorplan's fixed core, which both grades read, the floorplan check's
# outline items, the locked limits with the outline's width and height, and
# the release checks themselves. Each must be that of OUTLINE_COMMIT, and the
# release checks compare the others with the release commits.
OUTLINE_COMMIT := 7515436
OUTLINE_REVISED := flow/lu_bank_floorplan.tcl flow/lu_bank_1000_floorplan.tcl flow/lu_bank_1000.mk flow/aksu_luf_1000.mk \
  scripts/check_floorplan.py $(foreach level,lu_bank aksu_luf lu_bank_1000 aksu_luf_1000 aksu_luf_b,signoff/$(level).limits.toml)
released_revised_patterns := $(foreach file,$(OUTLINE_REVISED),-e $(subst .,\.,$(file)))
released_skip_patterns := $(foreach pattern,$(RELEASED_DOCUMENTS),-e $(subst *,.*,$(subst .,\.,$(pattern)))) $(released_revised_patterns)

.PHONY: released-unchanged-1.3 released-unchanged-selftest released-layouts released-layouts-selftest

# $(call released_files_compare,COMMIT,LABEL)
define released_files_compare
git cat-file -e $(1)^{commit} 2>/dev/null || { echo "$(2): FAIL, commit $(1) is not in this clone"; exit 1; }; \
files=$$(git ls-tree -r --name-only $(1) -- $(RELEASED_FOLDERS) | grep -v -x $(released_skip_patterns)) || true; \
count=$$(printf '%s' "$$files" | grep -c .) || true; \
if [ "$$count" -eq 0 ]; then echo "$(2): FAIL, commit $(1) holds none of the released files"; exit 1; fi; \
echo "$(2): comparing $$count files of $(1) with the working tree"; \
$(call released_diff,$(1),$(2),$$files,of $$count files,$$count files are those of $(1))
endef

# $(call released_diff,COMMIT,LABEL,FILES,COUNTED,PASSED): name each of
# FILES that differs from COMMIT and fail, or pass with the words PASSED
define released_diff
changes=$$(git --literal-pathspecs diff --no-renames --name-status $(1) -- $(3)) \
  || { echo "$(2): FAIL, git cannot compare the working tree with $(1)"; exit 1; }; \
if [ -n "$$changes" ]; then \
  printf '%s\n' "$$changes" | while read -r status file; do echo "$(2): $$file differs from $(1) ($$status)"; done; \
  echo "$(2): FAIL, $$(printf '%s\n' "$$changes" | grep -c .) $(4) differ from $(1)"; exit 1; \
fi; \
echo "$(2): PASS, $(5)"
endef

# $(call released_revised_compare,COMMIT,LABEL)
define released_revised_compare
git cat-file -e $(1)^{commit} 2>/dev/null || { echo "$(2): FAIL, commit $(1) is not in this clone"; exit 1; }; \
$(call released_diff,$(1),$(2),$(OUTLINE_REVISED),of the $(words $(OUTLINE_REVISED)) files that the outline revised,the $(words $(OUTLINE_REVISED)) files that the outline revised are those of $(1))
endef

# $(call released_makefile_compare,COMMIT,MAKEFILE,LABEL)
define released_makefile_compare
mkdir -p $(RELEASED_CHECK_DIR); \
released=$(RELEASED_CHECK_DIR)/Makefile.$(1); \
differences=$(RELEASED_CHECK_DIR)/$(notdir $(2)).diff; \
git show $(1):Makefile > $$released 2>/dev/null && test -s $$released \
  || { echo "$(3): FAIL, git cannot read the Makefile of $(1)"; exit 1; }; \
test -f $(2) || { echo "$(3): FAIL, $(2) is missing"; exit 1; }; \
status=0; diff $$released $(2) > $$differences || status=$$?; \
if [ $$status -gt 1 ]; then echo "$(3): FAIL, diff cannot compare $(2) with the Makefile of $(1)"; exit 1; fi; \
kept=$$(grep -c '' $$released) || true; \
added=$$(grep -c '^>' $$differences) || true; \
hunks=$$(grep -E '^[0-9]' $$differences | grep -v -E '^[0-9]+a[0-9]+(,[0-9]+)?$$') || true; \
if [ -n "$$hunks" ]; then \
  for hunk in $$hunks; do echo "$(3): $(2) changes or removes lines of the Makefile of $(1) at $$hunk"; done; \
  grep '^<' $$differences | sed 's/^< /$(3): released line: /'; \
  echo "$(3): FAIL, $(2) must keep every line of the Makefile of $(1)"; exit 1; \
fi; \
echo "$(3): PASS, $(2) keeps all $$kept lines of the Makefile of $(1) and adds $$added"
endef

released-unchanged-1.3:
	@$(call released_files_compare,$(RELEASE_1_3_COMMIT),released-unchanged-1.3)
	@$(call released_revised_compare,$(OUTLINE_COMMIT),released-unchanged-1.3)
	@$(call released_makefile_compare,$(RELEASE_1_3_COMMIT),Makefile,released-unchanged-1.3)

# Bad cases of the release check
# Release 1.2's commit 744f7f1 differs from the working tree in documents
# alone, which the check leaves out, so the files are compared with dd67580
# instead, the commit before the ECO net report's parser change. The
# Makefile cases are copies in the build folder with one released line
# removed or changed, and one with a line added, which must pass.
RELEASED_SELFTEST_COMMIT := dd67580
RELEASED_SELFTEST_CHANGES := flow/eco_layout.mk scripts/eco_nets.py scripts/eco_splice.py
RELEASED_SELFTEST := $(BUILD)/released_unchanged_selftest

released-unchanged-selftest:
	@rm -rf $(RELEASED_SELFTEST)
	@mkdir -p $(RELEASED_SELFTEST)
	@echo "released-unchanged-selftest: comparing the working tree with $(RELEASED_SELFTEST_COMMIT)"
	@if ( $(call released_files_compare,$(RELEASED_SELFTEST_COMMIT),released-unchanged-selftest) ) \
	    > $(RELEASED_SELFTEST)/files.log 2>&1; then \
	  cat $(RELEASED_SELFTEST)/files.log; \
	  echo "released-unchanged-selftest: FAIL, the files of $(RELEASED_SELFTEST_COMMIT) passed"; exit 1; \
	fi
	@cat $(RELEASED_SELFTEST)/files.log
	@for file in $(RELEASED_SELFTEST_CHANGES); do \
	  grep -q -F "released-unchanged-selftest: $$file differs from $(RELEASED_SELFTEST_COMMIT)" $(RELEASED_SELFTEST)/files.log \
	    || { echo "released-unchanged-selftest: FAIL, $$file was not named"; exit 1; }; \
	  echo "released-unchanged-selftest: caught $$file"; \
	done

	@echo "released-unchanged-selftest: comparing the revised files with $(OUTLINE_COMMIT)^, the commit before the outline's"
	@if ( $(call released_revised_compare,$(OUTLINE_COMMIT)^,released-unchanged-selftest) ) \
	    > $(RELEASED_SELFTEST)/revised.log 2>&1; then \
	  cat $(RELEASED_SELFTEST)/revised.log; \
	  echo "released-unchanged-selftest: FAIL, the revised files of $(OUTLINE_COMMIT)^ passed"; exit 1; \
	fi
	@cat $(RELEASED_SELFTEST)/revised.log
	@grep -q -F "released-unchanged-selftest: flow/lu_bank_floorplan.tcl differs from $(OUTLINE_COMMIT)^" $(RELEASED_SELFTEST)/revised.log \
	  || { echo "released-unchanged-selftest: FAIL, flow/lu_bank_floorplan.tcl was not named"; exit 1; }
	@echo "released-unchanged-selftest: caught flow/lu_bank_floorplan.tcl"

	@echo "released-unchanged-selftest: making the Makefile cases in $(RELEASED_SELFTEST)"
	@{ cat Makefile; echo "# added line"; } > $(RELEASED_SELFTEST)/Makefile.added
	@sed '/^include flow\/eco.mk$$/d' Makefile > $(RELEASED_SELFTEST)/Makefile.removed
	@sed 's/^THREADS ?= 4$$/THREADS ?= 8/' Makefile > $(RELEASED_SELFTEST)/Makefile.changed
	@for case in removed changed; do \
	  if cmp -s Makefile $(RELEASED_SELFTEST)/Makefile.$$case; then \
	    echo "released-unchanged-selftest: FAIL, the $$case case is the Makefile itself"; exit 1; \
	  fi; \
	done

	@echo "released-unchanged-selftest: checking the added case"
	@if ! ( $(call released_makefile_compare,$(RELEASE_1_3_COMMIT),$(RELEASED_SELFTEST)/Makefile.added,released-unchanged-selftest) ); then \
	  echo "released-unchanged-selftest: FAIL, a Makefile with one line added failed"; exit 1; \
	fi
	@for case in removed changed; do \
	  echo "released-unchanged-selftest: checking the $$case case"; \
	  log=$(RELEASED_SELFTEST)/Makefile.$$case.log; \
	  if ( $(call released_makefile_compare,$(RELEASE_1_3_COMMIT),$(RELEASED_SELFTEST)/Makefile.$$case,released-unchanged-selftest) ) \
	      > $$log 2>&1; then \
	    cat $$log; echo "released-unchanged-selftest: FAIL, the $$case case passed"; exit 1; \
	  fi; \
	  cat $$log; \
	done
	@grep -q -x -F "released-unchanged-selftest: released line: include flow/eco.mk" $(RELEASED_SELFTEST)/Makefile.removed.log \
	  || { echo "released-unchanged-selftest: FAIL, the removed line was not named"; exit 1; }
	@grep -q -x -F "released-unchanged-selftest: released line: THREADS ?= 4" $(RELEASED_SELFTEST)/Makefile.changed.log \
	  || { echo "released-unchanged-selftest: FAIL, the changed line was not named"; exit 1; }
	@echo "released-unchanged-selftest: PASS"

# Released layouts
# The routed DEF of each released configuration must have the checksum of
# the clean run in the list. The GDS files carry their date and differ
# between identical runs, so they are not listed. The files are read as
# they stand and no stage rule is asked for them.
RELEASED_LAYOUTS_LIST := runs/released_layouts.sha256
RELEASED_LAYOUT_FILES := $(foreach config,lu_bank aksu_luf aksu_luf_eco lu_bank_1000 aksu_luf_1000,build/$(config)/8_final.def)

# $(call released_layouts_compare,LIST,FOLDER,LABEL), FOLDER being where the
# list's paths start
define released_layouts_compare
test -s $(1) || { echo "$(3): FAIL, $(1) is missing or empty"; exit 1; }; \
status=0; result=$$(cd $(2) && sha256sum --check --strict $(abspath $(1)) 2>&1) || status=$$?; \
failed=0; \
for file in $(RELEASED_LAYOUT_FILES); do \
  if printf '%s\n' "$$result" | grep -q -x -F "$$file: OK"; then \
    echo "$(3): $$file PASS"; \
  elif printf '%s\n' "$$result" | grep -q -x -F "$$file: FAILED"; then \
    echo "$(3): $$file FAIL, its checksum differs"; failed=$$((failed + 1)); \
  elif printf '%s\n' "$$result" | grep -q -x -F "$$file: FAILED open or read"; then \
    echo "$(3): $$file FAIL, missing or unreadable"; failed=$$((failed + 1)); \
  else \
    echo "$(3): $$file FAIL, not checked from $(1)"; failed=$$((failed + 1)); \
  fi; \
done; \
if [ $$failed -gt 0 ] || [ $$status -ne 0 ]; then \
  printf '%s\n' "$$result" | grep -v ': OK$$' | sed 's/^/$(3):   /'; \
  echo "$(3): FAIL, $$failed of $(words $(RELEASED_LAYOUT_FILES)) layouts do not match $(1)"; exit 1; \
fi; \
echo "$(3): PASS, all $(words $(RELEASED_LAYOUT_FILES)) layouts have the checksums of $(1)"
endef

released-layouts:
	@$(call released_layouts_compare,$(RELEASED_LAYOUTS_LIST),.,released-layouts)

# Bad cases of the layout check
# The cases run on stand-ins of the five layouts, so that they need no
# built layout. Each case is a copy of the list with the stand-ins' sums:
# unchanged it must pass, with one checksum changed or one stand-in
# removed it must fail on that file alone.
RELEASED_LAYOUTS_SELFTEST := $(BUILD)/released_layouts_selftest
released_layouts_case := build/aksu_luf/8_final.def

released-layouts-selftest: $(RELEASED_LAYOUTS_LIST)
	@rm -rf $(RELEASED_LAYOUTS_SELFTEST)
	@mkdir -p $(RELEASED_LAYOUTS_SELFTEST)/root

	@echo "released-layouts-selftest: writing stand-ins of the layouts in $(RELEASED_LAYOUTS_SELFTEST)/root"
	@grep '^#' $< > $(RELEASED_LAYOUTS_SELFTEST)/good.sha256
	@grep -v '^#' $< | while read -r sum file; do \
	  mkdir -p $(RELEASED_LAYOUTS_SELFTEST)/root/$$(dirname $$file); \
	  echo "stand-in of $$file" > $(RELEASED_LAYOUTS_SELFTEST)/root/$$file; \
	  (cd $(RELEASED_LAYOUTS_SELFTEST)/root && sha256sum $$file) >> $(RELEASED_LAYOUTS_SELFTEST)/good.sha256; \
	done

	@echo "released-layouts-selftest: changing the checksum of $(released_layouts_case)"
	@awk -v target=$(released_layouts_case) 'BEGIN { OFS = "  " } \
	  $$2 == target { last = substr($$1, 64, 1); $$1 = substr($$1, 1, 63) (last == "0" ? "1" : "0") } { print }' \
	  $(RELEASED_LAYOUTS_SELFTEST)/good.sha256 > $(RELEASED_LAYOUTS_SELFTEST)/changed.sha256
	@if cmp -s $(RELEASED_LAYOUTS_SELFTEST)/good.sha256 $(RELEASED_LAYOUTS_SELFTEST)/changed.sha256; then \
	  echo "released-layouts-selftest: FAIL, $(released_layouts_case) is not in the list"; exit 1; \
	fi

	@echo "released-layouts-selftest: checking the unchanged copy"
	@( $(call released_layouts_compare,$(RELEASED_LAYOUTS_SELFTEST)/good.sha256,$(RELEASED_LAYOUTS_SELFTEST)/root,released-layouts-selftest) ) \
	  || { echo "released-layouts-selftest: FAIL, the stand-ins failed their own checksums"; exit 1; }

	@echo "released-layouts-selftest: checking the copy with one checksum changed"
	@if ( $(call released_layouts_compare,$(RELEASED_LAYOUTS_SELFTEST)/changed.sha256,$(RELEASED_LAYOUTS_SELFTEST)/root,released-layouts-selftest) ) \
	    > $(RELEASED_LAYOUTS_SELFTEST)/changed.log 2>&1; then \
	  cat $(RELEASED_LAYOUTS_SELFTEST)/changed.log; \
	  echo "released-layouts-selftest: FAIL, the changed checksum passed"; exit 1; \
	fi
	@cat $(RELEASED_LAYOUTS_SELFTEST)/changed.log
	@grep -q -x -F "released-layouts-selftest: $(released_layouts_case) FAIL, its checksum differs" $(RELEASED_LAYOUTS_SELFTEST)/changed.log \
	  || { echo "released-layouts-selftest: FAIL, $(released_layouts_case) was not caught"; exit 1; }
	@test "$$(grep -c ' PASS$$' $(RELEASED_LAYOUTS_SELFTEST)/changed.log)" -eq $(words $(wordlist 2,99,$(RELEASED_LAYOUT_FILES))) \
	  || { echo "released-layouts-selftest: FAIL, the other layouts did not pass"; exit 1; }

	@echo "released-layouts-selftest: checking with the stand-in of $(released_layouts_case) removed"
	@rm $(RELEASED_LAYOUTS_SELFTEST)/root/$(released_layouts_case)
	@if ( $(call released_layouts_compare,$(RELEASED_LAYOUTS_SELFTEST)/good.sha256,$(RELEASED_LAYOUTS_SELFTEST)/root,released-layouts-selftest) ) \
	    > $(RELEASED_LAYOUTS_SELFTEST)/missing.log 2>&1; then \
	  cat $(RELEASED_LAYOUTS_SELFTEST)/missing.log; \
	  echo "released-layouts-selftest: FAIL, the missing layout passed"; exit 1; \
	fi
	@cat $(RELEASED_LAYOUTS_SELFTEST)/missing.log
	@grep -q -x -F "released-layouts-selftest: $(released_layouts_case) FAIL, missing or unreadable" $(RELEASED_LAYOUTS_SELFTEST)/missing.log \
	  || { echo "released-layouts-selftest: FAIL, the missing $(released_layouts_case) was not caught"; exit 1; }
	@echo "released-layouts-selftest: PASS"

RELEASED_SIGNOFF_STEPS := released-unchanged-1.3 released-layouts released-unchanged-selftest released-layouts-selftest
RELEASED_CI_TARGETS := released-unchanged-1.3 released-unchanged-selftest released-layouts-selftest
