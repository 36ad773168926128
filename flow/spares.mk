# Spare cell reports of the routed levels

# The reports read the routed databases as they stand and never rebuild a
# stage. A spare may lie this far, in um, from where global placement put it
SPARE_TOLERANCE ?= 2.0
.PHONY: spare-report spare-report-lu_bank spare-report-aksu_luf spare-report-selftest

spare-report: spare-report-lu_bank spare-report-aksu_luf

spare-report-lu_bank: scripts/spare_cells.tcl
	$(LU_BANK_ENV) SPARE_TOLERANCE=$(SPARE_TOLERANCE) $(call layout,scripts/spare_cells.tcl) 2>&1 | tee $(LU_BANK)/logs/spare_cells.log

spare-report-aksu_luf: scripts/spare_cells.tcl
	$(AKSU_LUF_ENV) SPARE_TOLERANCE=$(SPARE_TOLERANCE) $(call layout,scripts/spare_cells.tcl) 2>&1 | tee $(AKSU_LUF)/logs/spare_cells.log

# The report must fail on a copy of the routed partition with one spare
# removed, one resized, one moved and one input taken off its tie
SPARE_SELFTEST_DB := $(LU_BANK)/spare_selftest.odb
SPARE_SELFTEST_LOG := $(LU_BANK)/logs/spare_cells_selftest.log
spare-report-selftest: scripts/spare_cells.tcl tests/spares/damage_spares.tcl
	@echo "spare-report-selftest: damaging a copy of the routed lu_bank"
	@rm -f $(SPARE_SELFTEST_DB)
	$(LU_BANK_ENV) SPARE_DB=$(SPARE_SELFTEST_DB) $(call layout,tests/spares/damage_spares.tcl) > $(LU_BANK)/logs/spare_damage.log 2>&1
	@grep '^damage:' $(LU_BANK)/logs/spare_damage.log
	@if $(LU_BANK_ENV) SPARE_TOLERANCE=$(SPARE_TOLERANCE) SPARE_DB=$(SPARE_SELFTEST_DB) \
	    SPARE_REPORT=$(LU_BANK)/reports/spare_cells_selftest.rpt $(call layout,scripts/spare_cells.tcl) > $(SPARE_SELFTEST_LOG) 2>&1; then \
	  echo "spare-report-selftest: FAIL, the damaged layout passed"; exit 1; \
	fi
	@for fault in 'inv1=missing' 'nand0=resized to NAND2x2' 'nor0=moved by 5.000 um' 'mux=input A1 open'; do \
	  cell=$${fault%%=*}; text=$${fault#*=}; \
	  if grep -q "^spares: fault spare_[0-9]*_[0-9]*_$$cell: .*$$text" $(SPARE_SELFTEST_LOG); then \
	    echo "spare-report-selftest: caught $$cell, $$text"; \
	  else \
	    echo "spare-report-selftest: FAIL, $$cell not reported as $$text"; exit 1; \
	  fi; \
	done
	@grep '^spares: spare cells:' $(SPARE_SELFTEST_LOG)
	@echo "spare-report-selftest: PASS"
