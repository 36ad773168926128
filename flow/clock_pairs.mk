# Skew between clk and axil_clk that each release tolerates at its pins
#
# Times the paths between the two clocks on the inputs of each released
# top's sign-off timing at SS and FF (scripts/clock_pair_slack.tcl) and
# writes the worst slacks and the skew each way, less CLOCK_PAIR_MARGIN ps
# (scripts/clock_skew.py). It reads the sign-off folders as they stand, so
# run it after make signoff.

CLOCK_PAIR_CONFIGS := 1.1:aksu_luf 1.2:aksu_luf_eco 1.3:aksu_luf_1000 1.4:aksu_luf_b
CLOCK_PAIR_MARGIN := 10
CLOCK_PAIRS := $(BUILD)/clock_pairs

.PHONY: clock-pairs
clock-pairs: scripts/clock_pair_slack.tcl scripts/clock_skew.py
	@rm -rf $(CLOCK_PAIRS)
	@mkdir -p $(CLOCK_PAIRS)
	@for pair in $(CLOCK_PAIR_CONFIGS); do \
	  release=$${pair%%:*}; config=$${pair#*:}; \
	  for corner in SS FF; do \
	    log=$(CLOCK_PAIRS)/$${release}_$${config}_$$corner.log; \
	    echo "clock-pairs: $$config at $$corner"; \
	    TIMING_DIR=$(abspath $(BUILD)/signoff/$$config/timing/func/$$corner) \
	      openroad -no_splash -no_init -threads 1 -exit scripts/clock_pair_slack.tcl > $$log 2>&1 \
	      || { tail -n 5 $$log; echo "clock-pairs: FAIL, timing of $$config at $$corner did not run"; exit 1; }; \
	  done; \
	done
	python3 scripts/clock_skew.py --margin $(CLOCK_PAIR_MARGIN) $(CLOCK_PAIRS)/*.log | tee $(CLOCK_PAIRS)/skew.txt
