# ============================================================================
# pre_floorplan.tcl - cell bars ahead of the floorplan step's repair
# ============================================================================

# The floorplan step repairs timing before the flow has barred any cell, so
# it would bring in the cells that DONT_USE_CELLS keeps out.
set_dont_use $::env(DONT_USE_CELLS)
