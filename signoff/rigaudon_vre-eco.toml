# Sign-off configuration of the hold ECO on the flow's final layout, which is the hand-off
include = ["signoff/rigaudon_vre.limits.toml", "signoff/rigaudon_vre.common.toml", "signoff/rigaudon_vre.allow.toml"]
design = "design.json"
patience = 4

# FLOW_BUILD of the flow, and the ECO's own build folder
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$flow/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Only delay cells may be added, in free sites; nothing of the flow's layout moves or changes. The fill cells
# that give way to them are not start cells for this check (it counts 0 removed), so none is excepted.
[frozen]
start = "$flow/final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]

# the ECO's own targets
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# hand-off views, which make eco-views rebuilds from the ECO's layout
[[rebuilt]]
committed = "views/rigaudon_vre.lef"
built = "$eco/handoff/views/rigaudon_vre.lef"

[[rebuilt]]
committed = "views/rigaudon_vre_ss.lib"
built = "$eco/handoff/views/rigaudon_vre_ss.lib"

[[rebuilt]]
committed = "views/rigaudon_vre_ff.lib"
built = "$eco/handoff/views/rigaudon_vre_ff.lib"
