# ============================================================================
# penkridge_cfr_983.toml - sign-off of the 983.04 MHz grade of release 1.1
# ============================================================================

include = "signoff/penkridge_cfr_983.limits.toml"
design  = "grade/penkridge_cfr_983.json"

# Build results of the grade
[files]
synth = "build/g983/synth/penkridge_cfr.v"
def   = "build/g983/final/penkridge_cfr.def"
gds   = "build/g983/final/penkridge_cfr.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/penkridge_cfr_983/penkridge_cfr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/penkridge_cfr_983/penkridge_cfr.shift.sdc"]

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

# Release 1.1's routed block, whose place at the top the grade takes over
[frozen]
start  = "build/eco1/final/penkridge_cfr.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into release 1.1's place at the top: same outline, same pins in the same places and order; cells, placement and routing are new"
