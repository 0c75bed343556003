# ==============================================================================
# paths.mk : worst routed path of each path group
# ==============================================================================

# PNR runs the place and route tool on a Tcl script and exits (tools/tools.mk).
# The sessions read the finished database with the SPEF that the stage report
# of each corner wrote; setup is judged at slow and hold at fast.

LAYOUT_DIR     ?= build/layout
TECH_TCL       ?= build/tech/tech.tcl
FUNC_SDC       ?= constraints/qot_func_1000.sdc
FUNC_SDC_FILES ?= $(FUNC_SDC) constraints/qot_func.sdc
PYTHON         ?= python3
THREADS        ?= 4
PATHS_DIR      ?= $(LAYOUT_DIR)/paths
PATHS_RUN      ?= $(notdir $(abspath $(LAYOUT_DIR)))

# The table of the block's first speed grade, the one that the flow builds
# at, and for qot that of the 850 MHz grade from the same database in a
# folder of its own (the Makefile's grades)
PATHS_SDC      ?= $(FUNC_SDC)
PATHS_TITLE    ?= Worst paths by group, $(GRADE_NAME_$(firstword $(GRADES))) grade
PATHS_DIR_850  ?= $(PATHS_DIR)_850

PATHS_ENV = TECH_TCL=$(abspath $(TECH_TCL)) FUNC_SDC=$(abspath $(PATHS_SDC)) \
            LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PATHS_DIR=$(abspath $(PATHS_DIR)) THREADS=$(THREADS) \
            $(BLOCK_ENV)

PATHS_INPUTS = flow/common.tcl scripts/path_groups.tcl scripts/path_summary.py $(TECH_TCL) \
               $(sort $(FUNC_SDC_FILES) $(PATHS_SDC)) \
               $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.slow.spef $(LAYOUT_DIR)/final.fast.spef

.PHONY: paths paths-850 FORCE

paths: $(PATHS_DIR)/paths.rst

FORCE:

define paths_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(2)' | sha256sum; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

# The SPEFs come with the final stage's reports, so the stamp goes first.
$(PATHS_DIR)/paths.inputs: $(LAYOUT_DIR)/final.stamp FORCE
	$(call paths_inputs,$(PATHS_INPUTS),$(PNR) $(PYTHON) $(PATHS_RUN) $(PATHS_SDC) $(PATHS_TITLE))

$(PATHS_DIR)/paths.rst: $(PATHS_DIR)/paths.inputs
	@rm -f $@
	@for corner in slow fast; do \
	  log=$(PATHS_DIR)/paths.$$corner.log; \
	  CORNER=$$corner $(PATHS_ENV) $(PNR) scripts/path_groups.tcl > $$log 2>&1 \
	    || { grep -h '^PATH\|^WORST\|ERROR\|Error' $$log; echo "path groups at $$corner failed, log $$log"; exit 1; }; \
	  grep -h '^WORST' $$log; \
	done
	$(PYTHON) scripts/path_summary.py --slow $(PATHS_DIR)/paths.slow.rpt --fast $(PATHS_DIR)/paths.fast.rpt \
	  --run $(PATHS_RUN) --title '$(PATHS_TITLE)' --output $@

# The inner make takes the final stage as built, since -o does not pass down.
paths-850: $(LAYOUT_DIR)/final.stamp
	@$(MAKE) --no-print-directory -o $(LAYOUT_DIR)/final.stamp paths PATHS_SDC=$(GRADE_SDC_850) \
	  PATHS_DIR=$(PATHS_DIR_850) PATHS_TITLE='Worst paths by group, 850 MHz grade'
