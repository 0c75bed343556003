# ==============================================================================
# layout.mk : floorplan, power grid and placement stages
# ==============================================================================

# PNR runs the place and route tool on a Tcl script and exits (tools/tools.mk).

LAYOUT_DIR    ?= build/layout
TECH_TCL      ?= build/tech/tech.tcl
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/qot.v
FUNC_SDC      ?= constraints/qot_func_1000.sdc
FUNC_SDC_FILES ?= $(FUNC_SDC) constraints/qot_func.sdc
OPENROAD      ?= openroad
PYTHON        ?= python3

# The block's settings files (flow/blocks), and variables that its settings
# read, such as a floorplan candidate
LAYOUT_SETTINGS  ?= flow/blocks/qot.tcl
PIN_TABLE        ?= flow/pins.txt
MARGIN_FILE      ?= flow/margins.tcl
RC_ESTIMATE      ?= flow/rc_estimate.tcl
LAYOUT_VARIABLES ?=

BLOCK_ENV  = LAYOUT_SETTINGS=$(abspath $(LAYOUT_SETTINGS)) PIN_TABLE=$(abspath $(PIN_TABLE)) \
             MARGIN_FILE=$(abspath $(MARGIN_FILE)) RC_ESTIMATE=$(abspath $(RC_ESTIMATE)) $(LAYOUT_VARIABLES)

LAYOUT_ENV = TECH_TCL=$(abspath $(TECH_TCL)) NETLIST=$(abspath $(SYNTH_NETLIST)) \
             FUNC_SDC=$(abspath $(FUNC_SDC)) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
             POWER_TEST_VCD=$(abspath $(POWER_TEST_VCD)) POWER_TEST_SCOPE=$(BENCH_TOP)/dut $(BLOCK_ENV)

.PHONY: floorplan pdn place check-floorplan place-picture pin-table trial-route trial-picture FORCE

floorplan:       $(LAYOUT_DIR)/floorplan.stamp
pdn:             $(LAYOUT_DIR)/pdn.stamp
place:           $(LAYOUT_DIR)/place.stamp
place-picture:   $(LAYOUT_DIR)/place.png
trial-route:     $(LAYOUT_DIR)/trial_route.stamp
trial-picture:   $(LAYOUT_DIR)/trial_route.png

# ------------------------------------------------------------------------------
# Stage inputs by content
# ------------------------------------------------------------------------------

# Each stage's .inputs file lists the content hashes of its inputs and of the
# tool's command, and is rewritten only when one of them changes, so a stage
# reruns only then. The stamp keeps the hashes that the stage last ran on.
FLOORPLAN_INPUTS = flow/common.tcl $(LAYOUT_SETTINGS) flow/floorplan.tcl $(PIN_TABLE) flow/scan_swap.tcl \
                   $(TECH_TCL) $(SYNTH_NETLIST)
PDN_INPUTS       = flow/common.tcl $(LAYOUT_SETTINGS) flow/pdn.tcl $(TECH_TCL) $(LAYOUT_DIR)/scan_swap.odb
PLACE_INPUTS     = flow/common.tcl $(LAYOUT_SETTINGS) $(RC_ESTIMATE) flow/place.tcl flow/scan_stitch.tcl $(TECH_TCL) \
                   tools/layout_hooks.tcl $(POWER_TEST_VCD) \
                   $(FUNC_SDC_FILES) $(LAYOUT_DIR)/pdn.odb
TRIAL_INPUTS     = flow/common.tcl $(LAYOUT_SETTINGS) $(RC_ESTIMATE) flow/trial_route.tcl $(TECH_TCL) \
                   $(FUNC_SDC_FILES) $(LAYOUT_DIR)/place.odb

define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(strip $(PNR) $(LAYOUT_VARIABLES))' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

$(LAYOUT_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/pdn.inputs: $(LAYOUT_DIR)/floorplan.stamp FORCE
	$(call hash_inputs,$(PDN_INPUTS))

$(LAYOUT_DIR)/place.inputs: $(LAYOUT_DIR)/pdn.stamp $(FUNC_SDC) $(POWER_TEST_VCD) FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(LAYOUT_DIR)/trial_route.inputs: $(LAYOUT_DIR)/place.stamp FORCE
	$(call hash_inputs,$(TRIAL_INPUTS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

define run_stage
	@start=$$(date +%s); \
	if $(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s, log $(LAYOUT_DIR)/$(1).log"; \
	else \
	  tail -n 40 $(LAYOUT_DIR)/$(1).log; echo "$(1) failed, log $(LAYOUT_DIR)/$(1).log"; exit 1; \
	fi
endef

$(LAYOUT_DIR)/floorplan.stamp: $(LAYOUT_DIR)/floorplan.inputs
	@rm -f $@
	$(call run_stage,floorplan)
	$(call run_stage,scan_swap)
	@sed -n '/^Outline derivation/,/^  die/p' $(LAYOUT_DIR)/floorplan.log
	@cp $< $@

$(LAYOUT_DIR)/pdn.stamp: $(LAYOUT_DIR)/pdn.inputs
	@rm -f $@
	$(call run_stage,pdn)
	@cp $< $@

$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/place.inputs
	@rm -f $@
	$(call run_stage,place)
	@sed -n '/^Timing at the slow corner/,/^  utilization/p' $(LAYOUT_DIR)/place.log
	@cp $< $@

# Global route of the placed block with the clock model, to judge a
# floorplan by its congestion and timing before the clock tree
$(LAYOUT_DIR)/trial_route.stamp: $(LAYOUT_DIR)/trial_route.inputs
	@rm -f $@
	$(call run_stage,trial_route)
	@sed -n '/^Global route overflow/p; /^Timing at the slow corner/,/^  core_clk/p' $(LAYOUT_DIR)/trial_route.log
	@cp $< $@

# Results of the placement stage for later steps
$(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/place.stamp ;

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------

check-floorplan: $(LAYOUT_DIR)/place.stamp
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/place.def \
	  --tech $(TECH_TCL) --flow flow

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.stamp
	@echo 'source flow/common.tcl; draw_layout $(abspath $(LAYOUT_DIR))/place.def $(abspath $@)' \
	  > $(LAYOUT_DIR)/picture.tcl
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(LAYOUT_DIR)/picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@echo "picture: $@"

$(LAYOUT_DIR)/trial_route.png: $(LAYOUT_DIR)/trial_route.stamp
	@STAGE=trial_route PICTURE=$(abspath $@) $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_trial_route.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/picture_trial_route.log; exit 1; }
	@echo "picture: $@"

# ------------------------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------------------------

# For a block whose pins are not frozen: the floorplan stage with PIN_PLAN=1
# places the pins on the edges that the block's settings give, along a first
# global placement, and scripts/pin_table.py writes them into its pin table.
PIN_PLAN_ORIGIN = the pin plan of $(TOP) ($(strip make pin-table BLOCK=$(BLOCK) $(LAYOUT_VARIABLES)))

pin-table: $(SYNTH_NETLIST) $(TECH_TCL)
	@mkdir -p $(LAYOUT_DIR)
	@PIN_PLAN=1 $(LAYOUT_ENV) $(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/pin_plan.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/pin_plan.log; echo "pin plan failed, log $(LAYOUT_DIR)/pin_plan.log"; exit 1; }
	@grep -E '^  (left|right|top|bottom) ' $(LAYOUT_DIR)/pin_plan.log
	$(PYTHON) scripts/pin_table.py --def $(LAYOUT_DIR)/pin_plan.def --origin '$(PIN_PLAN_ORIGIN)' --output $(PIN_TABLE)
