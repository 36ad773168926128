# lu_bank views against the extracted partition

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS ?= SS FF
VIEW_LIB_DIR ?= $(LU_BANK)/abstract
VIEW_SPEF_DIR ?= $(LU_BANK)/abstract
VIEW_DB ?= $(LU_BANK)/8_final.odb

# Clock slews up to what sign-off allows a clock pin (60 ps at TT), data
# slews of a buffered input, and output loads up to the largest partition
# net of the placed top (19 fF)
VIEW_CLOCK_SLEWS ?= 0 40 80
VIEW_DATA_SLEWS ?= 0 40
VIEW_LOADS ?= 0 10 20

# The top's constraints derate the view's arcs as they derate any cell
VIEW_DERATES ?= --early-derate $(VIEW_EARLY_DERATE) --late-derate $(VIEW_LATE_DERATE)

VIEW_ENV := LEVEL=lu_bank FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' SDC_FILE=$(LU_BANK_SDC) \
  MACRO_LEFS='$(LU_BANK_MACRO_LEFS)' MACRO_LIBS='$(LU_BANK_MACRO_LIBS)' VIEW_DB=$(VIEW_DB) VIEW_CLOCK=clk \
  VIEW_CLOCK_SLEWS='$(VIEW_CLOCK_SLEWS)' VIEW_DATA_SLEWS='$(VIEW_DATA_SLEWS)' VIEW_LOADS='$(VIEW_LOADS)'

.PHONY: check-views check-views-selftest

# Time the extracted partition at the views' boundary, one corner a session
$(VIEWS_DIR)/figures_%.tsv: scripts/check_views.tcl flow/boundary_timing.tcl $(VIEW_DB) $(VIEW_SPEF_DIR)/lu_bank_%.spef $(LU_BANK_FLOW)
	@echo "make: $* timing of the extracted lu_bank at its boundary"
	@mkdir -p $(VIEWS_DIR)/$*
	$(VIEW_ENV) BUILD_DIR=$(VIEWS_DIR)/$* FLOW_CORNERS=$* VIEW_SPEF=$(VIEW_SPEF_DIR)/lu_bank_$*.spef VIEW_FIGURES=$@ \
	  $(call layout,scripts/check_views.tcl) 2>&1 | tee $(VIEWS_DIR)/$*/check_views.log

# Compare each corner's view with the figures, and fail after both
check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/figures_$(corner).tsv)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/check_views.py $(VIEW_LIB_DIR)/lu_bank_$$corner.lib $(VIEWS_DIR)/figures_$$corner.tsv \
	    --corner $$corner $(VIEW_DERATES) | tee $(VIEWS_DIR)/check_views_$$corner.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL at$$failed"; exit 1; fi; \
	echo "check-views: PASS"

# Run the check on a bad view and require its fault's line, which the
# real view of the corner must not give
# $(call view_fault,CORNER,FAULT,PATTERN)
define view_fault
	@echo "check-views-selftest: $(2) view at $(1), expecting '$(3)'"
	@python3 scripts/check_views.py $(VIEW_LIB_DIR)/lu_bank_$(1).lib $(VIEWS_DIR)/figures_$(1).tsv --corner $(1) \
	  $(VIEW_DERATES) > $(VIEWS_DIR)/selftest/real_$(1).log || true
	@if python3 scripts/check_views.py $(VIEWS_DIR)/selftest/lu_bank_$(1)_$(2).lib $(VIEWS_DIR)/figures_$(1).tsv --corner $(1) \
	    $(VIEW_DERATES) > $(VIEWS_DIR)/selftest/$(2).log; then \
	  echo "check-views-selftest: FAIL, the $(2) view passed"; exit 1; \
	fi
	@grep -E '$(3)' $(VIEWS_DIR)/selftest/$(2).log || { echo "check-views-selftest: FAIL, no such line for the $(2) view"; exit 1; }
	@if grep -E -q '$(3)' $(VIEWS_DIR)/selftest/real_$(1).log; then \
	  echo "check-views-selftest: FAIL, the real $(1) view gives that line too"; exit 1; \
	fi
endef

# The check must fail on two bad views: the FF view with the SS
# clock-to-output arcs, which a session with both corners loaded writes,
# and the SS view with its clock tree path left 45 ps long
check-views-selftest: $(VIEWS_DIR)/figures_SS.tsv $(VIEWS_DIR)/figures_FF.tsv
	@mkdir -p $(VIEWS_DIR)/selftest
	python3 tests/views/bad_view.py slow-arcs $(VIEW_LIB_DIR)/lu_bank_FF.lib $(VIEW_LIB_DIR)/lu_bank_SS.lib \
	  $(VIEWS_DIR)/selftest/lu_bank_FF_slow_arcs.lib
	python3 tests/views/bad_view.py long-clock $(VIEW_LIB_DIR)/lu_bank_SS.lib 45 $(VIEWS_DIR)/selftest/lu_bank_SS_long_clock.lib
	$(call view_fault,FF,slow_arcs,^FAIL FF xout_valid clock-to-output .* difference \+[0-9][0-9]+\.)
	$(call view_fault,SS,long_clock,^FAIL SS clk clock tree path max)
	@echo "check-views-selftest: PASS"
