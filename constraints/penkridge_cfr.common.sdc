# ============================================================================
# penkridge_cfr.common.sdc - drivers, loads, derates and port delays
# ============================================================================

# Sourced by each mode file after its clock, case analysis, period and the
# budgets input_max and output_max (ps). Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Interface: drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their delays take 10%.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32
                                */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Interface: port budgets
# ----------------------------------------------------------------------------

# Counted from the mean clock arrival at the registers once the tree exists.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max $input_max  $inputs
set_input_delay  {*}$outside -min 0           $inputs
set_output_delay {*}$outside -max $output_max $outputs
set_output_delay {*}$outside -min 0           $outputs
