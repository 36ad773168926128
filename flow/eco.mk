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
