# Views of both levels against their extracted layouts

VIEWS_DIR ?= $(BUILD)/views

# Partition views, each corner that the partition hands off
VIEW_CORNERS ?= SS TT FF
VIEW_LIB_DIR ?= $(LU_BANK)/abstract
VIEW_SPEF_DIR ?= $(LU_BANK)/abstract
VIEW_DB ?= $(LU_BANK)/8_final.odb

# Tile views, with the partitions timed by the partition's view of the same
# corner, as the tile's abstract times them
TILE_VIEW_CORNERS ?= SS FF
TILE_VIEW_LIB_DIR ?= $(AKSU_LUF)/abstract
TILE_VIEW_SPEF_DIR ?= $(AKSU_LUF)/abstract
TILE_VIEW_DB ?= $(AKSU_LUF)/8_final.odb
TILE_BANK_VIEW_SS ?= $(LU_BANK_SLOW_LIB)
TILE_BANK_VIEW_FF ?= $(LU_BANK_FAST_LIB)

# Clock slews up to what sign-off allows a clock pin (60 ps at TT), data
# slews of a buffered input, and output loads up to the largest partition
# net of the placed top (19 fF)
VIEW_CLOCK_SLEWS ?= 0 40 80
VIEW_DATA_SLEWS ?= 0 40
VIEW_LOADS ?= 0 10 20

# The next level's constraints derate the view's arcs as they derate any cell
VIEW_DERATES ?= --early-derate $(VIEW_EARLY_DERATE) --late-derate $(VIEW_LATE_DERATE)

VIEW_POINTS := VIEW_CLOCK_SLEWS='$(VIEW_CLOCK_SLEWS)' VIEW_DATA_SLEWS='$(VIEW_DATA_SLEWS)' VIEW_LOADS='$(VIEW_LOADS)'
VIEW_ENV_lu_bank = LEVEL=lu_bank FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' SDC_FILE=$(LU_BANK_SDC) \
  MACRO_LEFS='$(LU_BANK_MACRO_LEFS)' MACRO_LIBS='$(LU_BANK_MACRO_LIBS)' VIEW_CLOCKS=clk $(VIEW_POINTS)
VIEW_ENV_aksu_luf = LEVEL=aksu_luf FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' SDC_FILE=$(AKSU_LUF_SDC) \
  MACRO_LEFS='$(AKSU_LUF_MACRO_LEFS)' MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_BANK_VIEW_$(1))' \
  VIEW_CLOCKS='clk axil_clk' $(VIEW_POINTS)

# Port groups of the report, by bus name at the tile
VIEW_GROUPS_lu_bank :=
VIEW_GROUPS_aksu_luf := --groups ''

VIEW_PARTS_lu_bank := $(addprefix lu_bank-,$(VIEW_CORNERS))
VIEW_PARTS_aksu_luf := $(addprefix aksu_luf-,$(TILE_VIEW_CORNERS))
VIEW_PARTS := $(VIEW_PARTS_lu_bank) $(VIEW_PARTS_aksu_luf)

.PHONY: check-views check-views-lu_bank check-views-aksu_luf $(addprefix check-views-,$(VIEW_PARTS)) \
  check-views-selftest check-views-selftest-lu_bank check-views-selftest-aksu_luf

# Time the extracted level at its boundary in a session of one corner, and
# compare the view of that corner with the figures
# $(call view_part,LEVEL,CORNER,DATABASE,SPEF,VIEW,INPUTS)
define view_part
$(VIEWS_DIR)/$(1)/figures_$(2).tsv: scripts/check_views.tcl flow/boundary_timing.tcl $(3) $(6)
	@echo "make: $(2) timing of the extracted $(1) at its boundary"
	@mkdir -p $(VIEWS_DIR)/$(1)/$(2)
	$(call VIEW_ENV_$(1),$(2)) BUILD_DIR=$(VIEWS_DIR)/$(1)/$(2) FLOW_CORNERS=$(2) VIEW_DB=$(3) VIEW_SPEF=$(4) \
	  VIEW_FIGURES=$$@ $(call layout,scripts/check_views.tcl) 2>&1 | tee $(VIEWS_DIR)/$(1)/$(2)/check_views.log

check-views-$(1)-$(2): $(VIEWS_DIR)/$(1)/figures_$(2).tsv
	python3 scripts/check_views.py $(5) $$< --corner $(2) $(VIEW_DERATES) $(VIEW_GROUPS_$(1)) \
	  | tee $(VIEWS_DIR)/$(1)/check_views_$(2).log
endef
view_spef_lu_bank = $(VIEW_SPEF_DIR)/lu_bank_$(1).spef
view_spef_aksu_luf = $(TILE_VIEW_SPEF_DIR)/aksu_luf_$(1).spef
view_lib_lu_bank = $(VIEW_LIB_DIR)/lu_bank_$(1).lib
view_lib_aksu_luf = $(TILE_VIEW_LIB_DIR)/aksu_luf_$(1).lib
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_part,lu_bank,$(corner),$(VIEW_DB),$(call view_spef_lu_bank,$(corner)),$(call view_lib_lu_bank,$(corner)),$(call view_spef_lu_bank,$(corner)) $(LU_BANK_FLOW))))

# The tile's SPEF comes with its view, and make builds both where they
# are missing. The partition's view is taken as it is.
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call view_part,aksu_luf,$(corner),$(TILE_VIEW_DB),$(call view_spef_aksu_luf,$(corner)),$(call view_lib_aksu_luf,$(corner)),$(call view_spef_aksu_luf,$(corner)) $(call view_lib_aksu_luf,$(corner)) $(abspath $(TILE_BANK_VIEW_$(corner))) $(AKSU_LUF_FLOW))))

# Run every part, also after one has failed, and fail at the end if any
# failed or could not run
# $(call view_parts,NAME,PARTS)
define view_parts
	@failed=""; \
	for part in $(2); do \
	  echo "$(1): $$part"; \
	  $(MAKE) --no-print-directory check-views-$$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL at$$failed"; exit 1; fi; \
	echo "$(1): PASS at $(2)"
endef

check-views:
	$(call view_parts,check-views,$(VIEW_PARTS))

check-views-lu_bank:
	$(call view_parts,check-views-lu_bank,$(VIEW_PARTS_lu_bank))

check-views-aksu_luf:
	$(call view_parts,check-views-aksu_luf,$(VIEW_PARTS_aksu_luf))

# Run the check on a bad view and require its fault's line, which the
# real view of the corner must not give
# $(call view_fault,LEVEL,CORNER,VIEW,FAULT,PATTERN)
define view_fault
	@echo "check-views-selftest: $(4) view of $(1) at $(2), expecting '$(5)'"
	@python3 scripts/check_views.py $(3) $(VIEWS_DIR)/$(1)/figures_$(2).tsv --corner $(2) $(VIEW_DERATES) $(VIEW_GROUPS_$(1)) \
	  > $(VIEWS_DIR)/selftest/$(1)_real_$(2).log || true
	@if python3 scripts/check_views.py $(VIEWS_DIR)/selftest/$(1)_$(2)_$(4).lib $(VIEWS_DIR)/$(1)/figures_$(2).tsv --corner $(2) \
	    $(VIEW_DERATES) $(VIEW_GROUPS_$(1)) > $(VIEWS_DIR)/selftest/$(1)_$(4).log; then \
	  echo "check-views-selftest: FAIL, the $(4) view of $(1) passed"; exit 1; \
	fi
	@grep -E '$(5)' $(VIEWS_DIR)/selftest/$(1)_$(4).log || { echo "check-views-selftest: FAIL, no such line for the $(4) view of $(1)"; exit 1; }
	@if grep -E -q '$(5)' $(VIEWS_DIR)/selftest/$(1)_real_$(2).log; then \
	  echo "check-views-selftest: FAIL, the real $(2) view of $(1) gives that line too"; exit 1; \
	fi
endef

check-views-selftest: check-views-selftest-lu_bank check-views-selftest-aksu_luf
	@echo "check-views-selftest: PASS"

# The check must fail on two bad views of each level: the FF view with the
# SS clock-to-output arcs, which a session with both corners loaded writes,
# and the SS view with its clock tree path left 45 ps long
check-views-selftest-lu_bank: $(VIEWS_DIR)/lu_bank/figures_SS.tsv $(VIEWS_DIR)/lu_bank/figures_FF.tsv
	@mkdir -p $(VIEWS_DIR)/selftest
	python3 tests/views/bad_view.py slow-arcs $(VIEW_LIB_DIR)/lu_bank_FF.lib $(VIEW_LIB_DIR)/lu_bank_SS.lib \
	  $(VIEWS_DIR)/selftest/lu_bank_FF_slow_arcs.lib
	python3 tests/views/bad_view.py long-clock $(VIEW_LIB_DIR)/lu_bank_SS.lib 45 $(VIEWS_DIR)/selftest/lu_bank_SS_long_clock.lib
	$(call view_fault,lu_bank,FF,$(VIEW_LIB_DIR)/lu_bank_FF.lib,slow_arcs,^FAIL FF xout_valid clock-to-output .* difference \+[0-9][0-9]+\.)
	$(call view_fault,lu_bank,SS,$(VIEW_LIB_DIR)/lu_bank_SS.lib,long_clock,^FAIL SS clk clock tree path max)
	@echo "check-views-selftest-lu_bank: PASS"

check-views-selftest-aksu_luf: $(VIEWS_DIR)/aksu_luf/figures_SS.tsv $(VIEWS_DIR)/aksu_luf/figures_FF.tsv
	@mkdir -p $(VIEWS_DIR)/selftest
	python3 tests/views/bad_view.py slow-arcs $(TILE_VIEW_LIB_DIR)/aksu_luf_FF.lib $(TILE_VIEW_LIB_DIR)/aksu_luf_SS.lib \
	  $(VIEWS_DIR)/selftest/aksu_luf_FF_slow_arcs.lib
	python3 tests/views/bad_view.py long-clock $(TILE_VIEW_LIB_DIR)/aksu_luf_SS.lib 45 $(VIEWS_DIR)/selftest/aksu_luf_SS_long_clock.lib
	$(call view_fault,aksu_luf,FF,$(TILE_VIEW_LIB_DIR)/aksu_luf_FF.lib,slow_arcs,^FAIL FF ul_valid clock-to-output .* difference \+[0-9][0-9]+\.)
	$(call view_fault,aksu_luf,FF,$(TILE_VIEW_LIB_DIR)/aksu_luf_FF.lib,slow_arcs,^FAIL FF axil_rvalid clock-to-output .* difference \+[0-9][0-9]+\.)
	$(call view_fault,aksu_luf,SS,$(TILE_VIEW_LIB_DIR)/aksu_luf_SS.lib,long_clock,^FAIL SS clk clock tree path max)
	$(call view_fault,aksu_luf,SS,$(TILE_VIEW_LIB_DIR)/aksu_luf_SS.lib,long_clock,^FAIL SS axil_clk clock tree path max)
	@echo "check-views-selftest-aksu_luf: PASS"
