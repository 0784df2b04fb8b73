# Sign-off of the metal-only ECO drill (make eco-drill): the release layout changed by eco/drill_changes.txt through
# spare cells alone, judged against the RTL with eco/drill.patch applied. Run it with
#   signoff run signoff/armavir_rte_drill.toml --only logic,timing,layout,decks --out build/signoff/drill
# The function group is left out: the locked bench checks the released behavior, not the patched one.
include = ["signoff/armavir_rte.limits.toml", "signoff/armavir_rte.common.toml"]
design = "build/eco_drill/design.json"

[[mode]]
name = "func"
sdc = ["constraints/armavir_rte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/armavir_rte_shift.sdc"]

[files]
synth = "build/eco_drill/synth/synth.v"
def = "build/eco_drill/layout/drill.def"
gds = "build/eco_drill/layout/drill.gds"

# What the drill leaves as it was: the ports and their pins, the outline, every cell in its place (fill and taps
# too), the clock tree (the spare flop in service already sits on a leaf), and the layers above the new wiring.
[frozen]
start = "build/armavir_rte/final/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change by spare cells: cells, ports and the clock tree stay; only M1 to M3 and their vias change"
