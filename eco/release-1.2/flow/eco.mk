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

# A run of the base's targets on the ECO's layout (ECO_MAKE) leaves these
# rules out, so that they do not stand in for the base's final stage.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))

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

endif

# -----------------------------------------------------------------------------
# GDS and picture of the ECO
# -----------------------------------------------------------------------------

.PHONY: eco-gds eco-picture

eco-gds: $(ECO_LAYOUT)/final.stamp
	@$(ECO_MAKE) $(ECO_LAYOUT)/final.gds

eco-picture: $(ECO_LAYOUT)/final.stamp
	@$(ECO_MAKE) $(ECO_LAYOUT)/final.png

# -----------------------------------------------------------------------------
# Tables of the ECO for the documents
# -----------------------------------------------------------------------------

# RUN_NAME names the run whose build the tables come from. No prerequisites,
# so that a document never rebuilds the layout; the script fails when an
# input is missing.
ECO_TABLES ?= doc/eco_tables.rst

.PHONY: eco-tables

eco-tables:
	@test -n "$(strip $(RUN_NAME))" || { echo "eco-tables: set RUN_NAME"; exit 1; }
	python3 scripts/eco_tables.py --used $(ECO_LAYOUT)/used_spares.txt --spares $(LAYOUT_DIR)/spares.txt \
	  --rewired $(ECO_LAYOUT)/rewired_cells.txt --netlist $(ECO_LAYOUT)/final.v --def $(ECO_LAYOUT)/final.def \
	  --base-chains $(LAYOUT_DIR)/scan_chains.txt --eco-chains $(ECO_LAYOUT)/scan_chains.txt \
	  --masks $(MASK_OUT) --run $(RUN_NAME) --output $(ECO_TABLES)
