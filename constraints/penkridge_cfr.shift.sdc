# ============================================================================
# penkridge_cfr.shift.sdc - scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period       5000.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is
# held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------

set input_max    [expr {0.45 * $period}]
set output_max   [expr {0.40 * $period}]

source [file join [file dirname [info script]] penkridge_cfr.common.sdc]
