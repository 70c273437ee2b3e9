# Modes, macros, inserted scan, crossings and power of rigaudon_vre, shared by the configurations of the
# flow's layout (rigaudon_vre.toml) and of its hold ECO (rigaudon_vre-eco.toml)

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
