# ==============================================================================
# integration.mk : generated tables of the integration notes
# ==============================================================================

# RUN_NAME names the sign-off run that the tables cite, as in the run table.
# MACRO_LEFS comes from the technology set-up (build/tech/tech.mk), and
# IR_CONFIG is the configuration that the target ir-sparse wrote. GRADE picks
# one of the block's speed grades (MHz), by default its first, whose sign-off
# and constraints the tables are made from (the Makefile's grades). qot's
# tables go to doc/integration_tables.rst and qot32's to
# doc/integration_tables_qot32.rst.

GRADE              ?= $(firstword $(GRADES))
INTEGRATION_CONFIG ?= $(call grade_config,$(GRADE))
LAYOUT_DIR         ?= build/layout
SIGNOFF_RUN_DIR    ?= build/signoff/$(INTEGRATION_CONFIG)
IR_SPARSE_DIR      ?= build/signoff/$(INTEGRATION_CONFIG)_ir_every2
IR_CONFIG          ?= $(IR_DIR)/$(INTEGRATION_CONFIG)_ir_every2.toml
INTEGRATION_SDC    ?= $(GRADE_SDC_$(GRADE))
INTEGRATION_TABLES ?= doc/integration_tables$(subst -,_,$(RUN_SUFFIX)).rst
PYTHON             ?= python3

.PHONY: integration-doc

# No prerequisites on the layout or the reports, so that make never rebuilds
# the block for a document; the script fails when one of them is missing.
integration-doc:
	@test -n "$(strip $(RUN_NAME))" \
	  || { echo "integration-doc: set RUN_NAME to the sign-off run that the tables cite"; exit 1; }
	@test -n "$(INTEGRATION_CONFIG)" -a -n "$(INTEGRATION_SDC)" \
	  || { echo "integration-doc: GRADE is one of $(GRADES) for $(TOP), not '$(GRADE)'"; exit 1; }
	$(PYTHON) scripts/integration_tables.py \
	  --def           $(LAYOUT_DIR)/final.def \
	  --sdc           $(INTEGRATION_SDC) \
	  --slow-clocks   $(LAYOUT_DIR)/final.slow.clocks.rpt \
	  --fast-clocks   $(LAYOUT_DIR)/final.fast.clocks.rpt \
	  --signoff       $(SIGNOFF_RUN_DIR)/report.json \
	  --sparse        $(IR_SPARSE_DIR)/report.json \
	  --sparse-config $(IR_CONFIG) \
	  --macro-lef     $(MACRO_LEFS) \
	  --settings      flow/common.tcl \
	  --run           $(RUN_NAME) \
	  --output        $(INTEGRATION_TABLES)
