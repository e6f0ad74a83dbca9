# ============================================================================
# penkridge_cfr.shift.sdc - scan shift mode constraints of the 983.04 MHz grade
# ============================================================================

# Scan shift runs at 200 MHz in every grade, with the same shares of the
# period for the ports: the block's own shift constraints.
source [file join [file dirname [info script]] .. penkridge_cfr.shift.sdc]
