r01: first synthesis and the choice of INFLIGHT
===============================================

The plan sets INFLIGHT to 16 and allows 8 after the first synthesis, keeping the value whose cell count
lies nearer the planned 50,000. We synthesized the full RTL (commit 9d5257d) at the slow corner with
registers kept, once for each value.

=========  ======  =========  ==================  ======================
INFLIGHT   Cells   Registers  Cell area (um2)     Worst slack (estimate)
=========  ======  =========  ==================  ======================
16         62,201  14,513     14,584              -342 ps before repair
8          49,484  12,441     12,610              -343 ps before repair
=========  ======  =========  ==================  ======================

The synthesis log, for 16::

    cells 62201
    registers 14513
    area 14583.994

Most of the difference is the retire state (done, aborted and armed bitmaps and their per-context
logic), which halves with INFLIGHT. 49,484 lies 516 cells from 50,000 and 62,201 lies 12,201 away, so
INFLIGHT is 8. The count banks then become ``fakeregfile_64x64`` and the macro area falls from 5,764 to
5,385 um2. A later synthesis of the same RTL at 16 in the flow gave 63,172 cells.

The negative slacks are the tool's estimate with ideal clocks and no buffering on high-fanout nets
(``slacks are by ideal clocks and wires by fan-out alone, before any repair``); its estimate with repair
was met by 2 to 5 ps. Placement confirmed this (r02).
