# armavir_rte_compact sign-off configuration: the 1.0 GHz block in the compact outline (doc/spec.rst, Compact outline),
# on the RTL, bench and constraints of armavir_rte, in its own floorplan and layout; the limits come from the
# specification. Built and signed off by make signoff OUTLINE=compact.
include = ["signoff/armavir_rte_compact.limits.toml", "signoff/armavir_rte.common.toml", "signoff/armavir_rte.faults.toml"]
design = "build/armavir_rte_compact/design.json"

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
sdc = ["constraints/armavir_rte_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/armavir_rte_compact_shift.sdc"]

[files]
synth = "build/armavir_rte_compact/synth/synth.v"
def = "build/armavir_rte_compact/final/final.def"
gds = "build/armavir_rte_compact/final/final.gds"

# hand-off views committed under views/, each equal to the one that make views OUTLINE=compact builds
[[rebuilt]]
committed = "views/armavir_rte_compact.lef"
built = "build/armavir_rte_compact/views/armavir_rte_compact.lef"

[[rebuilt]]
committed = "views/armavir_rte_compact_SS.lib"
built = "build/armavir_rte_compact/views/armavir_rte_compact_SS.lib"

[[rebuilt]]
committed = "views/armavir_rte_compact_TT.lib"
built = "build/armavir_rte_compact/views/armavir_rte_compact_TT.lib"

[[rebuilt]]
committed = "views/armavir_rte_compact_FF.lib"
built = "build/armavir_rte_compact/views/armavir_rte_compact_FF.lib"
