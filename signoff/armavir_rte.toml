# armavir_rte sign-off configuration; the limits come from the specification
include = "signoff/armavir_rte.limits.toml"
design = "design.json"

[files]
synth = "build/armavir_rte/synth/synth.v"
def = "build/armavir_rte/final/final.def"
gds = "build/armavir_rte/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/armavir_rte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/armavir_rte_shift.sdc"]

# macros, with the project's own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that scan controls the reset"

[power]
mode = "func"
