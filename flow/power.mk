# =============================================================================
# power.mk : power breakdown, idle power and area of a routed build
# =============================================================================

# Routed design and sign-off results under study; any build can be given.
# The parasitics are the sign-off's typical extraction, which its workload
# power reads too. GRADE picks one of the block's speed grades (MHz), by
# default its first, whose sign-off, functional constraints and clock period
# the power is taken at.
GRADE             ?= $(firstword $(GRADES))
POWER_LAYOUT_DIR  ?= $(LAYOUT_DIR)
POWER_NETLIST     ?= $(POWER_LAYOUT_DIR)/final.v
POWER_DEF         ?= $(POWER_LAYOUT_DIR)/final.def
POWER_SPEF        ?= $(POWER_SIGNOFF_DIR)/parasitics/TT.spef
POWER_SIGNOFF_DIR ?= $(if $(GRADE_CONFIG_$(GRADE)),$(CI_DIR)/$(call grade_config,$(GRADE)))
POWER_CONFIG      ?= $(GRADE_CONFIG_$(GRADE))
POWER_SDC         ?= $(GRADE_SDC_$(GRADE))
POWER_DIR         ?= $(BUILD_DIR)/power

# Synthesized netlist and stage databases in flow order, the routed one last,
# for the cells that the layout adds. The netlist must be the one that the
# layout under study started from.
POWER_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
POWER_STAGES        ?= floorplan scan_swap pdn global_place place cts_func cts global_route route \
                       filled trimmed final
POWER_STAGE_DEFS    ?= $(POWER_STAGES:%=$(POWER_LAYOUT_DIR)/%.def)

# Core clock period of each speed grade
IDLE_PERIOD_NS_1000 ?= 1.0
IDLE_PERIOD_NS_850  ?= 1.1765

IDLE_DIR       ?= $(POWER_DIR)/idle_$(GRADE)
IDLE_CYCLES    ?= 2000
IDLE_SEED      ?= 1
IDLE_TIMEOUT   ?= 3600
IDLE_PERIOD_NS ?= $(IDLE_PERIOD_NS_$(GRADE))
POWER_STA      ?= sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: power-breakdown idle-power area-report

define power_grade
	@test -n "$(POWER_CONFIG)" -a -n "$(POWER_SIGNOFF_DIR)" -a -n "$(POWER_SDC)" -a -n "$(IDLE_PERIOD_NS)" \
	  || { echo "$@: GRADE is one of $(GRADES) for $(TOP), not '$(GRADE)'"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Workload power by group
# -----------------------------------------------------------------------------

power-breakdown:
	$(call power_grade)
	@python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --report $(POWER_SIGNOFF_DIR)/report.json --config $(POWER_CONFIG) \
	  --netlist $(POWER_NETLIST) --top $(TOP) --def $(POWER_DEF) --liberty $(LIBS_TYPICAL) \
	  --synth-netlist $(POWER_SYNTH_NETLIST) --stage-defs $(POWER_STAGE_DEFS) \
	  --output $(POWER_DIR)/power_breakdown_$(GRADE).rst

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

# The design starts from a random two-state state, so that the dumped
# activity holds no unknown values.
idle-power: $(CELL_MODELS)
	$(call power_grade)
	@python3 scripts/idle_power.py --netlist $(POWER_NETLIST) --top $(TOP) --def $(POWER_DEF) \
	  --spef $(POWER_SPEF) --sdc $(POWER_SDC) --tech-tcl $(TECH_TCL) --liberty $(LIBS_TYPICAL) \
	  --config $(POWER_CONFIG) --cell-models $(CELL_MODELS) --models $(NETLIST_MODELS) \
	  --bench tests/idle_tb.sv --simulate '$(CHECK_RANDOM_START)' --seed $(IDLE_SEED) \
	  --sta '$(POWER_STA)' --tcl scripts/idle_power.tcl --window-cycles $(IDLE_CYCLES) \
	  --period-ns $(IDLE_PERIOD_NS) --timeout $(IDLE_TIMEOUT) --out $(IDLE_DIR)

# -----------------------------------------------------------------------------
# Area, utilization and gated flops
# -----------------------------------------------------------------------------

area-report:
	@python3 scripts/area_report.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --liberty $(LIBS_TYPICAL) \
	  --floorplan flow/floorplan.tcl --settings $(LAYOUT_SETTINGS) --synth-netlist $(POWER_SYNTH_NETLIST) \
	  --stage-defs $(POWER_STAGE_DEFS) --output $(POWER_DIR)/area.rst
