# Sign-off configuration of release 1.2, release 1.0's block with the work counters. Its RTL, model and
# bench are the patched copies that make counters-src builds from eco/counters.
include = ["signoff/rigaudon_vre.limits.toml", "signoff/rigaudon_vre.common.toml"]
design = "eco/counters/design.json"
patience = 4

# The counters drive read-data bits 20 to 31, so only the error bit of each response stays constant.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[3]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every register is a whole 32-bit word, so the two low address bits are ignored, and no writable field lies above bit 19"

# FLOW_BUILD of release 1.0's chain, the hold ECO's build folder and the patched tree's
[vars]
flow = "build/flow"
eco = "build/eco"
counters = "build/counters"

# The arms that give '1 (sample_next = '1 and skip_next = '1) are listed under their if lines.
[[coverage.exclude]]
module = "vre_work_counters"
text = ["if (sample_sum[32])", "if (skip_sum[32])"]
reason = "saturation needs 2^32 counted slots, so it is checked by the saturation bench (tests/counters, make counters-saturation), which preloads the counters near the top"

[files]
synth = "$counters/synth.v"
odb = "$counters/final.odb"
gds = "$counters/final.gds"

# Release 1.1's final layout is the start. The logic changes, so it is not kept.
[frozen]
start = "$eco/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "filled in from the first frozen check of the ECO's layout"

# the ECO's own targets
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# hand-off views of release 1.2, which make counters-views rebuilds from the ECO's layout
[[rebuilt]]
committed = "views/1.2/rigaudon_vre.lef"
built = "$counters/handoff/views/rigaudon_vre.lef"

[[rebuilt]]
committed = "views/1.2/rigaudon_vre_ss.lib"
built = "$counters/handoff/views/rigaudon_vre_ss.lib"

[[rebuilt]]
committed = "views/1.2/rigaudon_vre_ff.lib"
built = "$counters/handoff/views/rigaudon_vre_ff.lib"
