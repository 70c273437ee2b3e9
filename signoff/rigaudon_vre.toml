# Sign-off configuration of the flow's layout, before the hold ECO
include = ["signoff/rigaudon_vre.limits.toml", "signoff/rigaudon_vre.common.toml", "signoff/rigaudon_vre.allow.toml"]
design = "design.json"
patience = 4

# the flow's build folder, as FLOW_BUILD
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"
