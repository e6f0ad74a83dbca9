# ============================================================================
# penkridge_cfr_14.toml - sign-off of release 1.4, symmetric output range
# ============================================================================

include = "signoff/penkridge_cfr_eco1.limits.toml"
design  = "r14/penkridge_cfr_14.json"

# Build results of release 1.4
[files]
synth = "build/r14/synth/penkridge_cfr.v"
def   = "build/r14/final/penkridge_cfr.def"
gds   = "build/r14/final/penkridge_cfr.gds"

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

# Release 1.3's routed block, changed in the metal and via layers alone
[frozen]
start  = "build/r13/final/penkridge_cfr.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.4 is a metal-only fix on release 1.3's routed database: the same cells in the same places, spare cells rewired; the fix's nets are routed on M2 and M3 and reach the cells' pins through V1, so every layer from V3 up is unchanged"
