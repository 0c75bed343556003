# =============================================================================
# estimate.mk : simulator command of the workload power estimate
# =============================================================================

# The driver fills in the sources, the bench's top, the seed of the random
# two-state start, and the activity file and its scope. poppy writes the
# activity of the design alone, as SAIF, during the bench run.
ESTIMATE_SIMULATION = $(CHECK_RANDOM_START) --build-threads $(THREADS) \
                      --activity {activity} --activity-scope {scope}
