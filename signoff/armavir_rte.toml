# armavir_rte sign-off configuration; the limits come from the specification
include = "signoff/armavir_rte.common.toml"
design = "design.json"

[files]
synth = "build/armavir_rte/synth/synth.v"
def = "build/armavir_rte/final/final.def"
gds = "build/armavir_rte/final/final.gds"

# planted faults in the RTL, each caught by a bench run
[[fault]]
name = "no_forwarding"
patch = "tests/faults/no_forwarding.patch"
fails = "bench:run/test=acks"

[[fault]]
name = "done_unarmed"
patch = "tests/faults/done_unarmed.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "early_tag_read"
patch = "tests/faults/early_tag_read.patch"
fails = "bench:run/test=fanout"

[[fault]]
name = "ready_in_reset"
patch = "tests/faults/ready_in_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "timeout_never"
patch = "tests/faults/timeout_never.patch"
fails = "bench:run/test=timeout"

# hand-off views committed under views/, each equal to the one that make views builds
[[rebuilt]]
committed = "views/armavir_rte.lef"
built = "build/armavir_rte/views/armavir_rte.lef"

[[rebuilt]]
committed = "views/armavir_rte_*.lib"
built = "build/armavir_rte/views/armavir_rte_*.lib"
