r25: the compact outline's read-modify-write loop at its banks, and a clean global route at 62%
===============================================================================================

Each count bank runs a read-modify-write every cycle behind a 218 ps read (``doc/spec.rst``, Known risks). Its
A3 to A5 registers (``a3_*``, ``a4_*`` and ``a5_*`` in the bank module, 272 per bank) belong in front of the
bank's pins, and the floorplan gives every bank a 6 um guide region there. In the released compact layout
(r23) 1,088 of the 2,176 registers stood more than 12 um from their bank's pin edge, up to 123 um away, and
their read and write data crossed count bank 2's pin edge to reach them. Every run here is
``make grt OUTLINE=compact`` from the floorplan at 62% (core 163.890 x 126.090 um), with six threads and the
working scripts of this release, changed only as each table says. Overflow counts the tracks over the adjusted
capacity at the end of the global router's own rounds, the stage's figure, and in the route stage's fresh global
route ahead of detailed routing. Setup is the flow's worst slack at SS on the global route's estimate.

Why the guides held nothing
---------------------------

``scripts/guide_members.py`` reads each stage's DEF and counts a guide's group members, how many of them are
the loop's registers, and where they stand. On the released layout (r23), bank 0::

    stage        guide    members loop regs inside outside unplaced worst um loop regs in design
    floorplan    bank 0       272       272      0       0      272      0.0                 272
    scan_swap    bank 0         0         0      0       0        0      0.0                 272
    place        bank 0         0         0      0       0        0      0.0                 272

The floorplan puts exactly the loop's registers into the group. The scan swap then makes every flop anew as
its scan twin under the same name, and the new instance joins no group, so from the scan swap on every guide
is an empty region. An empty region binds nothing and, of any kind, only keeps other cells out. That is what
r22's third attempt saw: regions of the ``INCLUSIVE`` and ``EXCLUSIVE`` kinds were just as empty, so that
attempt did not test a binding region. The placer was never at fault.

The scan swap now puts each new flop into its old flop's group (``scan_swap_keep_groups 1`` in the compact
settings; the released layouts of the other configurations keep their frozen behaviour). The same report on
the taken layout::

    stage        guide    members loop regs inside outside unplaced worst um loop regs in design
    scan_swap    bank 0       272       272      0       0      272      0.0                 272
    place        bank 0       277       272    277       0        0      0.0                 272
    placed       bank 0       277       272    277       0        0      0.0                 272
    cts          bank 0       277       272    277       0        0      0.0                 272
    grt          bank 0       277       272    277       0        0      0.0                 272
    final        bank 0       277       272    277       0        0      0.0                 272

Global placement puts every member inside the region, and legalization, the clock tree, repair and routing
leave them there. The five members beyond the 272 are buffers that timing-driven placement put on the
registers' nets, which join the group of the cell they serve.

Distance from the pin edge
--------------------------

``scripts/rmw_distance.py`` (``make rmw-distance``, ``rmw-distance-placed``) measures each register's centre
to the nearest point of its bank's pin edge (Manhattan) and fails when one is farther than 12 um. Its bad case
is r23's layout, cut down to the banks and their registers (``tests/cases/rmw_distance_r23``)::

    u_completion.g_bank[0].u_bank west     21.56       272    142     77.9  a3_data[16]$_SDFF_PP0_
    u_completion.g_bank[7].u_bank east    146.65       272    112    123.1  a4_hit$_SDFF_PP0_
    registers beyond 12.0 um: 1088 of 2176 (allowed 0)
    read-modify-write distance: FAIL

With the groups kept, no register of any bank is beyond 12 um at any stage from placement on, and the worst
is 6.3 um.

Global route at 62%
-------------------

================================================  ============  ============  =========  ===============
62% (core 163.890 x 126.090 um)                   first route   route stage   setup ps   beyond 12 um
================================================  ============  ============  =========  ===============
r23, released (guides empty)                      3 on 3 edges  5 on 5        +7.1       1,088, 123.1 um
A. guides keep their registers                    8 on 8        8 on 8        +3.1       0, 6.3 um
A, guides 8.7 um deep, ``EXCLUSIVE``              552 on 496    not routed    +4.9       0
A, guides 8.7 um deep                             600 on 529    not routed    +21.1      0
A, routability aim 0.85                           12 on 12      not routed    +16.7      0
B. A, channels held to 70%, density 0.70 (taken)  0             0             +26.3      0, 6.3 um
================================================  ============  ============  =========  ===============

The route stage's own figure comes from its fresh global route ahead of detailed routing. After the repairs'
incremental route the grt stage of A ended 2 tracks over, and B's ended clean.

With the registers at their banks, run A's overflow moved. The crossing over bank 2 is gone. What remained were
single tracks in the middle band (the retire bitmap at x = 23 to 29 um, y = 49 to 53 um, and x = 82.7 um), in
the ack strip under bank 5 beside an M5 strap pair at x = 110 um, at the top of bank 4's guide, and at the
context table's west edge. Deeper guides that fill the 19.4 um channels keep every other cell out of the
channels and flood the top of the count row with vertical wires (441 and 489 edges). A lower routability aim
did not help either.

The cell density by 8 um bins showed the cause of A's single tracks: the middle band stood at 70 to 76% while
the child row's channels, held to 55% during global placement, were only 13 to 43% full. Holding those
channels (and the east strip) to 70% rather than 55% lets the placer aim at 0.70 rather than raise its aim to
0.73, which spreads the middle band. The global route then ends with no edge over its adjusted capacity, in its
own rounds and after repair, and the route stage's own global route is clean as well.

.. image:: congestion_r25_62.png
   :alt: global route congestion of the taken 62% layout: no edge over capacity

Run B's global route (``make congestion-picture``). The heat map comes from a second global route of the
stage's DEF by the open router, with the flow's layers and reserve; the markers would be the flow's own edges
over capacity, and there are none.

The settings taken are in ``flow/settings_compact.tcl``. The sign-off of this layout is in
``runs/r27_compact_signoff.rst``, and the attempts at 64% on this basis in ``runs/r26_compact_64.rst``.

The other configurations keep their guides empty, since their final DEFs are frozen. The report on their
released layouts finds 891 of 2,176 registers beyond 12 um in the 1.0 GHz block (r14), 999 in the grade (r17)
and 849 of 2,192 in the derivative (r20), so it runs only in the compact outline's checks.
