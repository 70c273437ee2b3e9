# Sign-off configuration of the flat block
include = "signoff/rigaudon_vre.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder, as FLOW_BUILD
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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

# Each macro's power is the specification's assumption, added to its instances.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_64x64 = 1.0
