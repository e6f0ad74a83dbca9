# penkridge_cfr_eco1: the block's limits, with the target of its first ECO

include = "signoff/penkridge_cfr.limits.toml"

# memory clock gating: workload power at the typical corner, the memories' stated 1.5 mW each included
[[goal]]
figure = "power_mw"
max    = 50.0
