# =============================================================================
# eco_source.mk : patched sources and testbench of the ECO
# =============================================================================

ECO_DIR        := build/eco
ECO_SOURCE     := $(ECO_DIR)/source
ECO_DESIGN     := $(ECO_DIR)/design.json
ECO_PATCHES    ?= $(sort $(wildcard eco/*.patch))
ECO_BENCH_DIR  := $(ECO_DIR)/testbench
ECO_COPIED     := $(shell find rtl tb model sim tests/cases -type f 2>/dev/null | sort) design.json

.PHONY: eco-source eco-bench

eco-source: $(ECO_DIR)/source.stamp

$(ECO_DIR)/source.inputs: FORCE
	$(call content_hash,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_source.py,$(ECO_PATCHES))

$(ECO_DIR)/source.stamp: $(ECO_DIR)/source.inputs
	@python3 scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_SOURCE) --design $(ECO_DESIGN)
	@cp $< $@

# Every run of the patched testbench on the patched RTL
eco-bench: $(ECO_BENCH_DIR)/passed

$(ECO_BENCH_DIR)/inputs.sha256: $(ECO_DIR)/source.stamp FORCE
	$(call content_hash,$(ECO_DIR)/source.stamp,$(SIMULATION) $(BENCH_TOP) $(BENCH_SEED))

$(ECO_BENCH_DIR)/passed: $(ECO_BENCH_DIR)/inputs.sha256
	@rm -f $@
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(ECO_BENCH_DIR)/runs.txt
	@run=0; while IFS= read -r plusargs; do \
	  run=$$((run + 1)); log=$(ECO_BENCH_DIR)/run$$run.log; \
	  $(SIMULATION) -f $(ECO_SOURCE)/tb/bench.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "ECO bench run $$run ($$plusargs) failed, log $$log"; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' \
	    || { tail -n 20 $$log; echo "ECO bench run $$run ($$plusargs) did not pass, log $$log"; exit 1; }; \
	  echo "ECO bench run $$run ($$plusargs): $$(grep -h '^FIGURE' $$log | tr '\n' ' ')BENCH PASS"; \
	done < $(ECO_BENCH_DIR)/runs.txt
	@cp $< $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The netlist that the ECO's equivalence compares with; the layout keeps the
# base netlist and takes only the patch.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES  = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-synth

eco-synth: $(ECO_DIR)/source.stamp
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
