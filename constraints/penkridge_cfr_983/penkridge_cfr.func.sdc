# ============================================================================
# penkridge_cfr.func.sdc - functional mode constraints of the 983.04 MHz grade
# ============================================================================

# Times in ps, capacitances in fF. The grade differs from the block's own
# functional constraints only in the period: the port budgets stay in ps,
# since the neighbours' paths do not get faster.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# 983.04 MHz, 32 x 30.72 MHz
set period       1017.3

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in mission mode. The flow may set scan_en_free to leave
# the enable timed as data, so that shift paths also get hold repair.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------

set input_max    523
set output_max   465

source [file join [file dirname [info script]] .. penkridge_cfr.common.sdc]
