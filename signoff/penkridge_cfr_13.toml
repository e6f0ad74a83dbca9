# ============================================================================
# penkridge_cfr_13.toml - sign-off of release 1.3, release 1.1's function
# laid out afresh at 860.16 MHz with spare cells
# ============================================================================

include = "signoff/penkridge_cfr_eco1.limits.toml"
design  = "r13/penkridge_cfr_13.json"

# Build results of release 1.3
[files]
synth = "build/r13/synth/penkridge_cfr.v"
def   = "build/r13/final/penkridge_cfr.def"
gds   = "build/r13/final/penkridge_cfr.gds"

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

# Release 1.1's routed block, whose place at the top release 1.3 takes over
[frozen]
start  = "build/eco1/final/penkridge_cfr.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 supersedes release 1.1 at 860.16 MHz and drops into its place at the top: same outline, same pins in the same places and order; cells, spare cells, placement and routing are new"
