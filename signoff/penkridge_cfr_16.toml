# ============================================================================
# penkridge_cfr_16.toml - sign-off of release 1.6, power recovery
# ============================================================================

include = "signoff/penkridge_cfr_16.limits.toml"
design  = "r16/penkridge_cfr_16.json"

# Release 1.5's routed block, which release 1.6 replaces at the top
[vars]
r15_final = "build/r15/final"

# Build results of release 1.6
[files]
synth = "build/r16/synth/penkridge_cfr.v"
def   = "build/r16/final/penkridge_cfr.def"
gds   = "build/r16/final/penkridge_cfr.gds"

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

# Release 1.5's routed block: the same ports, pin shapes, order and outline
[frozen]
start  = "$r15_final/penkridge_cfr.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a new layout of release 1.5's function with its register banks clock gated, and takes release 1.5's place at the top with no change there: the same ports, pin shapes and positions, pin order and outline; cells, tree and routing are new"
