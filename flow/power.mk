# =============================================================================
# power.mk : power breakdown, idle power and area of a routed build
# =============================================================================

# Routed design and sign-off results under study; any build can be given.
# The parasitics are the sign-off's typical extraction, which its workload
# power reads too.
POWER_LAYOUT_DIR  ?= $(LAYOUT_DIR)
POWER_NETLIST     ?= $(POWER_LAYOUT_DIR)/final.v
POWER_DEF         ?= $(POWER_LAYOUT_DIR)/final.def
POWER_SPEF        ?= $(POWER_SIGNOFF_DIR)/parasitics/TT.spef
POWER_SIGNOFF_DIR ?= $(CI_DIR)/qot
POWER_CONFIG      ?= signoff/qot.toml
POWER_DIR         ?= build/power

IDLE_DIR     ?= $(POWER_DIR)/idle
IDLE_CYCLES  ?= 2000
IDLE_SEED    ?= 1
IDLE_TIMEOUT ?= 3600
POWER_STA    ?= sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: power-breakdown idle-power area-report

# -----------------------------------------------------------------------------
# Workload power by group
# -----------------------------------------------------------------------------

power-breakdown:
	@python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --report $(POWER_SIGNOFF_DIR)/report.json --config $(POWER_CONFIG) \
	  --netlist $(POWER_NETLIST) --def $(POWER_DEF) --liberty $(LIBS_TYPICAL) \
	  --output $(POWER_DIR)/power_breakdown.rst

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

# The design starts from a random two-state state, so that the dumped
# activity holds no unknown values.
idle-power: $(CELL_MODELS)
	@python3 scripts/idle_power.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --spef $(POWER_SPEF) --sdc $(FUNC_SDC) --tech-tcl $(TECH_TCL) --liberty $(LIBS_TYPICAL) \
	  --config $(POWER_CONFIG) --cell-models $(CELL_MODELS) --models $(NETLIST_MODELS) \
	  --bench tests/idle_tb.sv --simulate '$(CHECK_RANDOM_START)' --seed $(IDLE_SEED) \
	  --sta '$(POWER_STA)' --tcl scripts/idle_power.tcl --window-cycles $(IDLE_CYCLES) \
	  --period-ns $(PERIOD_NS) --timeout $(IDLE_TIMEOUT) --out $(IDLE_DIR)

# -----------------------------------------------------------------------------
# Area, utilization and gated flops
# -----------------------------------------------------------------------------

area-report:
	@python3 scripts/area_report.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --liberty $(LIBS_TYPICAL) \
	  --floorplan flow/floorplan.tcl --output $(POWER_DIR)/area.rst
