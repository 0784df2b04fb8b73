r13: closing sign-off and release 1.1
=====================================

The layout of commit 6c060bb (flow settings of r12, timing views renewed in 8104fdd) was built from
synthesis with ``build/`` empty and signed off with ``make signoff SIGNOFF_FLAGS=--record``; the run ended
``SIGNOFF PASS`` (30 passed; not applicable: frozen, antenna, levels, record) and wrote ``runs/signoff.csv``.
The release run (below) repeated it from a clean clone of commit 9be966b beside the locked folder.

=====================================  ====================  ====================
Figure                                 r10 (release 1.0)     r13 (release 1.1)
=====================================  ====================  ====================
setup slack, func, SS                  +57.6 ps              +38.8 ps
hold slack, SS / FF                    n/a / +9.5 ps         +17.6 / +1.9 ps
setup / hold slack, shift, SS and FF   +3,603 / +9.5 ps      +3,574 / +1.9 ps
port-register skew from the mean, SS   13.5 ps               14.9 ps
clock-pin slew, TT                     34.4 ps               35.4 ps
worst clock-tree pin, SS (own check)   56.6 ps               58.1 ps
clock skew over all flops, SS          29.7 ps               40.0 ps (own check)
router violations, DRC markers         0, 0                  0, 0
placed cells, cell area                64,157, 9,515 um2     58,098, 8,990 um2
utilization, final (make vt-share)     65.7%                 63.4%
SLVT share                             1.7%                  2.2%
wire length                            545.8 mm              536.4 mm
power on the workload (estimate)       110.8 mW              109.3 mW
standard cells (total less macros)     14.45 mW              12.91 mW
clock tree (sign-off's clock power)    5.22 mW               3.74 mW
static drop VDD / VSS                  0.97% / 0.92%         0.97% / 0.92%
exceptions, excepted endpoints         11, 118               11, 118
mutants caught (all, control)          30 of 30, 20 of 20    30 of 30, 20 of 20
=====================================  ====================  ====================

The worst setup path is a count bank's read: count bank 4's ``rdata_out[45]`` into ``a4_data[63]``
(+38.8 ps), the same kind of path as in r10. The worst hold end at every corner is
``u_lookup.i3_data[24]`` into ``u_expander.i4_data[24]`` (+1.9 ps at FF): the repair works each end up to
its 2.6 ps margin on the estimate, so ends just above the limit are expected, and the repair on extracted
parasitics (the ECO) leaves none below it. Port hold at FF is the same: the ack data inputs end at +3.8 ps
(r10 +10.2 ps, with a 10 ps margin).

Hold cells (``make hold-census``, with sign-off's ``power/instances.tsv`` of this run)
------------------------------------------------------------------------------------------

==========  ===========  ============  =====  =======  ===============================================
Class       Clock tree   Global route  ECO    Total    Cells
==========  ===========  ============  =====  =======  ===============================================
scan shift  6            0             0      6        HB1xp67 4, HB2xp67 2
macro       271          3             0      274      HB1xp67 166, HB2xp67 91, HB3xp67 17
port        26           0             0      26       HB2xp67 3, HB3xp67 21, HB4xp67 2
functional  288          13            0      301      HB1xp67 141, HB2xp67 104, HB3xp67 41, HB4xp67 15
total       591          16            0      607
==========  ===========  ============  =====  =======  ===============================================

Macro inputs: 274 cells in 226 chains (178 of one cell, 48 of two), against 1,040 in r10; 256 of them on
the register files' ``wdata_in``.

Standard-cell power on the workload at TT, in mW:

===========  ========  =========  =======  ======  ==============
Group        Internal  Switching  Leakage  Total   r10 total
===========  ========  =========  =======  ======  ==============
clock tree   1.278     2.454      0.008    3.740   5.219
registers    5.168     0.419      0.036    5.623   5.605
hold cells   0.010     0.023      0.000    0.033   0.170
logic        0.946     2.511      0.054    3.511   3.459
total        7.402     5.407      0.098    12.907  14.452
===========  ========  =========  =======  ======  ==============

The macros' clock pins (``make clock-skew``, func): mean arrival 212.9, 153.1 and 119.6 ps at SS, TT and
FF, against the flops' 240.7, 173.1 and 135.2 ps, so the macros are clocked 27.8, 20.0 and 15.6 ps early on
average and up to 58.6 ps at SS.

Hold margin on this layout (``make hold-margin``)
-------------------------------------------------

Of 26,032 endpoints within 100 ps of the hold limit at FF on the global route's estimate, 1,425 lie within
15 ps; extraction finds 415 of them worse, with (estimate - extracted) at -0.54 ps at the median, 5.23 ps at
the 99th percentile and 6.17 ps at most. That would give a margin of 5.3 ps on this layout against the 2.6
ps derived on r10's. A trial at 5.3 ps (r12) gave 860 hold cells, the same power and 14 ps less setup
slack, so the flow keeps 2.6 ps and leaves the tail to the ECO; ``doc/spec.rst`` (section Clocking) says
so.

Global-route usage (``make grt-usage``)
---------------------------------------

The final placement routed afresh, with the flow's reserve and with every layer's reserve five points
higher (the margin probe). Usage at the three tightest places, in percent of each layer's capacity:

==================  =====================================  =====================================
Place               r10, flow reserve, M2 to M7            r13, flow reserve, M2 to M7
==================  =====================================  =====================================
context pin edge    12.6 70.7 19.6 55.8 12.9 57.8          10.1 68.2 17.6 54.1 11.7 55.9
count bank 1        0.2 0.8 0.3 3.6 39.2 4.9               0.4 1.0 0.3 7.6 34.5 9.3
west band           26.8 47.8 57.1 32.4 47.3 31.5          26.3 43.9 57.1 28.7 47.4 28.1
==================  =====================================  =====================================

==================  =====================================  =====================================
Place               r10, probe (+5 points), M2 to M7       r13, probe (+5 points), M2 to M7
==================  =====================================  =====================================
context pin edge    13.7 74.2 20.5 59.0 14.1 61.2          10.6 71.5 19.5 58.1 12.4 60.6
count bank 1        0.2 0.6 0.3 3.5 41.2 5.4               0.2 0.9 0.3 8.1 37.0 10.0
west band           28.9 51.3 60.3 34.4 50.8 33.7          28.3 46.9 60.5 30.8 50.7 30.0
==================  =====================================  =====================================

Overflow when routed afresh: r10 2 tracks (flow reserve) and 3 (probe); r13 5 and 7. The flow's own global
route, which reroutes incrementally after repair, ends at 2 tracks on 2 edges (r10: 0). The usage is gcell
edge based and does not subtract blockages. The item is open (``signoff/pending``; r12, section Global
route).

Port slack (``make port-slack``, sign-off's parasitics), func, ps
-----------------------------------------------------------------

=============  ============  ===========
Interface      Setup, SS     Hold, FF
=============  ============  ===========
west, in       +66.7         +7.2
west, out      +115.0        +57.9
east, in       +106.9        +15.8
east, out      +100.7        +46.7
south, in      +129.7        +3.8
south, out     +100.2        +68.2
=============  ============  ===========

Against the layout at SS (``make views-ports``) the SS Liberty model agrees within 3.0 ps on every setup
and hold figure at each interface's worst pin, and within 18.3 ps at every input pin (``in_valid`` hold);
with the constraints' derates on its clock-to-output arcs it lies within 2.8 ps at every output.

Release run
-----------

Commit 9be966b was cloned beside the locked folder with ``build/`` empty and built and signed off with
``make signoff SIGNOFF_FLAGS=--record`` (synthesis to GDS, the views, the project's own checks, the latency
run on the routed netlist, then the whole sign-off), in 27 minutes; it ended ``SIGNOFF PASS`` (30 passed;
not applicable: frozen, antenna, levels, record), and the ``runs/signoff.csv`` it wrote equals the committed
one. ``signoff run --release`` then judged the same layout once more, in 18 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       5 of 5 items passed, 62 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS armavir_rte: 31 passed; not applicable: frozen, antenna, levels

The release bars pass. The project's own open item, the flow's global-route overflow, is not one of
sign-off's checks; it stands in ``signoff/pending`` and in the README as open. CI (``.ci/run`` on a clean
clone of 9c5cbfd, with an empty HOME) passed in 9.5 minutes.
