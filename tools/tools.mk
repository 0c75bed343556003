# =============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis (gatesyn)
# -----------------------------------------------------------------------------

SYNTHESIS = env TECH_TCL=$(TECH_TCL) SDC_FUNC=$(FUNC_SDC) SDC_DIR=$(SIGNOFF_SDC_DIR) \
                SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
            gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

LINT = gatesyn lint --rules chip --top $(TOP) \
         $(addprefix --ours ,$(MODEL_FILES)) $(addprefix --blackbox ,$(BLACK_BOXES))

# -----------------------------------------------------------------------------
# Layout (laypnr)
# -----------------------------------------------------------------------------

PNR = laypnr -no_init -no_splash -exit

# -----------------------------------------------------------------------------
# Simulation (poppy)
# -----------------------------------------------------------------------------

SIMULATION = poppy sim --threads $(THREADS)

# -----------------------------------------------------------------------------
# Workload of the layout's power aims (poppy)
# -----------------------------------------------------------------------------

# The locked bench's workload run on the RTL, dumped as VCD, whose ports the
# router plays through the netlist (tools/layout_hooks.tcl).
POWER_TEST_DIR     := $(BUILD_DIR)/power_test
POWER_TEST_VCD     := $(POWER_TEST_DIR)/workload.vcd
POWER_TEST_COMMAND  = $(SIMULATION) -f $(BENCH_F) --top $(BENCH_TOP) --seed 1 -vcd $(POWER_TEST_VCD) \
                      +test=workload +period_ns=$(PERIOD_NS)

$(POWER_TEST_DIR)/inputs.sha256: FORCE
	$(call content_hash,$(BENCH_F) $(filter %.sv %.v,$(shell cat $(BENCH_F))) $(RTL_INCLUDES),$(POWER_TEST_COMMAND))

$(POWER_TEST_VCD): $(POWER_TEST_DIR)/inputs.sha256
	@$(POWER_TEST_COMMAND) > $(POWER_TEST_DIR)/simulation.log 2>&1 \
	  || { tail -n 20 $(POWER_TEST_DIR)/simulation.log; echo "workload run failed"; exit 1; }
	@tail -n 1 $(POWER_TEST_DIR)/simulation.log | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(POWER_TEST_DIR)/simulation.log; rm -f $@; echo "workload run did not pass"; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence (eqcheck, with a reference from gatesyn)
# -----------------------------------------------------------------------------

EQUIVALENCE = python3 tools/equiv.py --top $(TOP) --libs $(LIBS_SLOW) \
                --hints $(SYNTH_DIR)/stages --physical $(FILL_CELLS) $(TAP_CELL) \
                --threads $(THREADS) --wall $(EQUIV_WALL_S)

# -----------------------------------------------------------------------------
# Clock tree options (laypnr's tree builder)
# -----------------------------------------------------------------------------

# The builder spends skew on timing unless it is bounded; a bound of 0 kept
# the derated skew at 64 ps where 60 left 94 ps.
CTS_ARGS = -max_skew 0

# -----------------------------------------------------------------------------
# Tools the flow needs
# -----------------------------------------------------------------------------

.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: gatesyn $$(gatesyn --version | head -n 1 | cut -d' ' -f2), laypnr $$(laypnr -version | cut -d' ' -f1), eqcheck $$(eqcheck --version | cut -d' ' -f2)"
