# ============================================================================
# penkridge_cfr_15.toml - sign-off of release 1.5, area recovery
# ============================================================================

include = "signoff/penkridge_cfr_15.limits.toml"
design  = "r15/penkridge_cfr_15.json"

# Build results of release 1.5
[files]
synth = "build/r15/synth/penkridge_cfr.v"
def   = "build/r15/final/penkridge_cfr.def"
gds   = "build/r15/final/penkridge_cfr.gds"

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

# Release 1.4's routed block: the same ports in the same order on the same edges
[frozen]
start  = "build/r14/final/penkridge_cfr.def"
keep   = ["ports", "pin_order"]
reason = "release 1.5 is a new layout of release 1.4's function in a smaller outline, for a new top: the same ports, in the same order on the same edges; outline, pin positions, cells and routing are new"
