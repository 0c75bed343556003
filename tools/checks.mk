# =============================================================================
# checks.mk : scan shift, reset and saturation-hold simulations
# =============================================================================

DFT_DIR      := $(BUILD_DIR)/dft
CELL_MODELS  := $(DFT_DIR)/cell_models.v

# Netlist with stitched chains and the chain description of the placement
SCAN_NETLIST ?= $(LAYOUT_DIR)/place.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt

# Designs of the reset check: the RTL, and the routed netlist with the cell
# models
RESET_X_DESIGN  ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(LAYOUT_DIR)/final.v
RESET_X_DIR     ?= $(DFT_DIR)/reset_x
RESET_X_TIMEOUT ?= 1800
RESET_X_SEEDS   ?= 8

# Directed bench of saturations at full-scale saturation counters
SATURATION_HOLD_DIR ?= $(BUILD_DIR)/saturation_hold
SATURATION_HOLD_LOG  = $(SATURATION_HOLD_DIR)/sim.log

# Models beside a netlist: the macros and the clock gate, which the Liberty
# models leave out
NETLIST_MODELS = $(filter sim/fake% sim/ICG%,$(MODEL_FILES))

# -----------------------------------------------------------------------------
# Cell models from the Liberty (gatesyn)
# -----------------------------------------------------------------------------

# Function only, so one corner serves. The macros and the clock gate get no
# model here; the project's own in sim/ stand in for them.
CELL_MODEL_LIBS = $(filter-out $(foreach cell,$(MACRO_CELLS),%/$(cell).lib),$(LIBS_SLOW))
CELL_MODEL_GEN  = gatesyn models $(addprefix --lib ,$(CELL_MODEL_LIBS))

$(CELL_MODELS): $(TECH_MK)
	@mkdir -p $(@D)
	@$(CELL_MODEL_GEN) -o $@ > $(DFT_DIR)/cell_models.log 2>&1 \
	  || { cat $(DFT_DIR)/cell_models.log; echo "cell models failed, log $(DFT_DIR)/cell_models.log"; exit 1; }

# -----------------------------------------------------------------------------
# Simulations (poppy)
# -----------------------------------------------------------------------------

# The drivers fill in the source list, the bench's top module and the seed of
# a random two-state start of the design. The benches instantiate the block
# that QOT_TOP names.
CHECK_SIMULATION   = $(SIMULATION) -f {sources} --top {top} +define+QOT_TOP=$(TOP)
CHECK_RANDOM_START = $(CHECK_SIMULATION) --two-state=random:{seed} --two-state-module $(TOP)
RESET_X_ARGS       = --bench tests/reset_x_tb.sv --timeout $(RESET_X_TIMEOUT) --seeds $(RESET_X_SEEDS) \
                     --simulate '$(CHECK_SIMULATION)' --simulate-random '$(CHECK_RANDOM_START)'

.PHONY: scan-shift reset-x reset-x-netlist saturation-hold

scan-shift: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --cell-models $(CELL_MODELS) --models $(NETLIST_MODELS) \
	  --physical $(FILL_CELLS) $(TAP_CELL) --spares $(SPARE_LIST) --bench tests/scan_shift_tb.sv \
	  --out $(DFT_DIR)/scan_shift --simulate '$(CHECK_SIMULATION)'

reset-x:
	@python3 scripts/reset_x.py --design $(RESET_X_DESIGN) --models $(MODEL_FILES) \
	  --out $(RESET_X_DIR)/rtl $(RESET_X_ARGS)

reset-x-netlist: $(CELL_MODELS)
	@python3 scripts/reset_x.py --design $(RESET_X_NETLIST) $(CELL_MODELS) --models $(NETLIST_MODELS) \
	  --physical $(FILL_CELLS) $(TAP_CELL) --out $(RESET_X_DIR)/netlist $(RESET_X_ARGS)

# Passes only on a clean exit with the pass line as the last line of the log
saturation-hold:
	@mkdir -p $(SATURATION_HOLD_DIR)
	@printf '%s\n' $(RTL_FILES) $(MODEL_FILES) tests/saturation_hold_tb.sv > $(SATURATION_HOLD_DIR)/sources.f
	@status=0; \
	  $(SIMULATION) -f $(SATURATION_HOLD_DIR)/sources.f --top saturation_hold_tb \
	    > $(SATURATION_HOLD_LOG) 2>&1 || status=$$?; \
	  grep -E 'saturation-hold|SATURATION-HOLD' $(SATURATION_HOLD_LOG) || true; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(SATURATION_HOLD_LOG) | grep -qx 'SATURATION-HOLD PASS'; then \
	    tail -n 20 $(SATURATION_HOLD_LOG); \
	    echo "saturation-hold: FAIL, simulator exit $$status, log $(SATURATION_HOLD_LOG)"; exit 1; \
	  fi
