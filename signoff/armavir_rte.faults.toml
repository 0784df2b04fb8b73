# armavir_rte planted faults in the RTL, each caught by a bench run; shared by the 1.0 GHz release
# (armavir_rte.toml) and the 1.1 GHz speed grade (armavir_rte_1100mhz.toml), which have the same RTL and bench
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
