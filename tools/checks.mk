# =============================================================================
# checks.mk : scan shift, reset and saturation simulations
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

# Directed bench of qot32's saturating counters, run again with coverage.
# poppy builds no coverage counts (verilate warns PVCOVER, "counts of
# coverage are not built"), so Verilator stands in for that run alone.
SATURATION_QOT32_DIR      ?= $(BUILD_DIR)/saturation_qot32
SATURATION_QOT32_LOG       = $(SATURATION_QOT32_DIR)/sim.log
SATURATION_QOT32_COVERAGE  = $(SATURATION_QOT32_DIR)/coverage.dat
SATURATION_QOT32_BUILD     = verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style \
                             -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# Held arms of the saturating counters that the testbench leaves
# unreached, each as file and a text found on its line alone
SATURATION_QOT32_BRANCHES = rtl/qot_csr.sv:counter_plus_two[i][32] \
                            rtl/qot_csr.sv:counter_plus_one[i][32] \
                            rtl/qot_qstats.sv:sum[COLLISION_W]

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

.PHONY: scan-shift reset-x reset-x-netlist saturation-hold saturation-qot32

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

# Passes only on a clean exit with the pass line last in the simulator's log,
# a passing coverage run, and a hit of every held arm in its coverage file
saturation-qot32:
	@if [ "$(TOP)" != qot32 ]; then echo "saturation-qot32: FAIL, the bench is qot32's and BLOCK is $(BLOCK)"; exit 1; fi
	@mkdir -p $(SATURATION_QOT32_DIR)
	@printf '%s\n' $(RTL_FILES) $(MODEL_FILES) tests/saturation_qot32_tb.sv > $(SATURATION_QOT32_DIR)/sources.f
	@status=0; \
	  $(SIMULATION) -f $(SATURATION_QOT32_DIR)/sources.f --top saturation_qot32_tb \
	    > $(SATURATION_QOT32_LOG) 2>&1 || status=$$?; \
	  grep -E 'saturation-qot32|SATURATION-QOT32' $(SATURATION_QOT32_LOG) || true; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(SATURATION_QOT32_LOG) | grep -qx 'SATURATION-QOT32 PASS'; then \
	    tail -n 20 $(SATURATION_QOT32_LOG); \
	    echo "saturation-qot32: FAIL, simulator exit $$status, log $(SATURATION_QOT32_LOG)"; exit 1; \
	  fi
	@rm -rf $(SATURATION_QOT32_DIR)/coverage $(SATURATION_QOT32_COVERAGE)
	@status=0; \
	  $(SATURATION_QOT32_BUILD) --Mdir $(SATURATION_QOT32_DIR)/coverage --top-module saturation_qot32_tb \
	    $(addprefix -I,$(sort $(dir $(RTL_INCLUDES)))) -f $(SATURATION_QOT32_DIR)/sources.f -o bench > $(SATURATION_QOT32_DIR)/coverage_build.log 2>&1 \
	    || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    tail -n 20 $(SATURATION_QOT32_DIR)/coverage_build.log; \
	    echo "saturation-qot32: FAIL, coverage build exit $$status, log $(SATURATION_QOT32_DIR)/coverage_build.log"; exit 1; \
	  fi
	@status=0; \
	  $(SATURATION_QOT32_DIR)/coverage/bench +verilator+coverage+file+$(SATURATION_QOT32_COVERAGE) \
	    > $(SATURATION_QOT32_DIR)/coverage_run.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'SATURATION-QOT32 PASS' $(SATURATION_QOT32_DIR)/coverage_run.log; then \
	    tail -n 20 $(SATURATION_QOT32_DIR)/coverage_run.log; \
	    echo "saturation-qot32: FAIL, coverage run exit $$status, log $(SATURATION_QOT32_DIR)/coverage_run.log"; exit 1; \
	  fi
	@if ! head -n 1 $(SATURATION_QOT32_COVERAGE) 2>/dev/null | grep -q '^# SystemC::Coverage'; then \
	  echo "saturation-qot32: FAIL, no readable coverage file $(SATURATION_QOT32_COVERAGE)"; exit 1; \
	fi
	@set -f; failed=0; reached=0; \
	  for branch in $(SATURATION_QOT32_BRANCHES); do \
	    file=$${branch%%:*}; text=$${branch#*:}; \
	    line=$$(grep -nF "$$text" $$file | cut -d: -f1 | tr '\n' ' ' | sed 's/ $$//' || true); \
	    case "$$line" in \
	      ''|*' '*) echo "saturation-qot32: FAIL, $$text on lines [$$line] of $$file, expected one"; failed=1; continue ;; \
	    esac; \
	    counts=$$(awk -F '\001' -v file="$$file" -v line="$$line" ' \
	      /^#/ { next } \
	      !/^C \047.*\047 [0-9]+$$/ { bad++; next } \
	      { delete point; for (i = 2; i <= NF; i++) { split($$i, pair, "\002"); point[pair[1]] = pair[2] } \
	        words = split($$0, word, " "); hits = word[words] } \
	      (point["f"] == file || substr(point["f"], length(point["f"]) - length(file)) == "/" file) \
	        && point["l"] == line && point["t"] == "branch" { \
	        if (point["o"] == "cond_then") { held_points++; held += hits } \
	        else if (point["o"] == "cond_else") { other += hits } } \
	      END { printf "%d %d %d %d\n", bad, held_points, held, other }' $(SATURATION_QOT32_COVERAGE)) \
	      || counts=; \
	    set -- $$counts; \
	    if [ $$# -ne 4 ]; then \
	      echo "saturation-qot32: FAIL, $(SATURATION_QOT32_COVERAGE) not read for $$file:$$line"; failed=1; \
	    elif [ "$$1" -ne 0 ]; then \
	      echo "saturation-qot32: FAIL, $$1 unparsed lines in $(SATURATION_QOT32_COVERAGE)"; failed=1; \
	    elif [ "$$2" -eq 0 ]; then \
	      echo "saturation-qot32: FAIL, no held-arm branch point at $$file:$$line ($$text)"; failed=1; \
	    elif [ "$$3" -eq 0 ]; then \
	      echo "saturation-qot32: FAIL, $$file:$$line ($$text) held arm not reached, other arm $$4 hits"; failed=1; \
	    else \
	      echo "saturation-qot32: $$file:$$line ($$text) held arm reached, $$3 hits, other arm $$4 hits"; \
	      reached=$$((reached + 1)); \
	    fi; \
	  done; \
	  echo "saturation-qot32: $$reached of $(words $(SATURATION_QOT32_BRANCHES)) saturation branches reached, coverage $(SATURATION_QOT32_COVERAGE)"; \
	  if [ $$failed -ne 0 ]; then echo "saturation-qot32: FAIL"; exit 1; fi; \
	  echo "saturation-qot32: PASS"
