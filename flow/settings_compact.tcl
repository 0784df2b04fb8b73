# armavir_rte layout settings of the compact outline (doc/spec.rst, Compact outline): an overlay read after
# flow/settings.tcl, which sets only what the compact outline changes; every other setting is the 1.0 GHz block's.

# outline
# frozen synthesis of the 1.0 GHz block: (7,423 um2 of cells + 5,389 um2 of macros) / 0.62 at 1.3:1. At 0.64
# (161.298 x 124.200) the global route ended 10 to 17 tracks over in three attempts, where the count banks' read
# data crosses bank 2's pin edge over the macro (run r22).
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

# placement
# The rows outside the thinned channels and the count guides need 0.73 at the start (the placer raises any lower
# aim to that). A lower routability aim (0.85, 0.80) or thinner channels (65%) ended with more edges over (run r22).
set place_density 0.73

# clock tree
set macro_clock_upsize 2
set clock_gate_split_slew 50
# A copy of the gate takes the far group, so that both groups keep the arrival that the tree builder balanced.
set clock_gate_split_buffer clone

# spares
# The 1.0 GHz block's pitch gives 47 clusters here, 1.04% of the placed cells; a 9 x 7 grid keeps the share near
# the middle of 1.0 to 1.5%. The band along the context table's pin edge is kept out as in the 1.0 GHz block, now
# measured from the placed table.
set spare_pitch {19.0 19.0}
set spare_keepouts {}
set spare_keepouts_context {-1.0 -1.0 4.0 1.0}

# ECO
set eco_reference_extracted 1
