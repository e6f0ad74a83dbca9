# ============================================================================
# penkridge_cfr_eco1.toml - sign-off of the memory clock gate ECO
# ============================================================================

include = "signoff/penkridge_cfr_eco1.limits.toml"
design  = "eco/penkridge_cfr_eco1.json"

# Build results of the ECO
[files]
synth = "build/eco1/synth/penkridge_cfr.v"
def   = "build/eco1/final/penkridge_cfr.def"
gds   = "build/eco1/final/penkridge_cfr.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/penkridge_cfr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/penkridge_cfr.shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# Scan, added after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The routed 1.0 block, which the ECO changes only by its gates
[frozen]
start  = "build/final/penkridge_cfr.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["lane*.u_kernel_ram.u_macro", "u_pulse_adder.u_pulse_ram.u_macro",
          "u_solver.u_active_ram.u_macro", "u_window_bank.g_ram*.u_ram.u_macro"]
reason = "the ECO's 13 inserted clock gates sit in front of these eight memories' clock pins, which now take gated clocks"
