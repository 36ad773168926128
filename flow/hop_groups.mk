# Partition hops by port group

# The table reads the flat reports in the sign-off command's manner of
# release 1.1's top, the 1,000 MHz grade and revision B, each written by its
# own flat step, and fails on a folder that is missing or incomplete. Set
# HOP_GROUP_RUNS to compare other folders (LABEL=FOLDER, one a run).
AKSU_LUF_B ?= $(BUILD)/aksu_luf_b
HOP_GROUP_RUNS = 1.1=$(BUILD)/flat_signoff_1_1/flat_signoff 1.3=$(AKSU_LUF_1000)/flat_signoff 1.4=$(AKSU_LUF_B)/flat_signoff
HOP_GROUP_CASES := tests/cases/hop_groups
HOP_GROUP_SELFTEST := $(BUILD)/hop_groups_selftest

.PHONY: hop-groups hop-groups-selftest

hop-groups: scripts/hop_groups.py
	@mkdir -p $(BUILD)
	python3 scripts/hop_groups.py $(HOP_GROUP_RUNS) | tee $(BUILD)/hop_groups.txt

# The table must come out of the good case with its known figures, and each
# bad case must fail with its own message
hop-groups-selftest: scripts/hop_groups.py
	@rm -rf $(HOP_GROUP_SELFTEST)
	@mkdir -p $(HOP_GROUP_SELFTEST)
	@echo "hop-groups-selftest: reading the good case"
	@python3 scripts/hop_groups.py good=$(HOP_GROUP_CASES)/good > $(HOP_GROUP_SELFTEST)/good.log 2>&1 \
	  || { cat $(HOP_GROUP_SELFTEST)/good.log; echo "hop-groups-selftest: FAIL, the good case failed"; exit 1; }
	@for case in good missing_group unreadable_line missing_report wrong_worst; do \
	  grep -q "^$$case|" $(HOP_GROUP_CASES)/expected.txt \
	    || { echo "hop-groups-selftest: FAIL, expected.txt gives nothing for $$case"; exit 1; }; \
	done
	@for case in missing_group unreadable_line missing_report wrong_worst; do \
	  echo "hop-groups-selftest: reading $$case"; \
	  if python3 scripts/hop_groups.py $$case=$(HOP_GROUP_CASES)/$$case > $(HOP_GROUP_SELFTEST)/$$case.log 2>&1; then \
	    cat $(HOP_GROUP_SELFTEST)/$$case.log; echo "hop-groups-selftest: FAIL, $$case passed"; exit 1; \
	  fi; \
	done
	@while IFS='|' read -r case text; do \
	  if grep -q -F -e "$$text" $(HOP_GROUP_SELFTEST)/$$case.log; then \
	    echo "hop-groups-selftest: $$case gave '$$text'"; \
	  else \
	    cat $(HOP_GROUP_SELFTEST)/$$case.log; echo "hop-groups-selftest: FAIL, $$case did not give '$$text'"; exit 1; \
	  fi; \
	done < $(HOP_GROUP_CASES)/expected.txt
	@echo "hop-groups-selftest: PASS"

CI_TARGETS += hop-groups-selftest
