# penkridge_cfr_17: the block's limits for release 1.7, the 983.04 MHz grade of release 1.6
# Release 1.6's function, cycle counts, port budgets, outline, pins and power budget; only
# the functional clock is faster. A separate file, since included limits cannot override
# the block's clock, power and outline.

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

# release 1.6's power budget holds at the faster clock: workload power at the typical
# corner, the memories' stated 1.5 mW each included (release 1.6: 30.74 mW at 860.16 MHz)
[[goal]]
figure = "power_mw"
max    = 35.0

# release 1.6's outline, 198.144 x 132.030 um (26,161 um2), so that the grade takes
# release 1.6's place at the top
[[goal]]
figure = "die_area_um2"
min    = 26160
max    = 26163

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51
