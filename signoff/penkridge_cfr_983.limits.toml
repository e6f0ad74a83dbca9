# penkridge_cfr_983: the block's limits at the 983.04 MHz speed grade
# Same function, cycle counts, port budgets, outline and power budget as release 1.1;
# only the functional clock is faster. A separate file, since included limits cannot
# override the block's clock.

kind = "block"
kit  = "asap7"

# same ceiling as the block: twice the estimate
cells = 100000

# functional clock 983.04 MHz (1,017.3 ps), scan shift 200 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0173
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

# the neighbours' delays stay as they are: input 523 ps from the upconverter,
# output 465 ps to predistortion
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.523]
output_ns = [0.0, 0.465]

# shift: the same shares of the shift period as the block
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32    = 1.5
macro_mw.fakeregfile_64x64  = 1.5
macro_mw.fakeram7_64x28     = 1.5

# sustained workload figures, in cycles as for the block
[[goal]]
figure = "bench_pick_cycles"
max    = 22

[[goal]]
figure = "bench_latency_cycles"
max    = 1850

[[goal]]
figure = "bench_window_cycles"
max    = 448

# the block's outline, so that the grade drops into the same place at the top
[[goal]]
figure = "die_area_um2"
min    = 29930
max    = 29934

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51

# the power budget of release 1.1 holds at the faster clock: workload power at the
# typical corner, the memories' stated 1.5 mW each included
[[goal]]
figure = "power_mw"
max    = 50.0
