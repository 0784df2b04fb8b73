r14: spare cells and closing sign-off, release 1.2
==================================================

Release 1.2 adds spare cells to the base layers (``doc/spec.rst``, section Spare cells) with the RTL
(fefbb37), the outline, the macro places, the pin order and the locked bench unchanged; every change is in
the flow and its settings (commits d28d990 to c6d9778). The layout of commit c6d9778 (views renewed in
e4dd0ae) was built from synthesis and signed off with ``make signoff SIGNOFF_FLAGS=--record`` in 22 minutes:
the project's own checks passed (scan shift, four-state reset, Vt share, clock skew and tree transition,
spare report, floorplan, latency on the routed netlist) and sign-off ended ``SIGNOFF PASS`` (30 passed; not
applicable: frozen, antenna, levels, record), writing ``runs/signoff.csv``.

=====================================  ====================  ====================
Figure                                 r13 (release 1.1)     r14 (release 1.2)
=====================================  ====================  ====================
setup slack, func, SS                  +38.8 ps              +34.9 ps
hold slack, SS / FF                    +17.6 / +1.9 ps       +17.3 / +1.3 ps
setup / hold slack, shift, SS and FF   +3,574 / +1.9 ps      +3,597 / +1.3 ps
port registers from the mean, SS       14.9 ps               28.2 ps (own check; limit 50)
clock-pin slew, TT                     35.4 ps               36.0 ps
worst clock-tree pin, SS (own check)   58.1 ps               56.9 ps
clock skew over all flops, SS          40.0 ps (own check)   42.9 ps (own check)
router violations, DRC markers         0, 0                  0, 0
placed cells, cell area                58,098, 8,990 um2     58,542, 9,044 um2
of them spare cells                    none                  676
utilization, final (make vt-share)     63.4%                 63.6%
SLVT share                             2.2%                  1.4%
wire length                            536.4 mm              539.4 mm
power on the workload (estimate)       109.3 mW              109.3 mW
standard cells (total less macros)     12.91 mW              12.95 mW
clock tree (sign-off's clock power)    3.74 mW               3.78 mW
registers / logic (sign-off's groups)  n/a                   5.62 / 3.54 mW
static drop VDD                        0.97%                 0.97%
hold-repair cells (make hold-census)   607                   686, and 7 delay cells at scan inputs
global-route overflow, flow            2 tracks on 2 edges   1 track on 1 edge
=====================================  ====================  ====================

Release 1.1's targets still hold: 686 hold-repair cells (at most 2,000), 5 of them on scan shift paths (at
most 500), standard-cell power 12.95 mW, 10.4% under release 1.0's 14.45 mW (at least 10%), and every locked
limit. The worst setup path is the retire stage's oldest pointer into its run mask (+34.9 ps), with a count bank's read into its read-modify-write registers next (+39.2 ps); no path
ends within 10 ps of the limit but the hold ends that the repair works up to its 2.6 ps margin, as in r13.

Spare cells (``make spare-report``)
-----------------------------------

676 cells in 52 clusters of 13, all free and fixed, every cluster usable; the largest distance from a
register to a usable cluster is 21.01 um (``u_tracker.i4_word[116]`` to cluster c51), against 25 um. The
spares draw 0.018 mW of the 12.95 (sign-off's ``power/instances.tsv``). The 52 flops sit on the leaves of
their nearest registers (``build/armavir_rte/cts/spare_clocks.txt``): two on the ungated clock (clusters c20
and c50), the others behind clock gates.

Trial layouts
-------------

Each trial is the flow to the final layout in a copy of the working tree, then sign-off's power check
(``signoff run --only power``). Standard-cell power and the clock tree's share of it at TT in mW; clock
buffers as the tree builder made them; the flow's global-route overflow; setup at SS on the flow's own
extraction after its ECO, in ps.

===============================================  ========  =======  ========  ========  =======
Trial                                            Std-cell  Clock    Clock     Overflow  Setup
                                                 power     tree     buffers   (edges)   (flow)
===============================================  ========  =======  ========  ========  =======
release 1.1 layout (r13, sign-off figures)       12.91     3.74     1,130     2         +32.6
A: spares, their flops sinks of the tree         13.22     3.96     1,130     2         +38.0
A, tie nets held to M2 and M3                    13.29     4.04     1,301     4         +43.3
A, spare flops' clock pins on the low tie        stopped   n/a      n/a       n/a       n/a
B: spare flops join their nearest register's     13.20     3.98     1,320     n/a       +42.2
leaf after the tree is built
B, skew bound 55 ps                              13.24     4.02     1,345     2         +44.0
B, ``area_per_power`` 3                          12.99     3.81     1,219     1         +29.9
B, placement density 0.70 (taken)                12.95     3.79     1,078     1         +21.2
===============================================  ========  =======  ========  ========  =======

The trial with the spare flops' clock pins on the low tie stopped at the flow's setup check, which found 52
unclocked register pins.

What decided:

* The spares themselves cost little: 0.066 mW as sinks of the tree, 0.018 mW on their neighbours' leaves.
  Tying their clocks off is not open, since an unclocked register fails the flow's and sign-off's
  constraint checks.
* With the clusters fixed in the rows before global placement, placement at density 0.60 spread the registers,
  and the tree took 1,300 to 1,350 buffers where release 1.1 had 1,130. At 0.70 the registers pack closer and
  the tree took 1,078 (tree 0.20 mW, standard cells 0.25 mW less than B), which holds release 1.1's power
  target with 0.06 mW to spare. Release 1.1's trials showed the same direction (r12: 12.93 against 13.07 mW at
  0.70). It costs setup: +21.2 ps on the flow's extraction and +34.9 ps at sign-off, against +38.8 in r13.
* The power price at 3 also met the target, by 0.01 mW, which is within the scatter of one placement;
  a larger skew bound made the tree larger.

The first sign-off of the chosen layout found two faults that the ECO stage now mends:

* The own clock-tree check found 68.5 ps at SS on the five leaf buffers of one retire clock gate (ICGx3);
  the ECO stage now upsizes the driver of any clock net over 62 ps on its extraction (ICGx3 to ICGx4 here;
  56.9 ps after).
* Shift-mode hold at the scan inputs: the ECO swaps each scan input's port buffer for a delay cell, but
  seven chains now start far from their ports (``scan_in[8]`` 192 um), where the delay cell gave up to 484 ps
  of transition (sign-off's electrical check failed ``scan_in[8]``). Sizing those cells up again left
  ``scan_in[14]`` 12.2 ps short of hold at SS in shift. The stage now keeps the buffer where the delay cell
  would break the limit and puts the delay cell beside the chain's first flop (7 of 16 inputs).

Hold cells (``make hold-census``)
---------------------------------

==========  ===========  ============  =====  =======  ===============================================
Class       Clock tree   Global route  ECO    Total    Cells
==========  ===========  ============  =====  =======  ===============================================
scan shift  5            0             0      5        HB1xp67 3, HB2xp67 2
macro       561          7             3      571      HB1xp67 432, HB2xp67 73, HB3xp67 66
port        2            2             0      4        HB1xp67 4
functional  75           30            1      106      HB1xp67 59, HB2xp67 40, HB3xp67 7
total       643          39            4      686
==========  ===========  ============  =====  =======  ===============================================

The census counts the repair's cells; the seven delay cells that the ECO puts beside the first flops of seven
scan chains (``scan_hold*``) come on top. Macro inputs take more than in r13 (571 against 274), mostly on the
register files' ``wdata_in`` (520); the cause was not measured, and the total stays far under the target.

Global-route usage (``make grt-usage``)
---------------------------------------

The final placement routed afresh. Usage in percent of each layer's capacity, M2 to M7:

==================  =====================================  =====================================
Place               r14, flow reserve                      r14, probe (+5 points)
==================  =====================================  =====================================
context pin edge    11.2 70.6 20.5 55.8 13.1 58.4          12.3 74.6 21.9 59.4 14.0 62.2
count bank 1        0.4 0.5 0.3 6.0 34.0 10.1              0.4 0.6 0.4 7.1 36.4 11.6
west band           28.0 46.7 60.1 31.1 50.4 30.6          30.2 50.1 63.3 33.1 54.1 32.9
==================  =====================================  =====================================

Routed afresh the overflow is 2 tracks with the flow's reserve and 11 with the probe (r13: 5 and 7); the
tightest area is now beside child bank 5's pin edge, at (112.9, 122.0) um. The flow's own global route,
which reroutes incrementally after repair, ends at 1 track on 1 edge with physical tracks free; detailed
routing is clean. The item stays open in ``signoff/pending``.

Port hold at FF (``make port-slack``)
-------------------------------------

The least hold slack at FF at each input interface: south (ack data) +6.8 ps, east (lane ready) +12.3 ps;
outputs at least +45.7 ps.

Release run
-----------

Commit 244a394 was cloned beside the locked folder with ``build/`` empty and built and signed off with
``make signoff`` (synthesis to GDS, the views, the project's own checks, the latency run, then the whole
sign-off) in 22 minutes. Its final DEF is byte for byte the one signed off above, and the run ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       5 of 5 items passed, 66 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS armavir_rte: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run``) on another clean clone of the same commit passed in 8.4 minutes.
