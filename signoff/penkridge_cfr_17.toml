# ============================================================================
# penkridge_cfr_17.toml - sign-off of release 1.7, the 983.04 MHz grade of release 1.6
# ============================================================================

include = "signoff/penkridge_cfr_17.limits.toml"
design  = "r17/penkridge_cfr_17.json"

# Release 1.6's routed block, whose place release 1.7 takes at the top
[vars]
r16_final = "build/r16/final"

# Build results of release 1.7
[files]
synth = "build/r17/synth/penkridge_cfr.v"
def   = "build/r17/final/penkridge_cfr.def"
gds   = "build/r17/final/penkridge_cfr.gds"

# Modes: the grade's functional clock, scan shift as every release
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

# Release 1.6's routed block: the same ports, pin shapes, order and outline
[frozen]
start  = "$r16_final/penkridge_cfr.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is release 1.6's RTL laid out afresh at 983.04 MHz, and takes release 1.6's place at a top whose path runs the stream faster, with no change there: the same ports, pin shapes and positions, pin order and outline; cells, tree and routing are new"
