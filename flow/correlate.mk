# ==============================================================================
# correlate.mk : estimate fit and correlation with extraction
# ==============================================================================

# PNR runs the place and route tool on a Tcl script and exits (tools/tools.mk),
# and OPENROAD extracts the routed database for the extraction session.
# CORRELATE_LAYOUT holds the stage databases: place, cts, global_route and the
# routed stage.

CORRELATE_DIR    ?= $(BUILD_DIR)/correlate
CORRELATE_LAYOUT ?= $(LAYOUT_DIR)
ROUTED_STAGE     ?= final
RC_ESTIMATE      ?= flow/rc_estimate.tcl
PATH_COUNT       ?= 500
PYTHON           ?= python3

# Setup margins in ps that each stage must keep so that routing with
# extraction passes, as the block's MARGIN_FILE gives them. The target
# correlate derives what each must be over every endpoint within
# MARGIN_WINDOW of the worst routed slack, and fails when one is short.
STAGE_MARGINS    ?= $(shell sed -n 's/^set stage_margin(\([a-z_]*\)) *\([0-9]*\).*/\1:\2/p' $(MARGIN_FILE))
MARGIN_WINDOW    ?= 200

# Endpoints that lose more than this at placement, in ps, get their routed
# paths traced and a cause in the correlation report.
LOSS_THRESHOLD   ?= 100

# CLOCK_MODEL 1 times the placed database with the flow's clock model at
# placement, as its placement stage did; 0 with ideal clocks, for a layout
# built before the model (release 2.0 and earlier).
CLOCK_MODEL      ?= 1

CORRELATE_ENV = TECH_TCL=$(abspath $(TECH_TCL)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
                LAYOUT_DIR=$(abspath $(CORRELATE_LAYOUT)) THREADS=$(THREADS) \
                PATH_COUNT=$(PATH_COUNT) OPENROAD='$(OPENROAD)' CLOCK_MODEL=$(CLOCK_MODEL) $(BLOCK_ENV)
ROUTED_DB     = $(CORRELATE_LAYOUT)/$(ROUTED_STAGE).odb
STAGE_DBS     = $(foreach stage,place cts global_route,$(CORRELATE_LAYOUT)/$(stage).odb)

.PHONY: fit-rc correlate correlation-doc placement-loss-list FORCE

fit-rc:    $(CORRELATE_DIR)/fit.stamp
correlate: $(CORRELATE_DIR)/correlate.stamp

FORCE:

# ------------------------------------------------------------------------------
# Inputs by content
# ------------------------------------------------------------------------------

SESSION_FILES     = flow/common.tcl scripts/correlate.tcl $(TECH_TCL) $(FUNC_SDC_FILES)
EXTRACTION_INPUTS = $(SESSION_FILES) flow/extract.tcl $(ROUTED_DB)
FIT_INPUTS        = $(EXTRACTION_INPUTS) scripts/fit_rc.py
CORRELATE_INPUTS  = $(EXTRACTION_INPUTS) $(STAGE_DBS) $(RC_ESTIMATE) scripts/correlation_report.py \
                    scripts/fit_rc.py scripts/loss_paths.tcl scripts/placement_loss.py

define correlate_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(2)' | sha256sum; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

$(CORRELATE_DIR)/extraction.inputs: FORCE
	$(call correlate_inputs,$(EXTRACTION_INPUTS),$(PNR) $(OPENROAD) $(PATH_COUNT))

$(CORRELATE_DIR)/fit.inputs: $(CORRELATE_DIR)/extraction.stamp FORCE
	$(call correlate_inputs,$(FIT_INPUTS),$(PNR) $(PYTHON) $(RC_ESTIMATE))

$(CORRELATE_DIR)/correlate.inputs: $(CORRELATE_DIR)/extraction.stamp FORCE
	$(call correlate_inputs,$(CORRELATE_INPUTS),$(PNR) $(PYTHON) $(STAGE_MARGINS) $(MARGIN_WINDOW) \
	  $(LOSS_THRESHOLD) $(CLOCK_MODEL))

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One timing session: name, stage, parasitics, estimate file (empty for the
# platform's values), propagated clocks, reference paths
define correlate_session
	@log=$(CORRELATE_DIR)/$(1).log; \
	DATABASE=$(abspath $(CORRELATE_LAYOUT))/$(2).odb PARASITICS=$(3) RC_FILE=$(4) \
	  PROPAGATED_CLOCKS=$(5) REFERENCE_PATHS=$(6) OUTPUT=$(abspath $(CORRELATE_DIR))/$(1) \
	  $(CORRELATE_ENV) $(PNR) scripts/correlate.tcl > $$log 2>&1 \
	  || { tail -n 20 $$log; echo "correlation session $(1) failed, log $$log"; exit 1; }
endef

REFERENCE = $(abspath $(CORRELATE_DIR))/routed_extraction.paths.tsv

# The estimates on the routed database and at each stage, with one set of
# values: name suffix, estimate file
define estimate_sessions
	$(call correlate_session,routed_placement_$(1),$(ROUTED_STAGE),placement,$(2),1,$(REFERENCE))
	$(call correlate_session,routed_global_routing_$(1),$(ROUTED_STAGE),global_routing,$(2),1,$(REFERENCE))
	$(call correlate_session,place_$(1),place,placement,$(2),0,$(REFERENCE))
	$(call correlate_session,cts_$(1),cts,placement,$(2),1,$(REFERENCE))
	$(call correlate_session,global_route_$(1),global_route,global_routing,$(2),1,$(REFERENCE))
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

$(CORRELATE_DIR)/extraction.stamp: $(CORRELATE_DIR)/extraction.inputs
	@rm -f $@
	$(call correlate_session,routed_extraction,$(ROUTED_STAGE),extraction,,1,)
	@cp $< $@

# The fit takes two steps. Least squares per layer and direction on each
# net's capacitance and resistance, from sensitivities about the platform's
# values, so the fit does not depend on the file that it writes. Then one
# ratio per estimate on the resistance, from the Elmore wire delays of the
# routed database estimated with the first step's values.
LEAST_SQUARES = $(CORRELATE_DIR)/rc_least_squares.tcl
FIT_COMMON    = --extraction $(CORRELATE_DIR)/routed_extraction.spef --tech $(TECH_TCL) \
                --source $(ROUTED_DB) --summary $(CORRELATE_DIR)/fit.txt --threads $(THREADS)

$(CORRELATE_DIR)/fit.stamp: $(CORRELATE_DIR)/fit.inputs
	@rm -f $@
	$(call correlate_session,sensitivity,$(ROUTED_STAGE),sensitivity,,1,)
	$(PYTHON) scripts/fit_rc.py least-squares --sensitivity $(CORRELATE_DIR)/sensitivity \
	  --output $(LEAST_SQUARES) $(FIT_COMMON)
	$(call correlate_session,fit_placement,$(ROUTED_STAGE),placement,$(abspath $(LEAST_SQUARES)),1,)
	$(call correlate_session,fit_global_routing,$(ROUTED_STAGE),global_routing,$(abspath $(LEAST_SQUARES)),1,)
	$(PYTHON) scripts/fit_rc.py delay-ratio --estimates $(LEAST_SQUARES) \
	  --placement-spef $(CORRELATE_DIR)/fit_placement.spef \
	  --global-routing-spef $(CORRELATE_DIR)/fit_global_routing.spef \
	  --pin-loads $(CORRELATE_DIR)/sensitivity.pin_loads.tsv --output $(RC_ESTIMATE) $(FIT_COMMON)
	@cp $< $@

# The placement loss is traced on the routed block with the extraction's
# SPEF and appended to the report as its section 3. A failed result defers
# the target's failure until after the trace, which is most wanted then.
LOSS_ENDPOINTS = $(CORRELATE_DIR)/placement_loss.endpoints.txt
LOSS_PATHS     = $(CORRELATE_DIR)/placement_loss.paths.tsv
LOSS_COMMON    = --dir $(CORRELATE_DIR) --threshold $(LOSS_THRESHOLD)
REPORT_FAILED  = $(CORRELATE_DIR)/correlation.failed

$(CORRELATE_DIR)/correlate.stamp: $(CORRELATE_DIR)/correlate.inputs
	@rm -f $@ $(REPORT_FAILED) $(CORRELATE_DIR)/correlation.rpt $(CORRELATE_DIR)/correlation_endpoints.csv \
	  $(LOSS_ENDPOINTS) $(LOSS_PATHS)
	$(call estimate_sessions,platform,)
	$(call estimate_sessions,fitted,$(abspath $(RC_ESTIMATE)))
	$(PYTHON) scripts/correlation_report.py --dir $(CORRELATE_DIR) --run $(CORRELATE_LAYOUT) \
	  --routed $(ROUTED_STAGE) --estimates $(RC_ESTIMATE) --margins '$(STAGE_MARGINS)' \
	  --window $(MARGIN_WINDOW) || touch $(REPORT_FAILED)
	$(PYTHON) scripts/placement_loss.py endpoints $(LOSS_COMMON) --output $(LOSS_ENDPOINTS)
	@log=$(CORRELATE_DIR)/placement_loss.log; \
	DATABASE=$(abspath $(ROUTED_DB)) PARASITICS=$(abspath $(CORRELATE_DIR))/routed_extraction.spef \
	  ENDPOINTS=$(abspath $(LOSS_ENDPOINTS)) OUTPUT=$(abspath $(LOSS_PATHS)) \
	  $(CORRELATE_ENV) $(PNR) scripts/loss_paths.tcl > $$log 2>&1 \
	  || { tail -n 20 $$log; echo "loss path session failed, log $$log"; exit 1; }
	$(PYTHON) scripts/placement_loss.py report $(LOSS_COMMON) --window $(MARGIN_WINDOW) --paths $(LOSS_PATHS)
	@if [ -e $(REPORT_FAILED) ]; then echo "correlation failed, report $(CORRELATE_DIR)/correlation.rpt"; exit 1; fi
	@cp $< $@

# Every endpoint of the placement loss with its class and cause, as a
# record of the run LOSS_RUN, whose name for qot32 ends in -qot32.
LOSS_RUN  ?= $(BLOCK_RUN)
LOSS_LIST ?= runs/placement-loss/$(LOSS_RUN).csv

placement-loss-list: $(CORRELATE_DIR)/correlate.stamp
	$(PYTHON) scripts/placement_loss.py list $(LOSS_COMMON) --window $(MARGIN_WINDOW) --paths $(LOSS_PATHS) \
	  --run '$(LOSS_RUN)' --output $(LOSS_LIST)

# ------------------------------------------------------------------------------
# Correlation document
# ------------------------------------------------------------------------------

# FIT_RUN names the run whose routed block the estimates were fitted on, and
# CHECK_RUN the run in CORRELATE_LAYOUT. Both must be given, since neither
# can be read from the files. The document names the endpoint list of
# CHECK_RUN (placement-loss-list with LOSS_RUN=CHECK_RUN). EARLIER_LOSS, as
# RUN=REPORT=LIST, names an earlier run's correlation report and endpoint
# list, whose placement loss the document gives beside CHECK_RUN's. The
# clock figures are read from the clock tree log, the trim log and the
# routed clock report of CORRELATE_LAYOUT.
CORRELATION_DOC ?= doc/correlation.rst

correlation-doc: $(CORRELATE_DIR)/correlate.stamp
	$(PYTHON) scripts/correlation_doc.py --estimates $(RC_ESTIMATE) \
	  --report $(CORRELATE_DIR)/correlation.rpt --correlate-inputs $(CORRELATE_DIR)/correlate.stamp \
	  --margins '$(STAGE_MARGINS)' --window $(MARGIN_WINDOW) \
	  --cts flow/cts.tcl --cts-inputs $(CORRELATE_LAYOUT)/cts.inputs --cts-log $(CORRELATE_LAYOUT)/cts.log \
	  --trim-log $(CORRELATE_LAYOUT)/clock_trim.log \
	  --clock-report $(CORRELATE_LAYOUT)/$(ROUTED_STAGE).slow.clocks.rpt \
	  --fit-run '$(FIT_RUN)' --check-run '$(CHECK_RUN)' --output $(CORRELATION_DOC) \
	  --loss-list runs/placement-loss/$(CHECK_RUN).csv $(if $(EARLIER_LOSS),--earlier-loss '$(EARLIER_LOSS)')
