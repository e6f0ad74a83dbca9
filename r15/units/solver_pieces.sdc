# ============================================================================
# solver_pieces.sdc - clock of the solver pieces built alone
# ============================================================================

# Times in ps. Every port meets a register, so the port budgets are loose.

create_clock -name clk -period 1162.6 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set inputs [remove_from_collection [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 10 [all_outputs]
set_input_delay  -clock clk 300 $inputs
set_output_delay -clock clk 300 [all_outputs]
