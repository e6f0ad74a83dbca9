# ============================================================================
# floorplan.mk - outline and macro plan of release 1.5
# ============================================================================

# Release 1.5 keeps the block's pins, power grid, M7 reservation, scan and
# placement settings and changes only the outline and the macro plan.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/floorplan.mk)

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# 43 periods of the M7 reservation wide and 473 rows high, the nearest to
# 50% starting utilization of release 1.5's netlist, sized from its placed
# cell area as the floorplan document's section 2 does: 10,510 um2 of cells
# and 2,148 um2 of macros fill 51.1% of the core.
export DIE_AREA                = 0 0 198.144 132.030
export CORE_AREA               = 2.160 2.160 195.966 129.870

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------

# Release 1.3's distances in um, kept for the narrower core: the east window
# pair counts from the core's east edge, the rest from its west edge.
export WINDOW_PAIR_WEST        = 32.0
export WINDOW_PAIR_EAST        = 34.0
export LANES_WEST              = 32.0
export LANES_EAST              = 133.0
export PULSE_RAM_GAP           = 4.0

# No M9 strap may stand within 0.3 um of a macro's edge. A VDD strap across
# the pulse RAM's pin edge, and one 0.1 um inside window RAM 2's, put via
# stacks beside the M5 obstruction over the pin column, with 8 and 41 M5
# spacing faults.
export M9_STRAP_EDGE_CLEAR     = 0.3
