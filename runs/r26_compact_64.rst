r26: the compact outline at 64% with the loop at its banks
===========================================================

With each count bank's read-modify-write registers held at its pins and the global route at 62% clean
(``runs/r25_compact_loop_at_banks.rst``), 64% was tried again with the same arrangement and its guards: core
161.298 x 124.200 um (die 21,285 um2), channels of 18.88 um in both rows (at least 14 um), lane pins over
54.8 um of the east edge, spare keep-outs from the placed context table, and the pin order generated for the
outline. Each run is ``make grt OUTLINE=compact`` with r25's settings and six threads. 64% is taken only if its
global route ends without overflow and its timing at global route is nearly met. Each attempt answers the
previous map.

=======================================================  ============  ============  =========  ============
64% (core 161.298 x 124.200 um)                          first route   after repair  setup ps   beyond 12 um
=======================================================  ============  ============  =========  ============
1. r25's arrangement                                     21 on 21      11 on 11      +16.3      0
2. guides reach 4 um above the banks                     5 on 5        1 on 1        +3.0       0
3. as 2, east strip held to 55%                          6 on 6        1 on 1        +9.7       0
=======================================================  ============  ============  =========  ============

Attempt 1 overflowed at the top of the count row (``congestion_r26_64_1.png``). Ten of its 20 edges lay at
y = 38.2 to 39.9 um by banks 3, 4 and 5's guides, nine of them vertical edges carrying those banks' own nets
out of the 6 um guides towards the middle band. The guides end at the banks' top edge, so all 272 registers of a bank sit
beside the macro and every net to the slot, the crossbar and the retire bitmap leaves through the guide's top.
Bank 0's guide at the west core edge was over in the horizontal direction, on an edge that mostly carries that
bank's own nets.

Attempt 2 let the guides reach 4 um above the banks (``count_guide_rise``, within 12 um of the pin edge for
every register). The vertical exits cleared, and five single tracks remained
(``congestion_r26_64_2.png``): two at the context table's pin edge where only M6 passes (capacity 7, y = 51.9
and 55.3 um, the tightest area at 105%), one in the ack strip under bank 3, one just above the count row at
x = 77.5 um, and one in the retire bitmap in the west middle band.

The context table's edges carry the expander's row registers and the table's own nets, and the east strip had
been held to 70% with the child channels. Attempt 3 held the east strip to 55% again (``east_strip_density``).
The pin edge cleared, but the tightest area moved to the table's west edge at y = 55 to 57 um (capacity 7),
and the retire bitmap, the ack strip under banks 3 and 4 and bank 0's guide stayed or came back, six tracks in
all (``congestion_r26_64_3.png``).

.. image:: congestion_r26_64_2.png
   :alt: global route congestion at 64%, attempt 2: five edges one track over

Three attempts at 64% ended over, so 62% stays. What limits 64% is spread thin rather than one crossing: at
2.6 um less width and 1.9 um less height, the middle band between the macro rows, the context table's edges
(only M6 crosses a table) and the 10 um ack strip each run at their last track, and relieving one of them
moves the last track to another. The timing at global route was near, +3.0 to +16.3 ps.

Not run: detailed routing and sign-off at 64%, since no attempt reached a clean global route.
