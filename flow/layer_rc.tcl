# ============================================================================
# layer_rc.tcl - resistance of the top supply layers
# ============================================================================

# The platform's layer table stops at M7. Values from the extraction rules,
# in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
