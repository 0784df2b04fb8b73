r07: global routing without overflow
====================================

Global routing of r06 ended with 99 tracks over the adjusted capacity, all of it horizontal, and detailed
routing started from there (it finished clean, as it had at 81 in r02). The edges over capacity, counted on
a 10 um grid from the first global route's congestion report::

    r06, first global route (92 edges)        x  20   30   40   60   90  160
    y 120                                         1
    y 110                                         1
    y 100                                         7
    y  90                                        10    8
    y  80                                         4   20    2   14
    y  70                                         4    3    1    5
    y  50 to 60                                                           7
    y   0                                                         2

Most of it sat in the west half of the middle band, in two places. The 128 ``in_data`` pins were packed on
M4 alone at the least pitch, so they took only 12 um (80.0 to 92.2 um) of the west edge and the tracks
behind them. Behind the pins, the band held the retire logic at 60 to 70% cell area, and the placer had
also filled the channel between the west core edge and child bank 0 to 60%, in front of that bank's pins
(most nets at the hot edges belonged to ``u_completion.u_retire`` and the flat logic around it). A smaller
spot sat in the east strip, in front of the parent and context tables' pins.

The fixes, all in one run:

* each interface's pins are spread evenly over its stretch of edge, neighbouring bits on alternate layers
  (M4 and M6 on the west and east, M5 and M7 on the south and north), so ``in_data`` now spans 74.1 to
  105.6 um;
* global placement is routability driven, aiming at 90% of the routing capacity;
* during global placement the five channels of the child row and the east strip are held to 55% cell
  density by partial blockages, taken away before legalization because the taps stand inside them;
* the tracks held back from global routing are set by layer: 30% on M2 and M3, which carry the cells'
  pins, and 15% on M4 to M7, in place of 25% on all;
* global routing is given its rounds explicitly, since without them it stops early once every edge over its
  adjusted capacity still has real tracks free.

==================================  =================  =================
Figure                              r06                r07
==================================  =================  =================
overflow, first global route        99 tracks          0
overflow, after repair              46 tracks          0
tightest area                       over 100%          99%, (23.9, 58.1) um
wire length, global route           693.1 mm           684.3 mm
M7 demand, share of its capacity    99.0k, 24.4%       103.3k, 22.2%
router violations                   0                  0
==================================  =================  =================

The margin is small. Runs beside this one that changed the placement a little each left one to ten tracks
over, at the same three kinds of place: the east strip over the context table's pin edge (about 104% of what
detailed routing can fill), over count bank 1, and in the west band. Those runs were: the scan-input delay
cells put in at placement rather than by the ECO (1 track), a 4 um strip cleared of cells in front of the
parent table's pins (6 tracks), a routability aim of 85% (3 tracks), a 14 or 16 um east strip (1 and 2
tracks), and 10%, 12% or 5% held back on M4 to M7 (1, 1 and 2 tracks). The east spot is structural: the 512
lane wires reach the east pins over the context table, where M6 is the only horizontal layer free of the
macro. The flow is repeatable at its fixed thread count, so the closing layout keeps this result, but a
change ahead of global routing should be judged there first.
