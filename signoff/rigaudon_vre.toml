# Sign-off configuration of the flat block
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

# hand-off views, which make views rebuilds from the final layout
[[rebuilt]]
committed = "views/rigaudon_vre.lef"
built = "build/handoff/views/rigaudon_vre.lef"

[[rebuilt]]
committed = "views/rigaudon_vre_ss.lib"
built = "build/handoff/views/rigaudon_vre_ss.lib"

[[rebuilt]]
committed = "views/rigaudon_vre_ff.lib"
built = "build/handoff/views/rigaudon_vre_ff.lib"
