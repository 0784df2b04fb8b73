# armavir_rte layout settings of the derivative inflight16 (doc/spec.rst, Derivative inflight16): an overlay read
# after flow/settings.tcl, which sets only what the derivative changes; every other setting is the 1.0 GHz block's.

# outline
# frozen from the first synthesis at INFLIGHT 16: (9,042 um2 of cells + 5,764 um2 of macros) / 0.56 at 1.3:1
set frozen_core_width 185.382
set frozen_core_height 142.560

# placement
# With the 1.0 GHz block's density of 0.70 and routability aim of 0.9, the global route ended 6 tracks over
# the capacity it may use, on 6 scattered edges; a density of 0.65 with an aim of 0.85 ends with none, and
# context 28's retire registers, split off their gate at 0.70, come back within 28.4 ps of the flops' mean at
# SS in place of 48.4 (run r19). With release 1.11's retire the global route ended 5 tracks over at the stage, 3 of
# them among the retire's in-flight flags and pick registers; at 0.62 it is clean at the stage, and the stage's
# repair leaves one edge one track over (run r36).
set place_density 0.62
set routability_target 0.85
# Placement and repair price power as the 1.0 GHz block did before release 1.11 (run r36).
set area_per_power 2

# macros
# The 128x64 register file's supply rails on M4 end 48 nm inside its pin edge, half as far in as the 64x64's, so a
# via dropped onto one of its pins breaks the M4 spacing rules to them: with M5 kept off the pin edges the router
# reaches every count-bank pin along its M4 track (run r19).
set pin_edge_keepout_masters {fakeregfile_128x64}

# clock tree
# The driver of a moved macro clock gate's new net may take two larger sizes, as in the 1.1 GHz grade (run r16).
set macro_clock_upsize 2
# A gate whose registers stand in two places drives both wires: in the first layout context 0's retire gate, at
# the largest size, reached 63 ps after routing, over the ECO's bound (run r19).
set clock_gate_split_slew 50

# spares
# The 1.0 GHz block's pitch gives the same 9 x 7 grid here, 52 clusters and under 1% of the placed cells; a grid
# of 10 x 8 keeps the share between 1.0 and 1.5%. The band along the context table's east pin edge is kept out,
# as in the 1.0 GHz block, moved with the table.
set spare_pitch {19.0 20.0}
set spare_keepouts {174.5 65.0 179.5 113.8}

# ECO
# The port delays hang on the register nearest the mean clock arrival of the extracted tree, as in sign-off, in
# place of the one nearest it on the placement's estimate (run r19).
set eco_reference_extracted 1

# The 1.0 GHz block's settings before release 1.10. With the block's release 1.10 values the ECO stage found the
# clock root buffer at its largest size and still over the slew bound (run r36).
set table_read_guide {}
set scan_swap_keep_groups 0
set channel_density 55
set east_strip_density {}
set hold_margin 2.6
set macro_clock_skew {}
set macro_clock_tree {}
