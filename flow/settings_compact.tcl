# armavir_rte layout settings of the compact outline (doc/spec.rst, Compact outline): an overlay read after
# flow/settings.tcl, which sets only what the compact outline changes; every other setting is the 1.0 GHz block's.

# outline
# frozen synthesis of the 1.0 GHz block: (7,423 um2 of cells + 5,389 um2 of macros) / 0.62 at 1.3:1. At 0.64
# (161.298 x 124.200) the global route ended 10 to 17 tracks over in three attempts, where the count banks' read
# data crosses bank 2's pin edge over the macro (run r22), and 21, 5 and 6 tracks over in three more with the
# loop at its banks, at the context table's edges, the retire bitmap and the ack strip (run r26).
set core_utilization 0.62
set frozen_core_width 163.890
set frozen_core_height 126.090

# macros
# Below the context table the parent table would make the east column 126.8 um, over the 124.2 um core, so it
# stands beside the context table and both macro rows keep the full width.
set parent_table_side west
# A count channel holds two read-modify-write guides and two halos. The floorplan stops below that, rather than
# pack the row into narrower channels.
set count_channel_min 14.0

# scan
# The guides hold their registers only if the scan flops that replace them join their group. Without it the
# read and write data ran up to 123 um from the banks and crossed bank 2's pin edge (runs r22, r25).
set scan_swap_keep_groups 1

# placement
# With the loop at its banks the middle band filled to 76% while the child-row channels stayed at 13 to 43%.
# Channels held to 70% rather than 55% let the placer aim at 0.70, and the global route ends clean (run r25).
set channel_density 70
set place_density 0.70
# Placement and repair price power as the 1.0 GHz block did before release 1.11 (run r36).
set area_per_power 2

# clock tree
set macro_clock_upsize 2
# In the layout of run r23 the tree builder left the flops 26 ps apart at SS on the placement's estimate; the
# macro gates' moves, unbounded, took that to 55 ps (72 ps at sign-off). Bounded at 40, the same placement ended
# 40.5 ps apart by the skew check on its final layout. The gate split stays off, as in the 1.0 GHz block: it took
# the near group of u_ingress.u_i1_gate another 15 ps ahead of the tree.
set macro_clock_skew 40

# spares
# The 1.0 GHz block's pitch gives 47 clusters here, 1.04% of the placed cells; a 9 x 7 grid keeps the share near
# the middle of 1.0 to 1.5%. The band along the context table's pin edge is kept out as in the 1.0 GHz block, now
# measured from the placed table.
set spare_pitch {19.0 19.0}
# The middle of the channel between count banks 1 and 2 is kept out, as in the 1.0 GHz block: a cluster there
# stood among bank 1's read-modify-write loop and the stage's global route ended one track over beside it (run
# r36).
set spare_keepouts {38.3 24.0 57.7 36.0}
set spare_keepouts_context {-1.0 -1.0 4.0 1.0}

# ECO
set eco_reference_extracted 1
