# ==============================================================================
# release.mk : rebuilds of releases 1.2, 2.0 and 2.1 from their commits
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
