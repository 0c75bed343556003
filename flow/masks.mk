# ==============================================================================
# masks.mk : mask layer and abstract comparison of an ECO
# ==============================================================================

# PYTHON_EXE is the Python that has KLayout's module. The base release is
# read as it stands: these targets never rebuild a layout or view.

PYTHON_EXE      ?= python3
BASE_LAYOUT     ?= build/layout
ECO_LAYOUT      ?= build/eco/layout
MASK_LAYERS     ?= M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASK_OUT        ?= build/eco/masks
BASE_VIEWS      ?= build/views
ECO_VIEWS       ?= $(or $(ECO_VIEWS_DIR),build/eco/views)
MASK_TOP        ?= $(or $(TOP),qot)
MASK_JOBS       ?= $(or $(THREADS),4)
MASK_TECHNOLOGY ?= $(or $(KLAYOUT_TECH),$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt)
MASK_TECH_LEF   ?= $(TECH_LEF)

MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --technology $(MASK_TECHNOLOGY) \
            $(if $(MASK_TECH_LEF),--tech-lef $(MASK_TECH_LEF)) --jobs $(MASK_JOBS)

.PHONY: mask-diff lef-compare

# ------------------------------------------------------------------------------
# ECO against the base release
# ------------------------------------------------------------------------------

mask-diff:
	$(MASK_DIFF) --base-gds $(BASE_LAYOUT)/final.gds --eco-gds $(ECO_LAYOUT)/final.gds \
	  --base-def $(BASE_LAYOUT)/final.def --eco-def $(ECO_LAYOUT)/final.def \
	  --may-change $(MASK_LAYERS) --out $(MASK_OUT)

lef-compare:
	$(MASK_DIFF) --base-lef $(BASE_VIEWS)/$(MASK_TOP).lef --eco-lef $(ECO_VIEWS)/$(MASK_TOP).lef \
	  --top $(MASK_TOP) --out $(MASK_OUT)/abstract
