# ==============================================================================
# masks.mk : abstract comparison with the release before
# ==============================================================================

# The LEF of this block against that of release 1.2, which flow/release.mk
# rebuilds from its commit: outline and pins must be equal. Release 2.0 may
# change every layer, so the obstructions are reported and not judged.

PYTHON_EXE      ?= python3
MASK_TOP        ?= $(or $(TOP),qot)
LEF_VIEWS       ?= $(VIEWS_DIR)
LEF_REFERENCE   ?= $(RELEASE_12_VIEWS)/$(MASK_TOP).lef
LEF_OUT         ?= $(VIEWS_DIR)/compare
LEF_OBSTRUCTIONS ?= report

.PHONY: lef-compare

# The reference is read as it stands; make release-1.2-views builds it.
lef-compare:
	@test -f $(LEF_REFERENCE) \
	  || { echo "lef-compare: no abstract of release 1.2 at $(LEF_REFERENCE) (make release-1.2-views)"; exit 1; }
	$(PYTHON_EXE) scripts/mask_diff.py --base-lef $(LEF_REFERENCE) --eco-lef $(LEF_VIEWS)/$(MASK_TOP).lef \
	  --top $(MASK_TOP) --obstructions $(LEF_OBSTRUCTIONS) --out $(LEF_OUT)
