# =============================================================================
# eco.mk : metal-only ECO of the routed block and its results
# =============================================================================

# The ECO patches the final database of the base layout (LAYOUT_DIR) on its
# spare cells and writes its own final database in ECO_LAYOUT. The results
# downstream of the final stage (GDS, reports, views, checks) come from the
# base's own targets, run again with LAYOUT_DIR set to ECO_LAYOUT.

ECO_LAYOUT   := $(ECO_DIR)/layout
ECO_PATCH    ?= eco/patch.tcl
ECO_THREADS  ?= 8
PATCH_INPUTS  = $(REPORT_FILES) flow/eco_spares.tcl $(ECO_PATCH) $(LAYOUT_DIR)/final.odb
ECO_ENV       = TECH_TCL=$(abspath $(TECH_TCL)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
                SHIFT_SDC=$(abspath $(SHIFT_SDC)) LAYOUT_DIR=$(abspath $(ECO_LAYOUT)) \
                BASE_LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
                ROUTER_THREADS=$(ECO_THREADS)

# Targets of the base run on the ECO's layout; its final stage is taken as
# built.
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/final.stamp

.PHONY: eco-layout

eco-layout: $(ECO_LAYOUT)/final.stamp

$(ECO_LAYOUT)/final.inputs: $(LAYOUT_DIR)/final.stamp FORCE
	$(call stage_inputs,$(PATCH_INPUTS),$(PNR) $(ECO_THREADS))

$(ECO_LAYOUT)/final.stamp: $(ECO_LAYOUT)/final.inputs
	@rm -f $@
	@start=$$(date +%s); \
	if $(ECO_ENV) $(PNR) flow/eco_spares.tcl > $(ECO_LAYOUT)/eco.log 2>&1; then \
	  echo "eco_spares: $$(( $$(date +%s) - start )) s, log $(ECO_LAYOUT)/eco.log"; \
	else \
	  tail -n 40 $(ECO_LAYOUT)/eco.log; echo "eco_spares failed, log $(ECO_LAYOUT)/eco.log"; exit 1; \
	fi
	@grep -h '^ECO\|^  gate\|^  scan\|^Rule check' $(ECO_LAYOUT)/eco.log
	@cp $< $@
