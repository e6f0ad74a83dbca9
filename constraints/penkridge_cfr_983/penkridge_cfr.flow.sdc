# ============================================================================
# penkridge_cfr.flow.sdc - functional constraints of the 983.04 MHz grade as
# the layout flow reads them
# ============================================================================

# The layout flow leaves scan_en free, so that hold on the shift paths is
# repaired together with mission mode. Sign-off holds it at 0 in func and at
# 1 in shift.
set ::scan_en_free 1
source [file join $::env(CONSTRAINTS_DIR) penkridge_cfr.func.sdc]
