# ==============================================================================
# spares.mk : spare cell check of the routed block
# ==============================================================================

# Included after flow/layout.mk, whose placement inputs it extends.
PLACE_INPUTS += flow/spares.tcl

# The placement stage lists the spares; the check writes their locations.
SPARE_LIST  = $(LAYOUT_DIR)/spares.txt
SPARE_TABLE ?= $(LAYOUT_DIR)/spares.rst

.PHONY: spares-check

spares-check: $(LAYOUT_DIR)/final.stamp
	$(PYTHON) scripts/check_spares.py --def $(LAYOUT_DIR)/final.def --list $(SPARE_LIST) \
	  --tech $(TECH_TCL) --flow flow --table $(SPARE_TABLE)
