# ==============================================================================
# masks.mk : abstract comparison with the block's reference release
# ==============================================================================

# The LEF of this block against that of its reference release, which
# flow/release.mk rebuilds from its commit: outline and pins must be equal.
# qot is compared with release 1.2 and qot32 with release 3.0, its first.
# Release 2.0 may change every layer, so the obstructions are reported and
# not judged.

PYTHON_EXE      ?= python3
MASK_TOP        ?= $(or $(TOP),qot)
LEF_VIEWS       ?= $(VIEWS_DIR)
LEF_RELEASE     ?= $(LEF_RELEASE_$(MASK_TOP))
LEF_REFERENCE   ?= $(LEF_REFERENCE_$(MASK_TOP))
LEF_OUT         ?= $(VIEWS_DIR)/compare
LEF_OBSTRUCTIONS ?= report

# Reference release and abstract by block
LEF_RELEASE_qot     := 1.2
LEF_RELEASE_qot32   := 3.0
LEF_REFERENCE_qot    = $(RELEASE_12_VIEWS)/qot.lef
LEF_REFERENCE_qot32  = $(RELEASE_30_VIEWS)/qot32.lef

.PHONY: lef-compare

# The reference is read as it stands; make release-1.2-views or
# release-3.0-views builds it.
lef-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare: no reference release for $(MASK_TOP)"; exit 1; }
	@test -f $(LEF_REFERENCE) \
	  || { echo "lef-compare: no abstract of release $(LEF_RELEASE) at $(LEF_REFERENCE) (make release-$(LEF_RELEASE)-views)"; exit 1; }
	$(PYTHON_EXE) scripts/mask_diff.py --base-lef $(LEF_REFERENCE) --eco-lef $(LEF_VIEWS)/$(MASK_TOP).lef \
	  --top $(MASK_TOP) --obstructions $(LEF_OBSTRUCTIONS) --out $(LEF_OUT)
