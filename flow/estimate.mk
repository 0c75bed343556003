# =============================================================================
# estimate.mk : workload power estimate of a stage database
# =============================================================================

# STAGE names the database in LAYOUT (global_route, cts, route, final or
# another saved stage), and GRADE one of the block's speed grades (MHz), whose
# sign-off configuration, functional constraints and workload run apply
# (flow/power.mk). PNR runs the router on a Tcl script (tools/tools.mk), and
# ESTIMATE_SIMULATION is the simulator's command (tools/estimate.mk).
STAGE            ?= global_route
LAYOUT           ?= $(LAYOUT_DIR)
ESTIMATE_DIR     ?= $(BUILD_DIR)/estimate
ESTIMATE_RUN     ?= $(ESTIMATE_DIR)/$(STAGE)_$(GRADE)
ESTIMATE_REPORT  ?= $(ESTIMATE_DIR)/$(STAGE)_$(GRADE).rst
ESTIMATE_SEED    ?= 1
ESTIMATE_TIMEOUT ?= 600

# Sign-off run of the same database, to compare with instance by instance
ESTIMATE_SIGNOFF ?=

.PHONY: power-estimate

# -----------------------------------------------------------------------------
# Workload power of a stage
# -----------------------------------------------------------------------------

power-estimate: $(CELL_MODELS)
	$(call power_grade)
	@python3 scripts/workload_power.py --stage $(STAGE) --layout $(LAYOUT) \
	  --config $(POWER_CONFIG) --sdc $(POWER_SDC) --tech-tcl $(TECH_TCL) \
	  --liberty $(LIBS_TYPICAL) --packages $(filter %_pkg.sv,$(RTL_FILES)) \
	  --cell-models $(CELL_MODELS) --models $(NETLIST_MODELS) \
	  --route '$(PNR)' --tcl scripts/workload_power.tcl \
	  --simulate '$(ESTIMATE_SIMULATION)' --seed $(ESTIMATE_SEED) --threads $(THREADS) \
	  --timeout $(ESTIMATE_TIMEOUT) $(if $(ESTIMATE_SIGNOFF),--signoff $(ESTIMATE_SIGNOFF)) \
	  --out $(ESTIMATE_RUN) --report $(ESTIMATE_REPORT)
