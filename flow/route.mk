# ==============================================================================
# route.mk : clock tree, routing, finishing, GDS and ECO stages
# ==============================================================================

# PNR runs the place and route tool on a Tcl script and exits, and CTS_ARGS
# holds the tree builder's own options (tools/tools.mk). OPENROAD extracts
# the routed stages and draws the picture, and PYTHON_EXE is the Python that
# has KLayout's module.

SHIFT_SDC       ?= constraints/qot_shift.sdc
SHIFT_SDC_FILES ?= $(SHIFT_SDC)

ROUTE_ENV = TECH_TCL=$(abspath $(TECH_TCL)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
            SHIFT_SDC=$(abspath $(SHIFT_SDC)) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
            CTS_ARGS='$(CTS_ARGS)' OPENROAD='$(OPENROAD)' POWER_TEST_VCD=$(abspath $(POWER_TEST_VCD)) \
            POWER_TEST_SCOPE=$(BENCH_TOP)/dut $(BLOCK_ENV)

PYTHON_EXE   ?= python3
ROUTE_PNG    ?= $(LAYOUT_DIR)/final.png
GDS_EMPTY    := fake.*
KLAYOUT_TECH  = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The routed block is filled, its clock insertion delays are trimmed on
# extraction, and the ECO stage repairs what is left and writes the final
# database, which the GDS follows.
GDS_STAGE    ?= final

.PHONY: cts route finish trim gds eco eco-planted route-planted route-picture clock-check

cts:           $(LAYOUT_DIR)/cts_shift.stamp
route:         $(LAYOUT_DIR)/route.stamp
finish:        $(LAYOUT_DIR)/filled.stamp
trim:          $(LAYOUT_DIR)/trimmed.stamp
eco:           $(LAYOUT_DIR)/final.stamp
gds:           $(LAYOUT_DIR)/$(GDS_STAGE).gds
route-picture: $(ROUTE_PNG)

# ------------------------------------------------------------------------------
# Stage inputs by content
# ------------------------------------------------------------------------------

# Each .inputs file holds the sha256 of every input and of the command, and
# is rewritten only when one changes; the stamp keeps those a stage last
# finished on.
REPORT_FILES     = flow/common.tcl $(LAYOUT_SETTINGS) $(RC_ESTIMATE) flow/report.tcl flow/extract.tcl \
                   scripts/clock_report.tcl $(TECH_TCL) $(FUNC_SDC_FILES)
CTS_INPUTS       = $(REPORT_FILES) flow/cts.tcl flow/latency.tcl $(MARGIN_FILE) tools/layout_hooks.tcl \
                   $(POWER_TEST_VCD) $(LAYOUT_DIR)/place.odb
CTS_SHIFT_INPUTS = $(REPORT_FILES) flow/cts_shift.tcl $(SHIFT_SDC_FILES) $(LAYOUT_DIR)/cts_func.odb
ROUTE_INPUTS     = $(REPORT_FILES) flow/route.tcl $(MARGIN_FILE) tools/layout_hooks.tcl \
                   $(POWER_TEST_VCD) $(LAYOUT_DIR)/cts.odb
FINISH_INPUTS    = $(REPORT_FILES) flow/finish.tcl    $(LAYOUT_DIR)/route.odb
TRIM_INPUTS      = $(REPORT_FILES) flow/clock_trim.tcl flow/latency.tcl $(LAYOUT_DIR)/filled.odb
ECO_INPUTS       = $(REPORT_FILES) flow/eco.tcl       $(LAYOUT_DIR)/trimmed.odb
GDS_INPUTS       = flow/gds.py $(LAYOUT_DIR)/$(GDS_STAGE).def $(KLAYOUT_TECH) $(TECH_LEF) \
                   $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)

define stage_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(2)' | sha256sum; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

FORCE:

$(LAYOUT_DIR)/cts.inputs: $(LAYOUT_DIR)/place.stamp FORCE
	$(call stage_inputs,$(CTS_INPUTS),$(PNR) $(CTS_ARGS))

$(LAYOUT_DIR)/cts_shift.inputs: $(LAYOUT_DIR)/cts.stamp FORCE
	$(call stage_inputs,$(CTS_SHIFT_INPUTS),$(PNR))

$(LAYOUT_DIR)/route.inputs: $(LAYOUT_DIR)/cts_shift.stamp FORCE
	$(call stage_inputs,$(ROUTE_INPUTS),$(PNR) $(OPENROAD))

$(LAYOUT_DIR)/filled.inputs: $(LAYOUT_DIR)/route.stamp FORCE
	$(call stage_inputs,$(FINISH_INPUTS),$(PNR))

$(LAYOUT_DIR)/trimmed.inputs: $(LAYOUT_DIR)/filled.stamp FORCE
	$(call stage_inputs,$(TRIM_INPUTS),$(PNR) $(OPENROAD))

$(LAYOUT_DIR)/final.inputs: $(LAYOUT_DIR)/trimmed.stamp FORCE
	$(call stage_inputs,$(ECO_INPUTS),$(PNR) $(OPENROAD))

$(LAYOUT_DIR)/$(GDS_STAGE).gds.inputs: $(LAYOUT_DIR)/$(GDS_STAGE).stamp FORCE
	$(call stage_inputs,$(GDS_INPUTS),$(PYTHON_EXE) $(GDS_EMPTY))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage prints its run time, and its report at each corner prints the
# figures. Reports run one corner a session.
define route_stage
	@start=$$(date +%s); \
	if $(ROUTE_ENV) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s, log $(LAYOUT_DIR)/$(1).log"; \
	else \
	  tail -n 40 $(LAYOUT_DIR)/$(1).log; echo "$(1) failed, log $(LAYOUT_DIR)/$(1).log"; exit 1; \
	fi
endef

define stage_report
	@for corner in slow fast; do \
	  log=$(LAYOUT_DIR)/$(1).$$corner.log; \
	  STAGE=$(1) CORNER=$$corner $(ROUTE_ENV) $(PNR) flow/report.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "report of $(1) at $$corner failed, log $$log"; exit 1; }; \
	  echo "$(1), $$corner corner:"; grep -h '^FIGURE' $$log | sed 's/^/  /'; \
	done
endef

# The tree and the functional repair give cts_func.odb, on which the shift
# stage repairs hold in scan shift and saves cts.odb, the stage's database.
$(LAYOUT_DIR)/cts.stamp: $(LAYOUT_DIR)/cts.inputs
	@rm -f $@
	$(call route_stage,cts)
	@sed -n '/^Clock trunk/,/^  length/p;/^axi_clk gate/p;/^Clock latency/,/^  trim/p' $(LAYOUT_DIR)/cts.log
	@cp $< $@

$(LAYOUT_DIR)/cts_shift.stamp: $(LAYOUT_DIR)/cts_shift.inputs
	@rm -f $@
	$(call route_stage,cts_shift)
	@sed -n '/^Shift hold/,/^  hold buffers/p' $(LAYOUT_DIR)/cts_shift.log
	$(call stage_report,cts)
	@cp $< $@

$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/route.inputs
	@rm -f $@
	$(call route_stage,route)
	@grep -h '^Global route overflow\|^Detailed route' $(LAYOUT_DIR)/route.log
	$(call stage_report,global_route)
	$(call stage_report,route)
	@cp $< $@

$(LAYOUT_DIR)/filled.stamp: $(LAYOUT_DIR)/filled.inputs
	@rm -f $@
	$(call route_stage,finish)
	@grep -h '^Rule check\|utilization' $(LAYOUT_DIR)/finish.log
	@cp $< $@

$(LAYOUT_DIR)/trimmed.stamp: $(LAYOUT_DIR)/trimmed.inputs
	@rm -f $@
	$(call route_stage,clock_trim)
	@grep -h '^Trim of\|^  \|^Clock latency' $(LAYOUT_DIR)/clock_trim.log
	@cp $< $@

$(LAYOUT_DIR)/final.stamp: $(LAYOUT_DIR)/final.inputs
	@rm -f $@
	$(call route_stage,eco)
	@grep -h '^Nothing to repair\|^ECO:\|^Rule check' $(LAYOUT_DIR)/eco.log
	$(call stage_report,final)
	@cp $< $@

# ------------------------------------------------------------------------------
# GDS, picture and clock targets
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/$(GDS_STAGE).gds: $(LAYOUT_DIR)/$(GDS_STAGE).gds.inputs
	@test -n "$(CELL_GDS)" || { echo "gds: the technology set-up names no cell layouts"; exit 1; }
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/$(GDS_STAGE).def --technology $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --empty '$(GDS_EMPTY)' --top $(TOP) --output $@

$(ROUTE_PNG): $(LAYOUT_DIR)/final.stamp
	@STAGE=final PICTURE=$(abspath $@) $(ROUTE_ENV) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/picture_final.log; exit 1; }
	@echo "picture: $@"

# The insertion delay and skew targets, judged at the slow corner on the
# final database; a miss fails.
clock-check: $(LAYOUT_DIR)/final.stamp
	@STAGE=final CORNER=slow CLOCK_CHECK=1 $(ROUTE_ENV) $(PNR) flow/report.tcl \
	  > $(LAYOUT_DIR)/clock_check.log 2>&1 \
	  || { grep -h 'FLW\|Error' $(LAYOUT_DIR)/clock_check.log; cat $(LAYOUT_DIR)/final.slow.clocks.rpt; exit 1; }
	@head -n 9 $(LAYOUT_DIR)/final.slow.clocks.rpt

# ------------------------------------------------------------------------------
# ECO stage on a planted violation
# ------------------------------------------------------------------------------

# A copy of the trimmed database gets weak drives (tests/faults/eco_weak_drive.tcl)
# in a scratch folder, where the ECO stage and the final reports then run. The
# target fails unless the stage reports a violation before the ECO, touches
# cells and ends with setup, hold and slew met and a clean rule check, and
# unless the final reports meet setup and hold at both corners. ECO_PLANT
# names the faults, setup or slew. Left empty, it plants nothing, and the
# target must fail. The stage's router asks for 8 threads, so taskset holds
# the session to 4 cores, and the router then runs 4. The scratch LAYOUT_DIR
# follows ROUTE_ENV's own, so it wins.
ECO_PLANTED_DIR  = $(BUILD_DIR)/eco_planted
ECO_PLANT       ?= setup
ECO_CPUS        ?= 0-3
ECO_PLANTED_ENV  = $(ROUTE_ENV) LAYOUT_DIR=$(abspath $(ECO_PLANTED_DIR)) ECO_PLANT='$(ECO_PLANT)'

eco-planted: $(LAYOUT_DIR)/trimmed.stamp
	@rm -rf $(ECO_PLANTED_DIR)
	@mkdir -p $(ECO_PLANTED_DIR)
	@cp $(LAYOUT_DIR)/trimmed.odb $(ECO_PLANTED_DIR)/trimmed.odb
	@if [ -n "$(strip $(ECO_PLANT))" ]; then \
	  start=$$(date +%s); \
	  $(ECO_PLANTED_ENV) $(PNR) tests/faults/eco_weak_drive.tcl > $(ECO_PLANTED_DIR)/plant.log 2>&1 \
	    || { tail -n 20 $(ECO_PLANTED_DIR)/plant.log; echo "eco-planted: planting failed, log $(ECO_PLANTED_DIR)/plant.log"; exit 1; }; \
	  grep -h '^eco_weak_drive:' $(ECO_PLANTED_DIR)/plant.log; \
	  echo "eco-planted: planting $$(( $$(date +%s) - start )) s, log $(ECO_PLANTED_DIR)/plant.log"; \
	else \
	  echo "eco-planted: nothing planted (ECO_PLANT is empty)"; \
	fi
	@start=$$(date +%s); \
	$(ECO_PLANTED_ENV) taskset -c $(ECO_CPUS) $(PNR) flow/eco.tcl > $(ECO_PLANTED_DIR)/eco.log 2>&1 \
	  || { tail -n 40 $(ECO_PLANTED_DIR)/eco.log; echo "eco-planted: the ECO stage failed, log $(ECO_PLANTED_DIR)/eco.log"; exit 1; }; \
	echo "eco-planted: ECO stage $$(( $$(date +%s) - start )) s, log $(ECO_PLANTED_DIR)/eco.log"
	@awk ' \
	  function slack(value) { if (value !~ /^-?[0-9]+([.][0-9]+)?$$/) unparsed++; return value + 0 } \
	  /^(Before|After) the ECO/ { part = ($$1 == "Before") ? "before" : "after"; print; next } \
	  /^Nothing to repair/ { nothing = 1; print; next } \
	  /^ECO: / { touched = slack($$2); print; next } \
	  /^Rule check:/ { rules = slack($$3) + slack($$5); checked = 1; print; next } \
	  part != "" && /^  hold worst slack/ { \
	    print; holds[part]++; if (slack($$4) < 0 || slack($$6) > 0) failing[part]++; next } \
	  part != "" && /^  [^ ]+ +worst slack/ { \
	    print; clocks[part]++; if (slack($$4) < 0) failing[part]++; next } \
	  END { \
	    if (!clocks["before"] || !holds["before"]) fault = fault " no timing before the ECO;"; \
	    else if (!failing["before"]) fault = fault " no violation before the ECO;"; \
	    if (nothing) fault = fault " the stage found nothing to repair;"; \
	    if (touched <= 0) fault = fault " no cell touched;"; \
	    if (!clocks["after"] || !holds["after"]) fault = fault " no timing after the ECO;"; \
	    else if (failing["after"]) fault = fault " a violation after the ECO;"; \
	    if (!checked) fault = fault " no rule check;"; \
	    else if (rules) fault = fault " rule violations after the ECO;"; \
	    if (unparsed) fault = fault " " unparsed " figures unparsed;"; \
	    if (fault != "") { print "eco-planted: failed:" fault; exit 1 } \
	  }' $(ECO_PLANTED_DIR)/eco.log
	@for corner in slow fast; do \
	  log=$(ECO_PLANTED_DIR)/final.$$corner.log; \
	  STAGE=final CORNER=$$corner $(ECO_PLANTED_ENV) $(PNR) flow/report.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "eco-planted: report at $$corner failed, log $$log"; exit 1; }; \
	  awk -v corner=$$corner ' \
	    /^FIGURE (setup|hold)_slack_/ { \
	      print "  " $$2, $$3; figures++; \
	      if ($$3 !~ /^-?[0-9]+([.][0-9]+)?$$/ || $$3 + 0 < 0) missed++ } \
	    END { \
	      if (figures < 4 || missed) { print "eco-planted: failed: final report at " corner ", " \
	                                         figures " slack figures, " missed " missed or unparsed"; exit 1 } \
	    }' $$log || exit 1; \
	done
	@echo "eco-planted: the ECO stage repaired the planted violation, folder $(ECO_PLANTED_DIR)"

# ------------------------------------------------------------------------------
# Global-route stage on a planted miss
# ------------------------------------------------------------------------------

# A copy of the tree's database gets a delay chain, longer than the cycle,
# ahead of the register that ends the worst core_clk path
# (tests/faults/slow_data_chain.tcl), which repair cannot mend, in a scratch
# folder, where the global-route stage then runs. The stage must stop with FLW 73, its near-met gate, and the miss that
# it reports must be at least the worst clock's after repair, which must
# itself lie below the gate's bound, read from flow/route.tcl. A stage that
# goes on to detailed routing, stops otherwise or outlasts
# ROUTE_PLANTED_TIMEOUT fails the target. Cores as for eco-planted.
ROUTE_PLANTED_DIR     = $(BUILD_DIR)/route_planted
ROUTE_PLANT_SLACK    ?= -1100.0
ROUTE_PLANTED_TIMEOUT ?= 3600
ROUTE_PLANTED_ENV     = $(ROUTE_ENV) LAYOUT_DIR=$(abspath $(ROUTE_PLANTED_DIR)) PLANT_SLACK=$(ROUTE_PLANT_SLACK)

route-planted: $(LAYOUT_DIR)/cts_shift.stamp
	@rm -rf $(ROUTE_PLANTED_DIR)
	@mkdir -p $(ROUTE_PLANTED_DIR)
	@cp $(LAYOUT_DIR)/cts.odb $(ROUTE_PLANTED_DIR)/cts.odb
	@start=$$(date +%s); \
	$(ROUTE_PLANTED_ENV) $(PNR) tests/faults/slow_data_chain.tcl > $(ROUTE_PLANTED_DIR)/plant.log 2>&1 \
	  || { tail -n 20 $(ROUTE_PLANTED_DIR)/plant.log; echo "route-planted: planting failed, log $(ROUTE_PLANTED_DIR)/plant.log"; exit 1; }; \
	grep -h '^slow_data_chain:' $(ROUTE_PLANTED_DIR)/plant.log; \
	echo "route-planted: planting $$(( $$(date +%s) - start )) s, log $(ROUTE_PLANTED_DIR)/plant.log"
	@bound=$$(sed -n 's/^set near_met *\(-\{0,1\}[0-9][0-9.]*\)$$/\1/p' flow/route.tcl); \
	test -n "$$bound" || { echo "route-planted: failed: no near-met bound in flow/route.tcl"; exit 1; }; \
	start=$$(date +%s); status=0; \
	$(ROUTE_PLANTED_ENV) timeout $(ROUTE_PLANTED_TIMEOUT) taskset -c $(ECO_CPUS) $(PNR) flow/route.tcl \
	  > $(ROUTE_PLANTED_DIR)/route.log 2>&1 || status=$$?; \
	echo "route-planted: global-route stage $$(( $$(date +%s) - start )) s, exit $$status, log $(ROUTE_PLANTED_DIR)/route.log"; \
	awk -v status=$$status -v bound=$$bound ' \
	  function slack(value) { if (value !~ /^-?[0-9]+([.][0-9]+)?$$/) unparsed++; return value + 0 } \
	  /^Timing at global route, after repair/ { after = 1; print; next } \
	  after && /^  hold worst slack/ { print; next } \
	  after && /^  [^ ]+ +worst slack/ { print; value = slack($$4); clocks++; \
	    if (clocks == 1 || value < worst) worst = value; next } \
	  /^Global route overflow after repair/ { print; after = 0; next } \
	  /\[ERROR FLW-0073\]/ { print; if (match($$0, /misses by -?[0-9.]+ ps/)) { \
	    gated = 1; miss = slack(substr($$0, RSTART + 10, RLENGTH - 13)) } else unparsed++; next } \
	  END { \
	    if (status == 124) fault = fault " the stage outlasted its time-out;"; \
	    else if (status == 0) fault = fault " the stage went on to detailed routing;"; \
	    if (!clocks) fault = fault " no timing after repair at global route;"; \
	    else if (worst >= bound) fault = fault " the planted miss did not survive repair (worst " worst " ps);"; \
	    if (status != 0 && status != 124 && !gated) fault = fault " the stage stopped, but not at FLW 73;"; \
	    if (gated && clocks && miss < -worst - 0.05) fault = fault " FLW 73 reports " miss " ps, less than the worst clock'\''s miss;"; \
	    if (unparsed) fault = fault " " unparsed " figures unparsed;"; \
	    if (fault != "") { print "route-planted: failed:" fault; exit 1 } \
	  }' $(ROUTE_PLANTED_DIR)/route.log
	@echo "route-planted: the global-route stage stopped on the planted miss, folder $(ROUTE_PLANTED_DIR)"
