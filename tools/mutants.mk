# =============================================================================
# mutants.mk : tests and proofs of the sign-off's surviving mutants
# =============================================================================

MUTANT_DIR       ?= $(BUILD_DIR)/mutants
MUTANT_SURVIVORS ?= tests/mutants/survivors.toml
MUTANT_TIMEOUT   ?= 600
MUTANT_ARGS       = --survivors $(MUTANT_SURVIVORS) --design $(RTL_FILES) --models $(MODEL_FILES) \
                    --timeout $(MUTANT_TIMEOUT)

# -----------------------------------------------------------------------------
# Directed tests (poppy) and bank proofs (SymbiYosys)
# -----------------------------------------------------------------------------

# The driver fills in a bench's source list and top, or a proof's job file and
# task. SymbiYosys stands in for eqcheck on the bank mutants, because eqcheck
# compares each macro's pins in every cycle, and these mutants move the write
# row and data while the write enable is low (target mutant-equiv).
MUTANT_SIMULATION = $(SIMULATION) -f {sources} --top {top} +define+QOT_TOP=$(TOP)
MUTANT_PROOF      = sby -f {config} {task}

.PHONY: mutant-checks mutant-equiv

mutant-checks:
	@python3 scripts/mutant_checks.py $(MUTANT_ARGS) --out $(MUTANT_DIR)/checks \
	  --simulate '$(MUTANT_SIMULATION)' --prove '$(MUTANT_PROOF)'

# -----------------------------------------------------------------------------
# eqcheck on the proof mutants
# -----------------------------------------------------------------------------

# Each mutant's RTL is the reference for the design's own netlist, in the
# flow's equivalence job. A difference at a macro pin while its enable is low
# fails here as any difference does.
MUTANT_SYNTH_DIR = $(MUTANT_DIR)/synth

mutant-equiv: SYNTH_DIR     = $(MUTANT_SYNTH_DIR)
mutant-equiv: SYNTH_THREADS = $(THREADS)
mutant-equiv: EQUIV_WALL_S  = $(MUTANT_TIMEOUT)
mutant-equiv: $(TECH_TCL)
	@rm -rf $(MUTANT_SYNTH_DIR) && mkdir -p $(MUTANT_SYNTH_DIR)
	@$(SYNTHESIS) $(RTL_FILES) > $(MUTANT_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(MUTANT_SYNTH_DIR)/synth.log; echo "mutant-equiv: synthesis failed"; exit 1; }
	@python3 scripts/mutant_checks.py $(MUTANT_ARGS) --out $(MUTANT_DIR)/equiv \
	  --netlist $(MUTANT_SYNTH_DIR)/$(TOP).v \
	  --equivalence '$(EQUIVALENCE) --netlist {netlist} --rtl {rtl} --out {out}'
