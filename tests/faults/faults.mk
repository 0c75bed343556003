# ==============================================================================
# faults.mk : deliberate test bug, layout faults for the own checks
# ==============================================================================

# Not included by the Makefile; run as
#   make -f Makefile -f tests/faults/faults.mk TARGET
# so that the layout tool and the stage settings come from the flow.

FAULT_LOG = $(LAYOUT_DIR)/fault_$(1).log

.PHONY: fault-slow-clock-trunk

# Weak buffers in the clock trunk of the final database
fault-slow-clock-trunk:
	@$(ROUTE_ENV) $(PNR) tests/faults/slow_clock_trunk.tcl > $(call FAULT_LOG,slow_clock_trunk) 2>&1 \
	  || { tail -n 20 $(call FAULT_LOG,slow_clock_trunk); echo "fault-slow-clock-trunk failed"; exit 1; }
	@grep -h '^slow_clock_trunk:' $(call FAULT_LOG,slow_clock_trunk)
