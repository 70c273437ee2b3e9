# Sign-off configuration of the hold ECO on release 1.0's final layout (release 1.1)
include = ["signoff/rigaudon_vre.limits.toml", "signoff/rigaudon_vre.common.toml", "signoff/rigaudon_vre.allow.toml"]
design = "design.json"
patience = 4

# FLOW_BUILD of release 1.0's chain, and the ECO's own build folder
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$flow/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Only delay cells may be added, in free sites; nothing of release 1.0 moves or changes. The fill cells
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

# hand-off views of release 1.1, which make eco-views rebuilds from the ECO's layout
[[rebuilt]]
committed = "views/1.1/rigaudon_vre.lef"
built = "$eco/handoff/views/rigaudon_vre.lef"

[[rebuilt]]
committed = "views/1.1/rigaudon_vre_ss.lib"
built = "$eco/handoff/views/rigaudon_vre_ss.lib"

[[rebuilt]]
committed = "views/1.1/rigaudon_vre_ff.lib"
built = "$eco/handoff/views/rigaudon_vre_ff.lib"
