# penkridge_cfr: limits from the specification

kind = "block"
kit  = "asap7"

# about 50,000 cells estimated; the ceiling is twice that (70,325 at RTL freeze)
cells = 100000

# functional clock 860.16 MHz, scan shift 200 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.1626
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

# input 523 ps from the upconverter, output 465 ps to predistortion
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.523]
output_ns = [0.0, 0.465]

# shift: the same shares of the shift period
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

# sustained workload figures
[[goal]]
figure = "bench_pick_cycles"
max    = 22

[[goal]]
figure = "bench_latency_cycles"
max    = 1850

[[goal]]
figure = "bench_window_cycles"
max    = 448

# outline at RTL freeze: 211.968 x 141.210 um, 1.5:1 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 29930
max    = 29934

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51
