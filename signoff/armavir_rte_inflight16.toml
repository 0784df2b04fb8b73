# armavir_rte_inflight16 sign-off configuration: the derivative of armavir_rte with 16 segments in flight per context
# (doc/spec.rst, Derivative inflight16), on the RTL and bench of the 1.0 GHz block elaborated at INFLIGHT 16, in its
# own outline and layout; the limits come from the specification. Built and signed off by
# make signoff DERIVATIVE=inflight16.
include = ["signoff/armavir_rte_inflight16.limits.toml", "signoff/armavir_rte.common.toml", "signoff/armavir_rte.faults.toml"]
design = "build/armavir_rte_inflight16/design.json"

# the count banks, two words a context
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/macro_monitor_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# directed runs of the top contexts and slots, on the locked bench's models and scoreboard
[[extra_bench]]
top = "armavir_rte_directed_tb"
files = ["tb/models/macro_monitor_pkg.sv", "tb/rte_tb_if.sv", "tb/rte_tb_pkg.sv", "tb/rte_env_pkg.sv",
         "tests/bench/armavir_rte_directed_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=shared_banks", "+test=late_acks"]

[[mode]]
name = "func"
sdc = ["constraints/armavir_rte_inflight16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/armavir_rte_inflight16_shift.sdc"]

[files]
synth = "build/armavir_rte_inflight16/synth/synth.v"
def = "build/armavir_rte_inflight16/final/final.def"
gds = "build/armavir_rte_inflight16/final/final.gds"

# hand-off views committed under views/, each equal to the one that make views DERIVATIVE=inflight16 builds
[[rebuilt]]
committed = "views/armavir_rte_inflight16.lef"
built = "build/armavir_rte_inflight16/views/armavir_rte_inflight16.lef"

[[rebuilt]]
committed = "views/armavir_rte_inflight16_SS.lib"
built = "build/armavir_rte_inflight16/views/armavir_rte_inflight16_SS.lib"

[[rebuilt]]
committed = "views/armavir_rte_inflight16_TT.lib"
built = "build/armavir_rte_inflight16/views/armavir_rte_inflight16_TT.lib"

[[rebuilt]]
committed = "views/armavir_rte_inflight16_FF.lib"
built = "build/armavir_rte_inflight16/views/armavir_rte_inflight16_FF.lib"
