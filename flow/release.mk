# ==============================================================================
# release.mk : rebuilds of releases from their commits, qot's equality
# ==============================================================================

# Release 1.2 is the metal-only ECO on release 1.1, built by the Makefile of
# its own commit. `make release-1.2` checks that commit out into the build
# folder (a detached work tree, so that its views name their commit) and
# runs its `make signoff` there, with a build folder of its own, so that no
# old source stands in the tree. The export has no locked files
# beside it, so the sign-off's lock check has nothing to compare: the run
# reproduces the figures of release 1.2 and is not a new sign-off of it. As
# in the release run, the sign-off records its figures (into the work tree's
# own runs/signoff.csv, which at that commit has no row for the ECO).
# `make release-1.2-views` builds only its hand-off views (the ECO's), whose
# abstract the LEF comparison of this release reads.

RELEASE_12_COMMIT := a861686
RELEASE_12_DIR    := build/release-1.2
RELEASE_12_SOURCE := $(RELEASE_12_DIR)/source
RELEASE_12_VIEWS  := $(RELEASE_12_SOURCE)/build/eco/views
RELEASE_12_RUN    ?= release-1.2-rebuild

.PHONY: release-1.2 release-1.2-views

# The export, redone only when the commit named above changes
$(RELEASE_12_DIR)/export.stamp:
	@rm -rf $(RELEASE_12_SOURCE) && mkdir -p $(RELEASE_12_DIR) && git worktree prune
	git worktree add --force --detach $(RELEASE_12_SOURCE) $(RELEASE_12_COMMIT)
	@echo "$(RELEASE_12_COMMIT)" > $@

release-1.2: $(RELEASE_12_DIR)/export.stamp
	$(MAKE) -C $(RELEASE_12_SOURCE) signoff RUN_NAME=$(RELEASE_12_RUN) THREADS=$(THREADS) SIGNOFF_FLAGS=--record

# Its views take the ECO's database as built, so that is built first.
release-1.2-views: $(RELEASE_12_DIR)/export.stamp
	$(MAKE) -C $(RELEASE_12_SOURCE) eco-gds THREADS=$(THREADS)
	$(MAKE) -C $(RELEASE_12_SOURCE) eco-views THREADS=$(THREADS)

# Release 2.0 is built by the Makefile of its own commit in the same way:
# `make release-2.0` checks that commit out as a detached work tree and runs
# its `make signoff` there with a build folder of its own (which builds
# release 1.2's views in turn, for its abstract comparison). No locked files
# stand beside the work tree, so the run reproduces the figures of release
# 2.0 and is not a new sign-off of it. The measurements that 2.0 lacks are
# made afterwards by this tree's targets on its build folder, as the run
# record of the rebuild gives them.

RELEASE_20_COMMIT := 982bdca
RELEASE_20_DIR    := build/release-2.0
RELEASE_20_SOURCE := $(RELEASE_20_DIR)/source
RELEASE_20_BUILD  := $(RELEASE_20_SOURCE)/build
RELEASE_20_RUN    ?= release-2.0-rebuild

.PHONY: release-2.0

$(RELEASE_20_DIR)/export.stamp:
	@rm -rf $(RELEASE_20_SOURCE) && mkdir -p $(RELEASE_20_DIR) && git worktree prune
	git worktree add --force --detach $(RELEASE_20_SOURCE) $(RELEASE_20_COMMIT)
	@echo "$(RELEASE_20_COMMIT)" > $@

release-2.0: $(RELEASE_20_DIR)/export.stamp
	$(MAKE) -C $(RELEASE_20_SOURCE) signoff RUN_NAME=$(RELEASE_20_RUN) THREADS=$(THREADS) SIGNOFF_FLAGS=--record

# Release 2.1 is rebuilt in the same way from its commit, with a build
# folder of its own, and reproduces the figures of release 2.1 without a new
# sign-off, since no locked files stand beside the work tree.

RELEASE_21_COMMIT := 88ec112
RELEASE_21_DIR    := build/release-2.1
RELEASE_21_SOURCE := $(RELEASE_21_DIR)/source
RELEASE_21_RUN    ?= release-2.1-rebuild

.PHONY: release-2.1

$(RELEASE_21_DIR)/export.stamp:
	@rm -rf $(RELEASE_21_SOURCE) && mkdir -p $(RELEASE_21_DIR) && git worktree prune
	git worktree add --force --detach $(RELEASE_21_SOURCE) $(RELEASE_21_COMMIT)
	@echo "$(RELEASE_21_COMMIT)" > $@

release-2.1: $(RELEASE_21_DIR)/export.stamp
	$(MAKE) -C $(RELEASE_21_SOURCE) signoff RUN_NAME=$(RELEASE_21_RUN) THREADS=$(THREADS) SIGNOFF_FLAGS=--record

# Release 3.0 brings qot32 beside qot and is rebuilt in the same way from its
# commit, with a build folder of its own. Its sign-off of both blocks takes
# about two hours and most of the machine's memory, so `make release-3.0`
# must run alone, never beside another sign-off. `make release-3.0-views`
# builds only qot32's hand-off views (its layout first), whose abstract the
# LEF comparison of qot32 reads.

RELEASE_30_COMMIT := f6d32fe
RELEASE_30_DIR    := build/release-3.0
RELEASE_30_SOURCE := $(RELEASE_30_DIR)/source
RELEASE_30_VIEWS  := $(RELEASE_30_SOURCE)/build/qot32/views
RELEASE_30_RUN    ?= release-3.0-rebuild

.PHONY: release-3.0 release-3.0-views

$(RELEASE_30_DIR)/export.stamp:
	@rm -rf $(RELEASE_30_SOURCE) && mkdir -p $(RELEASE_30_DIR) && git worktree prune
	git worktree add --force --detach $(RELEASE_30_SOURCE) $(RELEASE_30_COMMIT)
	@echo "$(RELEASE_30_COMMIT)" > $@

release-3.0: $(RELEASE_30_DIR)/export.stamp
	$(MAKE) -C $(RELEASE_30_SOURCE) signoff RUN_NAME=$(RELEASE_30_RUN) SIGNOFF_FLAGS=--record THREADS=$(THREADS)

release-3.0-views: $(RELEASE_30_DIR)/export.stamp
	$(MAKE) -C $(RELEASE_30_SOURCE) BLOCK=qot32 views THREADS=$(THREADS)

# ------------------------------------------------------------------------------
# Equality of qot with release 2.1
# ------------------------------------------------------------------------------

# qot's synthesized netlist, routed DEF and routed netlist must equal those
# of release 2.1 byte for byte. The reference is built through its final
# stage in the work tree of release-2.1, with that tree's own build folder.
# The comparison is redone when a file under rtl/, flow/ or constraints/
# changes, or one of the compared files. EQUALITY_OURS points it at another
# folder laid out as the build folder.

EQUALITY_DIR       = $(BUILD_DIR)/equality
EQUALITY_FILES    := synth/qot.v layout/final.def layout/final.v
EQUALITY_OURS     ?= $(BUILD_DIR)
EQUALITY_BUILD    := $(RELEASE_21_SOURCE)/build
EQUALITY_REFERENCE = $(addprefix $(EQUALITY_BUILD)/,$(EQUALITY_FILES))
EQUALITY_SOURCES   = $(shell find rtl flow constraints -type f | LC_ALL=C sort)
EQUALITY_COMPARED  = $(addprefix $(EQUALITY_OURS)/,$(EQUALITY_FILES)) $(EQUALITY_REFERENCE)

.PHONY: qot-equality

ifeq ($(BLOCK),qot)
qot-equality: $(EQUALITY_DIR)/equal.stamp
else
qot-equality:
	@echo "qot-equality: release 2.1 has no $(BLOCK)"; exit 1
endif

# Synthesis writes the same netlist at any thread count, so the reference
# synthesizes at THREADS, as its layout runs.
$(EQUALITY_REFERENCE) &: $(RELEASE_21_DIR)/export.stamp
	$(MAKE) -C $(RELEASE_21_SOURCE) synth eco THREADS=$(THREADS) SYNTH_THREADS=$(THREADS)

# A compared file that is missing leaves the hash and fails the comparison.
$(EQUALITY_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.stamp $(EQUALITY_REFERENCE) FORCE
	$(call content_hash,$(EQUALITY_SOURCES) $(wildcard $(EQUALITY_COMPARED)),$(RELEASE_21_COMMIT) $(THREADS))

$(EQUALITY_DIR)/equal.stamp: $(EQUALITY_DIR)/inputs.sha256
	@rm -f $@
	@echo "qot-equality: $(EQUALITY_OURS) against release 2.1 ($(RELEASE_21_COMMIT)) in $(EQUALITY_BUILD)"
	@printf '  %-16s  %-64s  %-64s  %s\n' file "this tree" "release 2.1" result
	@failed=0; \
	for file in $(EQUALITY_FILES); do \
	  ours=missing; theirs=missing; \
	  test -f $(EQUALITY_OURS)/$$file && ours=$$(sha256sum < $(EQUALITY_OURS)/$$file | cut -d' ' -f1); \
	  test -f $(EQUALITY_BUILD)/$$file && theirs=$$(sha256sum < $(EQUALITY_BUILD)/$$file | cut -d' ' -f1); \
	  if [ $$ours = missing ] || [ $$theirs = missing ]; then result=MISSING; \
	  elif [ $$ours = $$theirs ]; then result=EQUAL; \
	  else result=DIFFERENT; fi; \
	  printf '  %-16s  %-64s  %-64s  %s\n' $$file $$ours $$theirs $$result; \
	  [ $$result = EQUAL ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "qot-equality: $$failed of $(words $(EQUALITY_FILES)) files differ or are missing"; exit 1; }
	@cp $< $@
