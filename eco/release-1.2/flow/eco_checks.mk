# =============================================================================
# eco_checks.mk : own checks of the base run on the ECO
# =============================================================================

# Included after flow/eco.mk. Each target runs a base check on the ECO's
# database, netlist or patched RTL. The base's final stage and the ECO's are
# taken as built (ECO_MAKE, or -o on the stamp), and so are both syntheses.

ECO_DFT_DIR        := $(ECO_DIR)/dft
ECO_VIEWS_DIR      := $(ECO_DIR)/views
ECO_EQUIV_DIR      := $(ECO_DIR)/equiv
ECO_USED_SPARES    := $(ECO_LAYOUT)/used_spares.txt
ECO_SPARES_LEFT    := $(ECO_LAYOUT)/spares_left.txt
ECO_SPARE_TABLE    := $(ECO_LAYOUT)/spares.rst
ECO_RUN_NAME       ?= eco
ECO_SIGNOFF_REPORT ?= $(CI_DIR)/qot_eco/report.json

# Checks in the order they run, and those that read the ECO's sign-off
# report. The RC correlation and the sparse-feed drop run are left out: the
# ECO adds no new estimate to correlate, and the grid and its feed are
# frozen with the base layers, so both would only repeat the base's results.
ECO_CHECKS       = eco-floorplan eco-spares-check eco-clock-check eco-scan-shift eco-reset-x \
                   eco-reset-x-netlist eco-vt-share eco-paths eco-views lef-compare mask-diff eco-equiv
ECO_AFTER_CHECKS = eco-views-sta

.PHONY: $(ECO_CHECKS) $(ECO_AFTER_CHECKS) eco-views-check

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The floorplan check judges the placement stage. On a routed DEF it counts
# the clock tree and the repair buffers into the utilization, which then
# exceeds its target on the base as on the ECO, and it takes a used spare
# flop for a spare outside the chains. The ECO moves no cell, so the check
# runs on the base's placement and the ECO's DEF is compared with the base's
# routed DEF. Its chain targets are therefore not judged on the ECO, whose
# new flops leave their chains inverting by design; eco-scan-shift shifts
# through every chain with its polarity instead.
eco-floorplan:
	@$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/place.stamp check-floorplan
	$(PYTHON) scripts/placement_compare.py --base $(LAYOUT_DIR)/final.def --eco $(ECO_LAYOUT)/final.def

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spares that the ECO used are wired, the rest must still be tied.
eco-spares-check:
	$(PYTHON) scripts/check_spares.py --def $(ECO_LAYOUT)/final.def --list $(SPARE_LIST) \
	  --used $(ECO_USED_SPARES) --tech $(TECH_TCL) --flow flow --table $(ECO_SPARE_TABLE)

# Spares of the placement less those that the ECO used, in the list's format
$(ECO_SPARES_LEFT): $(SPARE_LIST) $(ECO_USED_SPARES)
	@{ echo "# Spare cells left after the ECO, written by flow/eco_checks.mk from $(SPARE_LIST)" \
	        "less $(ECO_USED_SPARES): name, master, x, y (um, before legalization)"; \
	   awk 'FNR == NR { if (NF && $$1 !~ /^#/) used[$$1] = 1; next } \
	        NF && $$1 !~ /^#/ { if ($$1 in used) found[$$1] = 1; else print } \
	        END { for (name in used) if (!(name in found)) { \
	                print "spares left: " name " is not in $(SPARE_LIST)" > "/dev/stderr"; status = 1 } \
	              exit status }' $(ECO_USED_SPARES) $(SPARE_LIST); } > $@
	@echo "spares left: $$(grep -vc '^#' $@) of $$(grep -vc '^#' $(SPARE_LIST)), $@"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

eco-clock-check:
	@$(ECO_MAKE) clock-check

# -----------------------------------------------------------------------------
# Scan shift and four-state reset
# -----------------------------------------------------------------------------

# The flops that the ECO took from the spares are in the chains now, so
# only the spares left stand outside them. The cell models are the
# base's, since they depend on the kit alone.
eco-scan-shift: $(ECO_SPARES_LEFT)
	@$(MAKE) --no-print-directory scan-shift DFT_DIR=$(ECO_DFT_DIR) CELL_MODELS=$(CELL_MODELS) \
	  SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt SPARE_LIST=$(ECO_SPARES_LEFT)

eco-reset-x:
	@$(MAKE) --no-print-directory reset-x RESET_X_DESIGN="$(ECO_RTL_FILES)" RESET_X_DIR=$(ECO_DFT_DIR)/reset_x

eco-reset-x-netlist:
	@$(MAKE) --no-print-directory reset-x-netlist DFT_DIR=$(ECO_DFT_DIR) CELL_MODELS=$(CELL_MODELS) \
	  RESET_X_NETLIST=$(ECO_LAYOUT)/final.v RESET_X_DIR=$(ECO_DFT_DIR)/reset_x

# -----------------------------------------------------------------------------
# Threshold flavours and paths
# -----------------------------------------------------------------------------

eco-vt-share:
	@$(ECO_MAKE) -o $(ECO_SYNTH_DIR)/qot.v vt-share SYNTH_NETLIST=$(ECO_SYNTH_DIR)/qot.v

# The ECO stage writes one extraction only, so the corner reports, whose
# SPEFs the path sessions read, are made here and again whenever the ECO's
# database changes. The path tables name the run PATHS_RUN when it is given,
# else ECO_RUN_NAME.
ECO_REPORTS    = $(ECO_LAYOUT)/final.reports
ECO_REPORT_ENV = TECH_TCL=$(abspath $(TECH_TCL)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
                 LAYOUT_DIR=$(abspath $(ECO_LAYOUT))

$(ECO_REPORTS).inputs: FORCE
	$(call stage_inputs,$(REPORT_FILES) $(ECO_LAYOUT)/final.odb,$(PNR))

$(ECO_REPORTS): $(ECO_REPORTS).inputs
	@rm -f $@
	@for corner in slow fast; do \
	  log=$(ECO_LAYOUT)/final.$$corner.log; \
	  STAGE=final CORNER=$$corner $(ECO_REPORT_ENV) $(PNR) flow/report.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "report of the ECO at $$corner failed, log $$log"; exit 1; }; \
	  echo "ECO final, $$corner corner:"; grep -h '^FIGURE' $$log | sed 's/^/  /'; \
	done
	@cp $< $@

eco-paths: $(ECO_REPORTS)
	@$(ECO_MAKE) paths PATHS_RUN=$(if $(filter command line,$(origin PATHS_RUN)),$(PATHS_RUN),$(ECO_RUN_NAME))

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views need the ECO's GDS, which its content hash keeps from being
# rebuilt while the final DEF is unchanged.
eco-views:
	@$(ECO_MAKE) views VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-views-check:
	@$(ECO_MAKE) views-check VIEWS_DIR=$(ECO_VIEWS_DIR)

eco-views-sta:
	@$(ECO_MAKE) views-sta VIEWS_DIR=$(ECO_VIEWS_DIR) SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The routed ECO netlist against the patched RTL, with the hints of the
# patched RTL's synthesis. The spare flops keep their cell names in the
# layout, which neither the hints nor the search pair with the new registers
# (the run was inconclusive after 884 s), so the proof reads a copy of the
# netlist in which they carry the register names that the patch gives them.
ECO_EQUIV_NETLIST := $(ECO_EQUIV_DIR)/final_registers.v

$(ECO_EQUIV_NETLIST): $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/registers.txt scripts/eco_register_names.py
	@mkdir -p $(@D)
	python3 scripts/eco_register_names.py --netlist $(ECO_LAYOUT)/final.v \
	  --registers $(ECO_LAYOUT)/registers.txt --output $@

eco-equiv: $(ECO_EQUIV_NETLIST)
	@$(MAKE) --no-print-directory -o $(ECO_SYNTH_DIR)/qot.v equiv SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_EQUIV_DIR) EQUIV_NETLIST=$(ECO_EQUIV_NETLIST)
