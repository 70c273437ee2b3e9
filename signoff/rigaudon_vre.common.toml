# Modes, macros, inserted scan, crossings, power and allowances of rigaudon_vre, shared by the
# configurations of release 1.0 (rigaudon_vre.toml) and of its hold ECO (rigaudon_vre-eco.toml)

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers in their own domain"

# The macros' Liberty already gives 3.0 mW (fakeram_256x128) and 5.9 mW (fakeregfile_64x64) at the
# workload, above the specification's 2.5 and 1 mW, so no macro power is added (power.macro_mw).
[power]
mode = "func"

# AXI4-Lite bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]",
         "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR only; bits 31 to 20 come only from ID (0x5652_4531), whose zero bits there are constant"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[3]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every register is a whole 32-bit word, so the two low address bits are ignored, and no writable field lies above bit 19"
