# armavir_rte layout settings of the 1.1 GHz speed grade (doc/spec.rst, Speed grades): an overlay read after
# flow/settings.tcl, which sets only what the grade changes; every other setting is the 1.0 GHz block's.

# macros
# The east strip carries the tables' pins, the lanes and the child banks' nets down to the band. With the loop at
# its banks, four of the five edges over capacity stood along the tables' pin edge; a strip of 14 um, the tables
# 1.8 um further west, left one there (run r29).
set east_strip 14.0
# The context table's read data went to reset gates placed under the table and west of it, and crossed the
# table's edge on M6, the only layer that runs across it: the edges just inside its pin edge were the block's and
# the grade's limiting spot (run r29). Each read-data bit's only load is guided to the strip beside the read-data
# pins, from the halo to the core's edge and 2 um beyond the lowest and highest pin (run r31).
set table_read_guide {1.0 -2.0 14.0 2.0}

# scan
# The guides hold their registers only if the scan flops that replace them join their group: in release 1.3's
# layout 999 of 2,176 read-modify-write registers stood more than 12 um from their bank's pin edge (run r25).
set scan_swap_keep_groups 1

# placement
# Placement and repair price power at 3, as in the 1.0 GHz block: 14.96 mW of standard-cell power against 15.55 at
# 2, and the global route clean at the stage. Placing at 0.65 with an aim of 0.85 also cleared the stage but drew
# 15.57 mW (run r36).
set area_per_power 3
# The partial blockages hold a channel to its share of the placer's aim, so the child-row channels at 55% of 0.70
# stood at 24 to 38% while the band ran at 55 to 71%. Channels at 70% take cells out of the band; the east strip
# stays at 55%, since its pin edge is full (run r29).
set channel_density 70
set east_strip_density 55

# clock tree
# The driver of a moved macro clock gate's new net may take two larger sizes, so that the count banks' write
# and read gates move up the tree: 74 macro hold cells in place of 694, at 9.5 ps of setup on a count bank's
# own read-modify-write registers, and 14.37 mW against 14.33 (run r16)
set macro_clock_upsize 2
# Unbounded, the moves took release 1.3's flops from the tree builder's 26 ps to 46.5 ps at sign-off, over the
# tree builder's 45 ps. Bounded at 40 ps on the placement's estimate, as in the compact outline (run r27); the
# moves end at 38.2 ps and the final layout at 38.0 ps at SS (run r31).
set macro_clock_skew 40
# With the tree builder's bound at 45 ps the bounded moves took the gates up 7 levels, and the macros' inputs took
# 1,000 hold cells (run r29). Bounded at 30 ps, the tree leaves the moves room: 913 hold cells in all, 333 of
# them at macro inputs (run r31).
set clock_max_skew 30
# Hold margin from this layout's own extraction (make hold-margin GRADE=1100mhz): 4.3 ps on release 1.7's
# candidate (run r29); the release 1.8 layout, built with it, derives 3.0 ps (run r31).
set hold_margin 4.3

# spares
# The band along the context table's pin edge is kept out as in the 1.0 GHz block, measured from the placed
# table since the strip is wider; the box under count bank 4 stays.
set spare_keepouts {96.0 2.16 104.0 11.2}
set spare_keepouts_context {-1.0 -1.0 4.0 1.0}

# The macro clock gates stay on the register tree. With their own tree, as in the 1.0 GHz block, the grade's
# setup ended at +18.4 ps in the flow's final timing, against +28.5 ps without it (run r36).
set macro_clock_tree {}
