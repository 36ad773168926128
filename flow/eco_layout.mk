# aksu_luf release 1.2: metal-only change on the routed release 1.1 top

AKSU_LUF_ECO ?= $(BUILD)/aksu_luf_eco
ECO_FLOW := flow/common_setup.tcl flow/common_checks.tcl flow/aksu_luf_clocks.tcl $(wildcard tools/hooks/*.tcl) $(AKSU_LUF_SDC)
ECO_ENV := LEVEL=aksu_luf BUILD_DIR=$(AKSU_LUF_ECO) ECO_DIR=$(AKSU_LUF_ECO) FLOW_THREADS=$(THREADS) FLOW_VTS='RVT LVT' \
  FLOW_CORNERS='SS FF' SDC_FILE=$(AKSU_LUF_SDC) MACRO_LEFS='$(AKSU_LUF_MACRO_LEFS)' \
  MACRO_LIBS='$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib' BANK_LIBS='$(LU_BANK_SLOW_LIB) $(LU_BANK_FAST_LIB)'
ECO_SHIFT_SDC := constraints/aksu_luf.shift.sdc

.PHONY: eco-layout eco-before picture-aksu_luf_eco picture-aksu_luf_eco-changes

eco-layout: $(AKSU_LUF_ECO)/8_final.gds

# Edit the netlist on the spares of the routed top
$(AKSU_LUF_ECO)/eco_edit.sum: $(AKSU_LUF)/8_final.def flow/eco_edit.tcl FORCE
	$(fingerprint)

$(AKSU_LUF_ECO)/eco_edit.def: $(AKSU_LUF_ECO)/eco_edit.sum
	@echo "make: netlist change of aksu_luf on its spares"
	@mkdir -p $(AKSU_LUF_ECO)/logs
	@rm -f $@ $(AKSU_LUF_ECO)/eco_nets.txt
	ECO_DIR=$(AKSU_LUF_ECO) ECO_START=$(AKSU_LUF)/8_final.odb $(call layout,flow/eco_edit.tcl) 2>&1 | tee $(AKSU_LUF_ECO)/logs/eco_edit.log

# Route the changed nets with every other net held
$(AKSU_LUF_ECO)/eco_route.sum: $(AKSU_LUF_ECO)/eco_edit.def flow/eco_route.tcl $(ECO_FLOW) FORCE
	$(fingerprint)

$(AKSU_LUF_ECO)/eco_route.def: $(AKSU_LUF_ECO)/eco_route.sum
	@echo "make: routing of the changed nets"
	@rm -f $@
	$(ECO_ENV) $(call layout,flow/eco_route.tcl) 2>&1 | tee $(AKSU_LUF_ECO)/logs/eco_route.log

$(AKSU_LUF_ECO)/eco_spliced.def: $(AKSU_LUF_ECO)/eco_route.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(AKSU_LUF_ECO)/eco_edit.def $< $(AKSU_LUF_ECO)/eco_nets.txt $@

# Check and time the changed layout, and write it as the final one
$(AKSU_LUF_ECO)/8_final.sum: $(AKSU_LUF_ECO)/eco_spliced.def flow/eco_final.tcl $(ECO_FLOW) $(ECO_SHIFT_SDC) FORCE
	$(fingerprint)

$(AKSU_LUF_ECO)/8_final.def: $(AKSU_LUF_ECO)/8_final.sum
	@echo "make: checks and timing of the changed aksu_luf"
	@rm -f $@ $(@:.def=.odb) $(@:.def=.v)
	$(ECO_ENV) $(call layout,flow/eco_final.tcl) 2>&1 | tee $(AKSU_LUF_ECO)/logs/eco_final.log
	$(ECO_ENV) ECO_MODE=shift SDC_FILE=$(ECO_SHIFT_SDC) $(call layout,flow/eco_final.tcl) 2>&1 | tee $(AKSU_LUF_ECO)/logs/eco_final_shift.log

$(AKSU_LUF_ECO)/8_final.odb $(AKSU_LUF_ECO)/8_final.v: $(AKSU_LUF_ECO)/8_final.def

# The same path reports on the release 1.1 top
eco-before: $(AKSU_LUF)/8_final.def flow/eco_final.tcl
	@mkdir -p $(AKSU_LUF_ECO)/logs
	$(ECO_ENV) ECO_BEFORE=$(AKSU_LUF)/8_final.def $(call layout,flow/eco_final.tcl) 2>&1 | tee $(AKSU_LUF_ECO)/logs/eco_before.log
	$(ECO_ENV) ECO_BEFORE=$(AKSU_LUF)/8_final.def ECO_MODE=shift SDC_FILE=$(ECO_SHIFT_SDC) $(call layout,flow/eco_final.tcl) 2>&1 | \
	  tee $(AKSU_LUF_ECO)/logs/eco_before_shift.log

$(AKSU_LUF_ECO)/8_final.gds: $(AKSU_LUF_ECO)/8_final.def $(LU_BANK_GDS) flow/aksu_luf_gds.py
	@echo "make: GDS of the changed aksu_luf"
	@rm -f $@
	klayout -zz -r flow/aksu_luf_gds.py \
	  -rd def_file=$(AKSU_LUF_ECO)/8_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(AKSU_LUF_GDS_LEFS)' -rd layout_files='$(AKSU_LUF_LAYOUTS)' \
	  -rd empty_cells='fakeram_256x128 fakeram_256x64' 2>&1 | tee $(AKSU_LUF_ECO)/logs/8_gds.log

# Routed layout picture
picture-aksu_luf_eco: doc/images/aksu_luf_eco_routed.png

doc/images/aksu_luf_eco_routed.png: $(AKSU_LUF_ECO)/8_final.def scripts/layout_picture.tcl
	@echo "make: picture of the changed aksu_luf"
	PICTURE_DEF=$(AKSU_LUF_ECO)/8_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 PICTURE_LEFS='$(AKSU_LUF_MACRO_LEFS)' PICTURE_CELLS=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl 2>&1 | tee $(AKSU_LUF_ECO)/logs/picture.log

# Wire length by layer of the rerouted nets, before and after
.PHONY: eco-nets
eco-nets: $(AKSU_LUF_ECO)/8_final.def scripts/eco_nets.py scripts/eco_splice.py
	python3 scripts/eco_nets.py $(AKSU_LUF)/8_final.def $(AKSU_LUF_ECO)/8_final.def $(AKSU_LUF_ECO)/eco_nets.txt | \
	  tee $(AKSU_LUF_ECO)/reports/eco_nets.rpt

# The rerouted nets alone, over the sequencer, the register file and the
# two spare clusters, in um
picture-aksu_luf_eco-changes: doc/images/aksu_luf_eco_changes.png

doc/images/aksu_luf_eco_changes.png: $(AKSU_LUF_ECO)/8_final.def scripts/eco_picture.tcl
	@echo "make: picture of the changed nets"
	PICTURE_DEF=$(AKSU_LUF_ECO)/8_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.03 PICTURE_AREA='164 86 186 134' \
	  PICTURE_NETS=$(AKSU_LUF_ECO)/eco_nets.txt PICTURE_LEFS='$(AKSU_LUF_MACRO_LEFS)' \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/eco_picture.tcl 2>&1 | tee $(AKSU_LUF_ECO)/logs/picture_changes.log

# Slack of the changed path ends before and after, as sign-off reads them
.PHONY: eco-paths
eco-paths: eco-before $(AKSU_LUF_ECO)/8_final.def scripts/eco_paths.py
	python3 scripts/eco_paths.py \
	  func=$(AKSU_LUF_ECO)/reports/before_func_paths.rpt,$(AKSU_LUF_ECO)/reports/eco_func_paths.rpt \
	  shift=$(AKSU_LUF_ECO)/reports/before_shift_paths.rpt,$(AKSU_LUF_ECO)/reports/eco_shift_paths.rpt | \
	  tee $(AKSU_LUF_ECO)/reports/eco_paths.rpt
