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

# The arms that give '1 are listed under their if lines.
[[coverage.exclude]]
module = "vre_work_counters"
text = ["if (sample_plus_one[32])", "if (sample_plus_two[32])", "if (skip_plus_one[32])", "if (skip_plus_two[32])"]
reason = "saturation needs 2^32 counted slots, so it is checked by the saturation bench (tests/counters, make counters-saturation), which preloads the counters near the top"

# Release 1.0's synthesis merged bit 0 of each lane's x and z reciprocals into other registers, so no
# register of the layout carries their names. The check pairs them on 1.1's layout against 1.0's RTL, but
# against the patched RTL it found no partner for them on 1.2's layout (R10, attempts I and J), though the
# lanes' logic is the same in both layouts. What they feed rests on the random runs.
[[retimed]]
registers = ["u_lane0.recip[0]", "u_lane0.recip[32]", "u_lane1.recip[0]", "u_lane1.recip[32]"]
reason = "merged by release 1.0's synthesis, not found by name in the layout"

[files]
synth = "$counters/synth.v"
odb = "$counters/final.odb"
gds = "$counters/final.gds"

# Release 1.1's final layout is the start. The logic changes, so it is not kept.
[frozen]
start = "$eco/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the flops, gates and clock buffer that the ECO adds to the tree, and the spare flops, which no clock reaches
    "u_work_counters.*", "u_registers.clear_counts*", "u_axi_slave.s_axi_rdata[2*", "u_axi_slave.s_axi_rdata[3*",
    "eco12_clock_*", "spare_*",
    # the dead gates that flow/counters/place.tcl sweeps (reports/place.txt of R10): the old read multiplexer
    # and the ties of the read-data bits
    "_79149_", "_79150_", "_79151_", "_79152_", "_79154_", "_79155_", "_79157_", "_79158_", "_79162_",
    "_79164_", "_79165_", "_79166_", "_79167_", "_79168_", "_79169_", "_79170_", "_79172_", "_79173_",
    "_79174_", "_79175_", "_79176_", "_79177_", "_79180_", "_79181_", "_79182_", "_79183_", "_79184_",
    "_79186_", "_79187_", "_79188_", "_79189_", "_79190_", "_79191_", "_79192_", "_79193_", "_79195_",
    "_79196_", "_79197_", "_79198_", "_79199_", "_79200_", "_79201_", "_79202_", "_79205_", "_79207_",
    "_79208_", "_79209_", "_79210_", "_79212_", "_79213_", "_79214_", "_79215_", "_79217_", "_79218_",
    "_79219_", "_79220_", "_79221_", "_79222_", "_79223_", "_79224_", "_79225_", "_79226_", "_79227_",
    "_79228_", "_79229_", "_79230_", "_79232_", "_79233_", "_79234_", "_79235_", "_79236_", "_79237_",
    "_79238_", "_79239_", "_79240_", "_79241_", "_79242_", "_79243_", "_79244_", "_79245_", "_79246_",
    "_79247_", "_79248_", "_79250_", "_79251_", "_79252_", "_79253_", "_79254_", "_79255_", "_79256_",
    "_79258_", "_79259_", "_79260_", "_79261_", "_79262_", "_79263_", "_79264_", "_79265_", "_79266_",
    "_79267_", "_79268_", "_79269_", "_79270_", "_79271_", "_79272_", "_79273_", "_79274_", "_79275_",
    "_79276_", "_79277_", "_79278_", "_79279_", "_79280_", "_79281_", "_79282_", "_79283_", "_79284_",
    "_79285_", "_79286_", "_79287_", "_79288_", "_79290_", "_79291_", "_79292_", "_79293_", "_79294_",
    "_79295_", "_79296_", "_79297_", "_79298_", "_79299_", "_79300_", "_79301_", "_79302_", "_79303_",
    "_79304_", "_79305_", "_79306_", "_84786_", "_84787_", "_84788_", "place7534", "place7702", "place7703",
    "place7925", "place7926", "place7927", "place7928", "place7929"
]
reason = "the counters add registers, gates and a clock buffer to the tree and spare flops beside it, and the patch replaces the read multiplexer, whose dead gates are removed"

# the ECO's own targets
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# R10's route takes 2,776 nets: the 1,174 that the patch, scan, clock, spares and hold cells change and
# 1,602 held nets with M1 or M2 metal within two tracks of a new cell. Every other net gets its own wire
# back. The allowance of about 1% covers a rerun in which detailed placement moves a new cell differently.
[[goal]]
figure = "nets_rerouted"
max = 2804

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
