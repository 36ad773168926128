# Release 1.2 ECO of the top

# The ECO's rules read what release 1.1 built by absolute path, so that the
# catch-all rule of flow/handoff.mk stops on a missing file and no 1.1 stage
# is ever rebuilt from here.

.PHONY: eco-copy eco-synth bench-aksu_luf_eco

# Patched copy of the sources
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RUNS := eco/bench_runs.txt
ECO_SOURCES := $(sort $(shell find rtl tb -type f))
ECO_RTL := $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(AKSU_LUF_RTL))

eco-copy: $(ECO_COPY)/design.json

$(ECO_PATCHES) $(ECO_RUNS):
	@echo "eco-copy: $@ is missing" >&2
	@exit 1

$(ECO_COPY)/copy.sum: $(ECO_SOURCES) $(ECO_PATCHES) $(ECO_RUNS) design.json scripts/eco_design.py FORCE
	$(fingerprint)

# Each patch may touch only its own folder, and the RTL patch may add or
# remove no file, because the file lists follow the repository's rtl/
$(ECO_COPY)/design.json $(ECO_RTL) &: $(ECO_COPY)/copy.sum
	@echo "make: patched copy of rtl/ and tb/ in $(ECO_COPY)"
	@rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/design.json
	cp -r rtl tb $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
	  folder=$$(basename $$patch .patch); \
	  echo "eco-copy: applying $$patch"; \
	  patch -d $(ECO_COPY) -p1 --batch --forward --no-backup-if-mismatch -r - < $$patch | tee $(ECO_COPY)/$$folder.patch.log \
	    || { echo "eco-copy: FAIL, $$patch does not apply"; exit 1; }; \
	  if grep '^patching file ' $(ECO_COPY)/$$folder.patch.log | grep -v "^patching file $$folder/"; then \
	    echo "eco-copy: FAIL, $$patch patches files outside $$folder/"; exit 1; \
	  fi; \
	  grep -q '^patching file ' $(ECO_COPY)/$$folder.patch.log || echo "eco-copy: note, $$patch changes no file"; \
	done
	@diff <(cd rtl && ls) <(cd $(ECO_COPY)/rtl && ls) || { echo "eco-copy: FAIL, the RTL patch adds or removes files"; exit 1; }
	python3 scripts/eco_design.py design.json $(ECO_COPY) $(ECO_RUNS) -o $(ECO_COPY)/design.json

# Synthesis of the patched top, as the 1.1 top's rule runs it. Its netlist
# is the reference that sign-off proves the ECO's layout against.
eco-synth: $(ECO_COPY)/synth.v

$(ECO_COPY)/synth.sum: $(ECO_RTL) tools/synth.tcl $(AKSU_LUF_SDC) $(abspath $(AKSU_LUF_MACRO_LIBS)) FORCE
	$(fingerprint)

$(ECO_COPY)/synth.v: $(ECO_COPY)/synth.sum
	@echo "make: synthesis of the patched aksu_luf"
	@mkdir -p $(ECO_COPY)/logs
	@printf '%s\n' $(ECO_RTL) > $(ECO_COPY)/rtl.f
	$(call synthesize,aksu_luf,$(ECO_COPY)/rtl.f,$(AKSU_LUF_SDC),$(ECO_COPY),$(AKSU_LUF_MACRO_LIBS)) 2>&1 | tee $(ECO_COPY)/logs/synth.log

# Sources, design description and bench of the ECO by the sign-off command
bench-aksu_luf_eco: $(ECO_COPY)/design.json
	signoff run signoff/aksu_luf_eco.toml --only lock,design,bench --out $(BUILD)/signoff_bench/aksu_luf_eco -j $(THREADS)

# Abstract of the ECO tile, one corner a session as the 1.1 tile's, from
# the ECO's final database
.PHONY: abstract-aksu_luf_eco check-views-aksu_luf_eco

# $(call eco_view,CORNER,PARTITION_VIEW,MORE_TARGETS)
define eco_view
$(AKSU_LUF_ECO)/abstract/aksu_luf_$(1).lib $(AKSU_LUF_ECO)/abstract/aksu_luf_$(1).spef $(3) &: \
    $(abspath $(AKSU_LUF_ECO)/8_final.odb $(LU_BANK_ABSTRACT_LEF) $(2)) \
    flow/aksu_luf_abstract.tcl flow/view_tables.tcl flow/boundary_timing.tcl $(AKSU_LUF_FLOW)
	@echo "make: $(1) timing view of the ECO's aksu_luf"
	@mkdir -p $(AKSU_LUF_ECO)/logs
	@rm -f $(AKSU_LUF_ECO)/abstract/aksu_luf_$(1).lib $(AKSU_LUF_ECO)/abstract/aksu_luf_$(1).spef $(3)
	$(AKSU_LUF_ABSTRACT_ENV) BUILD_DIR=$(AKSU_LUF_ECO) ABSTRACT_STAGE=8_final FLOW_CORNERS=$(1) BANK_LIBS=$(2) \
	  $(call layout,flow/aksu_luf_abstract.tcl) 2>&1 | tee $(AKSU_LUF_ECO)/logs/abstract_$(1).log
endef
$(eval $(call eco_view,SS,$(LU_BANK_SLOW_LIB),$(AKSU_LUF_ECO)/abstract/aksu_luf.lef))
$(eval $(call eco_view,FF,$(LU_BANK_FAST_LIB)))

abstract-aksu_luf_eco: $(AKSU_LUF_ECO)/abstract/aksu_luf.lef $(AKSU_LUF_ECO)/abstract/aksu_luf_SS.lib $(AKSU_LUF_ECO)/abstract/aksu_luf_FF.lib

# ECO tile views against the ECO's final database, as the 1.1 tile part of
# check-views compares them, figures and logs under $(VIEWS_DIR)/aksu_luf_eco
# The wires are those that the abstract extracted, as in 1.1. The sign-off
# run's parasitics come from another extractor: on the 1.1 databases and
# views they put the clock tree path of clk 11.3 ps and the setup of
# axil_awaddr[7] at FF 23.9 ps from the views, where the check allows 3 ps.
ECO_VIEW_SPEF_DIR ?= $(AKSU_LUF_ECO)/abstract
VIEW_ENV_aksu_luf_eco = $(call VIEW_ENV_aksu_luf,$(1))
VIEW_GROUPS_aksu_luf_eco := $(VIEW_GROUPS_aksu_luf)
VIEW_PARTS_aksu_luf_eco := $(addprefix aksu_luf_eco-,$(TILE_VIEW_CORNERS))
eco_view_spef = $(ECO_VIEW_SPEF_DIR)/aksu_luf_$(1).spef
eco_view_lib = $(AKSU_LUF_ECO)/abstract/aksu_luf_$(1).lib
define eco_view_part
$(call view_part,aksu_luf_eco,$(1),$(abspath $(AKSU_LUF_ECO)/8_final.odb),$(call eco_view_spef,$(1)),$(call eco_view_lib,$(1)),\
  $(call eco_view_spef,$(1)) $(call eco_view_lib,$(1)) $(abspath $(TILE_BANK_VIEW_$(1))) $(AKSU_LUF_FLOW))
endef
$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call eco_view_part,$(corner))))
.PHONY: $(addprefix check-views-,$(VIEW_PARTS_aksu_luf_eco))

check-views-aksu_luf_eco:
	$(call view_parts,check-views-aksu_luf_eco,$(VIEW_PARTS_aksu_luf_eco))

# Flat timing of the ECO top over the 1.1 partition, as flat-timing-aksu_luf
# runs it, on the netlists and parasitics of the ECO's and the partition's
# sign-off runs. Reports of an earlier run are removed first.
AKSU_LUF_ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/aksu_luf_eco
AKSU_LUF_ECO_FLAT := $(AKSU_LUF_ECO)/flat
.PHONY: flat-timing-aksu_luf_eco

flat-timing-aksu_luf_eco: scripts/flat_timing.tcl
	@mkdir -p $(AKSU_LUF_ECO_FLAT) $(AKSU_LUF_ECO)/logs
	@rm -f $(AKSU_LUF_ECO_FLAT)/*.rpt
	@failed=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "make: flat timing of the ECO's aksu_luf over lu_bank, $$mode mode at $$corner"; \
	    sdc=$(flat_sdc_func); \
	    if [ $$mode = shift ]; then sdc=$(flat_sdc_shift); fi; \
	    $(AKSU_LUF_FLAT_ENV) BUILD_DIR=$(AKSU_LUF_ECO) FLAT_DIR=$(AKSU_LUF_ECO_FLAT) FLAT_MODE=$$mode FLOW_CORNERS=$$corner SDC_FILE=$$sdc \
	      TOP_NETLIST=$(AKSU_LUF_ECO_SIGNOFF_OUT)/layout/final.v TOP_SPEF=$(AKSU_LUF_ECO_SIGNOFF_OUT)/parasitics/$$corner.spef \
	      BANK_NETLIST=$(LU_BANK_SIGNOFF_OUT)/layout/final.v BANK_SPEF=$(LU_BANK_SIGNOFF_OUT)/parasitics/$$corner.spef \
	      $(call layout,scripts/flat_timing.tcl) 2>&1 | tee $(AKSU_LUF_ECO)/logs/flat_timing_$${mode}_$$corner.log \
	      || failed="$$failed $${mode}_$$corner"; \
	  done; \
	done; \
	grep -h '^flat:' $(AKSU_LUF_ECO_FLAT)/hops_*.rpt || failed="$$failed hops"; \
	if [ -n "$$failed" ]; then echo "flat: FAIL in$$failed"; exit 1; fi; \
	echo "flat: PASS"

# Scan shift through all 16 chains of the ECO top and the 1.1 partition, on
# the netlists of their sign-off runs. The trace takes each chain's length
# and polarity from the netlists, so the ECO's added flop is counted there.
.PHONY: scan-sim-eco

scan-sim-eco:
	python3 tests/scan/run_scan.py $(AKSU_LUF_ECO_SIGNOFF_OUT)/layout/final.v $(LU_BANK_SIGNOFF_OUT)/layout/final.v \
	  --out $(BUILD)/scan_eco --jobs $(THREADS)

# Four-state reset simulation of the patched RTL. The 1.1 target reads
# rtl/, so it cannot see FACTORED. eco/xprop.patch gives the testbench the
# new ID and requires FACTORED to read 0 after each reset, and the file
# list is pointed into the patched copy.
ECO_XPROP := $(ECO_COPY)/tests/xprop
.PHONY: xprop-sim-eco

$(ECO_XPROP)/reset_xprop_tb.f $(ECO_XPROP)/reset_xprop_tb.sv &: tests/xprop/reset_xprop_tb.f tests/xprop/reset_xprop_tb.sv \
    eco/xprop.patch $(ECO_COPY)/design.json
	@echo "make: four-state reset testbench of the patched copy"
	@rm -rf $(ECO_XPROP)
	@mkdir -p $(ECO_XPROP)
	cp tests/xprop/reset_xprop_tb.sv $(ECO_XPROP)/
	patch -d $(ECO_COPY) -p1 --batch --forward --no-backup-if-mismatch -r - < eco/xprop.patch
	sed -E 's#^(rtl|tb|tests)/#$(ECO_COPY)/\1/#' tests/xprop/reset_xprop_tb.f > $(ECO_XPROP)/reset_xprop_tb.f
	@grep -v -E '^(//|-|$$)' $(ECO_XPROP)/reset_xprop_tb.f | while read -r file; do \
	  test -f "$$file" || { echo "xprop-sim-eco: $$file is missing"; exit 1; }; \
	done

xprop-sim-eco: $(ECO_XPROP)/reset_xprop_tb.f
	@mkdir -p $(BUILD)/xprop_eco
	$(call simulate,$(ECO_XPROP)/reset_xprop_tb.f,reset_xprop_tb,1) 2>&1 | tee $(BUILD)/xprop_eco/reset_xprop.log
	grep -q '^XPROP PASS' $(BUILD)/xprop_eco/reset_xprop.log

# Hand-off of release 1.2: the ECO tile's views beside the 1.1 partition's
# The macros of flow/handoff.mk write into $(HANDOFF) and add to
# HANDOFF_FILES and HANDOFF_SOURCES when they are called, and the recipe of
# the 1.1 manifest reads those two when it runs. So they are called here
# with all four pointed at the ECO's folders and lists, and set back after.
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_HANDOFF_RELEASES := 1.1,1.2
.PHONY: handoff-eco handoff-check-eco

saved_handoff := $(HANDOFF)
saved_handoff_logs := $(HANDOFF_LOGS)
saved_handoff_files := $(HANDOFF_FILES)
saved_handoff_sources := $(HANDOFF_SOURCES)
HANDOFF := $(ECO_HANDOFF)
HANDOFF_LOGS := $(BUILD)/handoff_eco_logs
HANDOFF_FILES :=
HANDOFF_SOURCES :=

# GDS, abstracts, netlists and parasitics
$(eval $(call handoff_take,aksu_luf.gds,$(AKSU_LUF_ECO)/8_final.gds))
$(eval $(call handoff_take,lu_bank.lef,$(LU_BANK_ABSTRACT_LEF)))
$(foreach corner,SS TT FF,$(eval $(call handoff_take,lu_bank_$(corner).lib,$(LU_BANK)/abstract/lu_bank_$(corner).lib)))
$(eval $(call handoff_copy,aksu_luf.lef,$(AKSU_LUF_ECO)/abstract/aksu_luf.lef))
$(foreach corner,SS FF,$(eval $(call handoff_copy,aksu_luf_$(corner).lib,$(AKSU_LUF_ECO)/abstract/aksu_luf_$(corner).lib)))
$(eval $(call handoff_take,aksu_luf.v,$(AKSU_LUF_ECO_SIGNOFF_OUT)/layout/final.v))
$(eval $(call handoff_take,lu_bank.v,$(LU_BANK_SIGNOFF_OUT)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,aksu_luf_$(corner).spef,$(AKSU_LUF_ECO_SIGNOFF_OUT)/parasitics/$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_take,lu_bank_$(corner).spef,$(LU_BANK_SIGNOFF_OUT)/parasitics/$(corner).spef)))

# Flat timing reports of the ECO top over the partition
$(foreach label,$(HANDOFF_FLAT_LABELS),\
  $(foreach report,hops classes hop_setup_paths hop_hold_paths class_inputs class_outputs class_scan class_registers,\
    $(eval $(call handoff_take,reports/flat_$(report)_$(label).rpt,$(AKSU_LUF_ECO_FLAT)/$(report)_$(label).rpt))))

# Constraints, the top's read on the ECO's final database
$(eval $(call handoff_sdc,lu_bank,func,constraints/lu_bank.func.sdc,$(LU_BANK)/8_final.odb,$(LU_BANK_REPAIR_ENV)))
$(eval $(call handoff_sdc,lu_bank,shift,constraints/lu_bank.shift_flow.sdc,$(LU_BANK)/8_final.odb,$(LU_BANK_REPAIR_ENV)))
$(eval $(call handoff_sdc,aksu_luf,func,constraints/aksu_luf.func.sdc,$(AKSU_LUF_ECO)/8_final.odb,$(AKSU_LUF_REPAIR_ENV) BUILD_DIR=$(AKSU_LUF_ECO),$(AKSU_LUF_HANDOFF_VIEWS)))
$(eval $(call handoff_sdc,aksu_luf,shift,constraints/aksu_luf.shift_flow.sdc,$(AKSU_LUF_ECO)/8_final.odb,$(AKSU_LUF_REPAIR_ENV) BUILD_DIR=$(AKSU_LUF_ECO),$(AKSU_LUF_HANDOFF_VIEWS)))

ECO_HANDOFF_FILES := $(HANDOFF_FILES)
ECO_HANDOFF_SOURCES := $(HANDOFF_SOURCES)
HANDOFF := $(saved_handoff)
HANDOFF_LOGS := $(saved_handoff_logs)
HANDOFF_FILES := $(saved_handoff_files)
HANDOFF_SOURCES := $(saved_handoff_sources)

# Release of each file: the partition's files are those of release 1.1,
# the tile's and the flat reports those of 1.2
eco_handoff_release = $(if $(filter lu_bank%,$(1)),1.1,1.2)

$(ECO_HANDOFF)/RELEASES.tsv: $(addprefix $(ECO_HANDOFF)/,$(ECO_HANDOFF_FILES)) scripts/handoff_releases.py
	python3 scripts/handoff_releases.py $(ECO_HANDOFF) --releases $(ECO_HANDOFF_RELEASES) \
	  $(foreach file,$(ECO_HANDOFF_FILES),$(file)=$(call eco_handoff_release,$(file)))

$(ECO_HANDOFF)/MANIFEST.tsv: $(ECO_HANDOFF)/RELEASES.tsv scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(ECO_HANDOFF) $(ECO_HANDOFF_SOURCES) RELEASES.tsv=scripts/handoff_releases.py

handoff-eco: $(ECO_HANDOFF)/MANIFEST.tsv

handoff-check-eco:
	python3 scripts/handoff_manifest.py --check $(ECO_HANDOFF)
	python3 scripts/handoff_releases.py --check $(ECO_HANDOFF) --releases $(ECO_HANDOFF_RELEASES)

# The same simulation on the netlists of the ECO's and the partition's
# sign-off runs, from X in every register of the kit's cell models
# The kit gives Verilog models of its RVT cells alone. The LVT cells have
# the same functions and pins, so they take the RVT models under their own
# names, and the models' paths and checks are off, since the simulation
# has no delays.
ECO_XPROP_NETLIST := $(BUILD)/xprop_eco_netlist
KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
.PHONY: xprop-sim-eco-netlist

$(ECO_XPROP_NETLIST)/cells.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L; do sed -E "s/^(\s*module\s+\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$vt/" $^; done > $@

xprop-sim-eco-netlist: $(ECO_XPROP)/reset_xprop_tb.sv $(ECO_XPROP_NETLIST)/cells.v
	printf '%s\n' '--timescale 1ns/1ps' -nospecify '-v $(ECO_XPROP_NETLIST)/cells.v' \
	  $(AKSU_LUF_ECO_SIGNOFF_OUT)/layout/final.v $(LU_BANK_SIGNOFF_OUT)/layout/final.v \
	  $(ECO_COPY)/tb/macros/fakeram_256x64.sv $(ECO_COPY)/tb/macros/fakeram_256x128.sv $< > $(ECO_XPROP_NETLIST)/reset_xprop_tb.f
	$(call simulate,$(ECO_XPROP_NETLIST)/reset_xprop_tb.f,reset_xprop_tb,1) 2>&1 | tee $(ECO_XPROP_NETLIST)/reset_xprop.log
	grep -q '^XPROP PASS' $(ECO_XPROP_NETLIST)/reset_xprop.log

# Whole sign-off of the ECO top
.PHONY: signoff-aksu_luf_eco

signoff-aksu_luf_eco: $(AKSU_LUF_ECO)/8_final.gds $(ECO_COPY)/synth.v $(ECO_COPY)/design.json $(abspath $(AKSU_LUF)/power_sources.toml)
	signoff run signoff/aksu_luf_eco.toml --out $(BUILD)/signoff/aksu_luf_eco -j $(THREADS)

# Static drop of the partition and the ECO top together, and the ECO top's
# power split, from their sign-off runs
.PHONY: ir-budget-eco power-split-eco

ir-budget-eco:
	python3 scripts/check_ir_budget.py $(LU_BANK_SIGNOFF_OUT)/report.json $(AKSU_LUF_ECO_SIGNOFF_OUT)/report.json

power-split-eco:
	python3 scripts/power_split.py $(AKSU_LUF_ECO_SIGNOFF_OUT) signoff/aksu_luf.limits.toml

# The ECO's steps of make signoff, after those of release 1.1, and its
# checks in CI that need only the sources
SIGNOFF_STEPS += signoff-aksu_luf_eco eco-nets eco-paths ir-budget-eco power-split-eco flat-timing-aksu_luf_eco scan-sim-eco xprop-sim-eco xprop-sim-eco-netlist \
  check-views-aksu_luf_eco handoff-eco handoff-check-eco
CI_TARGETS += eco-copy bench-aksu_luf_eco
