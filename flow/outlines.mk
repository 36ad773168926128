# Outlines fixed at RTL freeze
#
# The die of every level's floorplan must be the outline of the
# specification, section Outline, which scripts/check_floorplan.py holds:
# 130.086 x 130.140 um for a partition and 310.176 x 272.160 um for the top.
# The full floorplan checks at global placement (ci-lu_bank,
# check-floorplan-aksu_luf and ci-lu_bank_1000) hold the same items.
# CI lays out no partition beyond placement, so the grade's top, whose
# floorplan reads the grade's routed partition, is checked in make signoff
# alone; its die comes from the same floorplan script as the 900 MHz top's
# and from the grade partition's outline, which CI checks.

OUTLINE_FLOORPLANS := $(LU_BANK)/1_floorplan.def $(AKSU_LUF)/1_floorplan.def $(AKSU_LUF_B)/1_floorplan.def \
  $(LU_BANK_1000)/1_floorplan.def
OUTLINE_FLOORPLANS_1000 := $(AKSU_LUF_1000)/1_floorplan.def
OUTLINE_SELFTEST := $(BUILD)/outlines_selftest

.PHONY: check-outlines check-outlines-1000 check-outlines-selftest

# $(call outlines_check,DEF files,LABEL)
define outlines_check
failed=0; \
for def in $(1); do \
  if python3 scripts/check_floorplan.py $$def --outline-only; then \
    echo "$(2): $$def PASS"; \
  else \
    echo "$(2): $$def FAIL"; failed=$$((failed + 1)); \
  fi; \
done; \
if [ $$failed -gt 0 ]; then echo "$(2): FAIL, $$failed of $(words $(1)) outlines differ from the frozen ones"; exit 1; fi; \
echo "$(2): PASS, $(words $(1)) outlines are the frozen ones"
endef

check-outlines: $(OUTLINE_FLOORPLANS)
	@$(call outlines_check,$^,check-outlines)

check-outlines-1000: $(OUTLINE_FLOORPLANS_1000)
	@$(call outlines_check,$^,check-outlines-1000)

# The outline check must fail on a partition of another width and height
# and on a top of another height, and name each item
check-outlines-selftest:
	@rm -rf $(OUTLINE_SELFTEST)
	@mkdir -p $(OUTLINE_SELFTEST)
	@for case in bad bad_top; do \
	  log=$(OUTLINE_SELFTEST)/$$case.log; \
	  if python3 scripts/check_floorplan.py tests/cases/check_floorplan/$$case.def --outline-only > $$log 2>&1; then \
	    cat $$log; echo "check-outlines-selftest: FAIL, $$case.def passed"; exit 1; \
	  fi; \
	  cat $$log; \
	done
	@for item in "bad outline width" "bad outline height" "bad_top outline height"; do \
	  set -- $$item; \
	  grep -q "^outline $$3  *MISS" $(OUTLINE_SELFTEST)/$$1.log \
	    || { echo "check-outlines-selftest: FAIL, outline $$3 of $$1.def not caught"; exit 1; }; \
	  echo "check-outlines-selftest: caught outline $$3 of $$1.def"; \
	done
	@grep -q "^outline width  *PASS" $(OUTLINE_SELFTEST)/bad_top.log \
	  || { echo "check-outlines-selftest: FAIL, the frozen width of bad_top.def did not pass"; exit 1; }
	@echo "check-outlines-selftest: PASS"
