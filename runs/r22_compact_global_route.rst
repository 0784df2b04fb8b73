r22: the compact outline, 64% against 62% at global route
==========================================================

The compact outline ``armavir_rte_compact`` is the 1.0 GHz block's frozen synthesis (7,423 um2 of cells,
5,389 um2 of macros) in a smaller die (``doc/spec.rst``, section Compact outline). Its limits cap the die at
21,950 um2, the 62% outline, and the aim was 64%, kept only if its global route ends without overflow. Every
run here goes from the floorplan to the flow's global route (``make grt OUTLINE=compact``), with six threads,
from commit 20fc0fc's scripts and the settings named in each table. Overflow is the global router's count of
tracks over the adjusted capacity, first at the end of its own rounds and then after the repairs' incremental
route, which is the stage's figure. Setup is the flow's worst slack at SS on the global route's estimate.

The arrangement
---------------

At 64% the core is 161.298 by 124.200 um. With the parent table below the context table, the east column would
need 126.8 um, so the floorplan puts the parent table beside the context table on its west side, top edges
level, pins facing the band (``parent_table_side west``). The count row then runs under the context table at
the full width, with channels of 18.88 um in both rows at 64% and 19.40 um at 62%. The same floorplan with
the parent table below stops, as it must::

    Error: floorplan.tcl, 141 u_completion.g_bank\[0\]...u_macro row: channels of 7.55 um, below 14.0

The lane pins keep 54.8 um of the east edge, down from the context table's top, and the spare keep-out band
follows the table's pin edge.

64%: three attempts
-------------------

The first run had every flow fix of the later configurations on and the 1.0 GHz block's placement settings.
The placer raised its density aim of 0.70 to 0.77 by itself (``GPL-0302``, the rows outside the thinned
channels and the count guides hold 0.79 of their area after timing-driven sizing), so the density is no lever
at this outline. Its overflow stood in two places: the strip under the count row at x = 56.4, 99.2 and 110.0 um,
where the ack ports' traffic runs east and west between the core's M5 straps and their via stacks down to the
rails (one pair stands at x = 56.46 and 56.65 um, at count bank 2's pin edge), and the gcells just inside bank
2's pin edge at y = 16 to 27 um, where only M6 runs across the macro (capacity 7)::

    violation type: Horizontal congestion
            comment: capacity:7 usage:8 congestion:1
            bbox = (56.4300, 25.6500) - (57.0000, 26.2200) on Layer -

The nets over bank 2 are count-bank read and write data whose other ends stand near x = 82 um, where the
crossbar sits: bank 0's ``rdata_out[16]`` and ``wdata_in[3]``, bank 2's ``rdata_out[19]``.

The second attempt lifted the count row to 12 um off the south edge, seven more rows for the strip's east-west
traffic. The third made the count guides hold their registers, since they had kept the other cells out of
1,344 um2 in front of the banks' pins while most of their own registers stood elsewhere (119 of bank 0's 272
more than 12 um off its pin edge): regions of the kinds meant to bind their members (``INCLUSIVE``,
``EXCLUSIVE``) in place of ``SUGGESTED``, or no guides.

==============================================  ===============  ===============  ==========
64% (core 161.298 x 124.200 um)                 first route      after repair     setup ps
==============================================  ===============  ===============  ==========
1. as the other configurations                  18 on 18 edges   17 on 17         +7.6
routability aim 0.85                            17 on 17         12 on 12         +11.8
2. count row lifted 12 um                       17 on 17         10 on 10         +34.5
lifted 12 um, aim 0.85                          20 on 20         14 on 14         +20.4
lifted 14 um                                    35 on 35         20 on 19         +37.2
lifted 14 um, aim 0.85                          50 on 50         26 on 26         +18.4
3. guides of the ``INCLUSIVE`` kind             14 on 14         9 on 9           +16.4
guides of the ``EXCLUSIVE`` kind                20 on 20         14 on 14         -0.5
no guides                                       42 on 42         30 on 30         +10.6
no guides, aim 0.85                             26 on 26         24 on 24         +36.6
==============================================  ===============  ===============  ==========

The lift eased the strip and moved the timing, but the crossing over bank 2 stayed in every run. Binding the
guides did not move the registers (bank 0 still had 119 of 272 more than 12 um off its pin edge), and taking
the guides away filled the space in front of the pins and doubled the overflow, so the empty guides are what
keeps the pin edges routable. No attempt at 64% ended without overflow.

62%
---

At 62% the core is 163.890 by 126.090 um and the die 168.210 by 130.410 um, 21,936 um2. The placer raises the
density aim to 0.73 there, which the settings now name.

==============================================  ===============  ===============  ==========
62% (core 163.890 x 126.090 um)                 first route      after repair     setup ps
==============================================  ===============  ===============  ==========
as the other configurations                     5 on 5 edges     2 on 2           +30.3
routability aim 0.85                            7 on 7           6 on 6           +24.9
routability aim 0.80                            5 on 5           4 on 4           +21.1
count row lifted 11 um                          6 on 6           5 on 5           +36.2
count row lifted 12 um                          14 on 14         8 on 8           +36.1
child channels and east strip held to 65%       8 on 8           4 on 4           +28.4
spare grid 9 x 7 (the layout signed off)        5 on 5           3 on 3           +7.1
==============================================  ===============  ===============  ==========

Every remaining edge is the same crossing, one track over on M6 just inside bank 2's pin edge, now at
x = 57.6 um, with M6 tracks free beside it. The compact outline is 62%. Its global route misses the target of
no overflow by three tracks on three edges in the layout that is signed off (two at best), which
``signoff/pending`` lists beside the 1.0 GHz block's one track. The spare grid of 9 by 7 (52 clusters, 676
cells) is kept for the spare share, 1.18% of the placed cells against 1.07% with the 1.0 GHz block's pitch.

Not checked here: detailed routing of the 64% runs, since none reached a clean global route.
