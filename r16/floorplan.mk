# ============================================================================
# floorplan.mk - release 1.5's floorplan with the gates' latencies
# ============================================================================

# Release 1.5's outline, pins, power grid, M7 bands and macro plan, unchanged
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../r15/floorplan.mk)

# ----------------------------------------------------------------------------
# Scan and gate latencies
# ----------------------------------------------------------------------------

# After the scan swap, each clock gate's clock pin takes its placement
# latency (GATE_LATENCY in config.mk) in the floorplan's SDC.
export POST_FLOORPLAN_TCL      = $(FLOORPLAN_HOME)/gates/floorplan.tcl
