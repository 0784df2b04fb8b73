r33: the 1.0 GHz block's clock tree on release 1.8's clean-routed placement
============================================================================

Run r31's c2m, the 1.0 GHz block with the context table's read-data guide and a spare keep-out between count
banks 1 and 2, routed clean at every stage and signed off, but drew 13.27 mW of standard-cell power at TT against
13.2 mW. 0.22 mW of its 0.32 mW over release 1.2 came from the clock buffers: the tree builder made 1,232 of them
for c2's placement and 1,031 for c1's, which differs only by the keep-out. This record finds where those buffers
stand and why, and covers the three layouts built against that cause on c2's placement, on the frozen RTL, the
released outline (die 176.796 x 136.890 um), pin order and locked limits.

Every layout and probe below is the flow from the working scripts of commit 9ba897d with six threads, in a copy of
the tree whose settings are c2m's (r31: scan swap keeping each flop's group, macro clock step bounded at 40 ps,
channels at 70%, the east strip at 55%, the read-data guide, the spare keep-out at x = 40.0 to 61.1, y = 24.0 to
36.0, hold margin 4.6 ps) and differ only as the tables say. Up to the clock tree stage each of them is c2's
placement, built again byte for byte. Overflow counts the tracks over the adjusted capacity, each on its own gcell
edge; none of the edges below was short of physical tracks.

Where the extra buffers stand
-----------------------------

c1 and c2 were rebuilt to the clock tree stage (``cts.odb``, both as in r31) and their clock networks read from
the clock port through buffers and clock gates. A leaf buffer drives registers; a trunk buffer drives buffers,
clock gates or the 34 macro clock gates. Sinks per leaf and spans are of the buffer-driven leaf nets; the span is
the width plus height of the box around a leaf's registers. The released layout (r14) is beside them. The counts
are those of the stage's saved layout, after the macro clock step; the trial table below counts right after the
tree builder, so its single-gate figures differ by a few.

==============================================  ==============  ==============  ==============
Clock tree stage                                r14             c1 (r31)        c2 (r31)
==============================================  ==============  ==============  ==============
clock buffers                                   1,078           1,031           1,232
of which above every clock gate (trunk)         209             212             431
of which below a clock gate                     869             819             801
leaf buffers that drive registers               830             786             811
registers per leaf, median / 90% / largest      12 / 20 / 38    12 / 20 / 40    12 / 20 / 41
leaf span, median / 90% (um)                    13.4 / 29.8     10.4 / 30.7     9.7 / 29.4
buffers whose only load is one clock gate       9               27              146
BUFx2 / BUFx3 / BUFx6f / BUFx8 / BUFx12f        321 / 351 /     312 / 379 /     541 / 361 /
                                                259 / 11 /      232 / 14 /      220 / 24 /
                                                108             80              71
levels (root at 1)                              1 to 7          1 to 8          1 to 8
==============================================  ==============  ==============  ==============

The registers' clusters are the same in both: the same sizes, the same spans, and the log's fanout
distribution of the sink clusters (over the 12,476 register and macro clock pins) has 975 nets in c1 and
1,002 in c2, with 37 and 38 of a single load. The 201 extra buffers stand in the trunk, 219 more of them above
the clock gates: 146 BUFx2 each drive a single clock gate, where c1 hangs three to five gates on one BUFx6f or
BUFx3. By gate: 41 of the 64 context registers' gates (``u_ingress.g_context[*]``, 17 registers each), 37 of the
64 flag gates (``u_tracker.g_flags[*]``, 8 each), 27 retire-bitmap gates and 24 count-bank gates. They stand
across the middle of the core, where those gates stand (80% of them within x = 32 to 118 um, y = 37 to 119 um),
and not at the keep-out (``runs/clock_tree_r33.png``, middle panel). They are not delay pads: in c2 the context gates with a
buffer of their own and those that share one are clocked within 3 ps of each other (231.0 and 233.6 ps on the
placement's estimate at SS) and have the same delay from gate to registers (40.5 and 40.0 ps).

The tree builder's log does not say why the gates' clusters split. In both it names the slew aim of 50 ps at the
registers as the bound on its leaves, keeps back 47 to 49 ps for routing, which takes up the whole
45 ps limit, and ends with a skew of 26.5 ps (c1) and 21.4 ps (c2). A trial of the tree step alone on
the saved placements (the flow's own commands up to ``clock_tree_synthesis``, the spare flops off the tree as in
the flow) gives the same trees exactly, and shows how the count responds:

=======================================  ======  ======  ======  ======  ======
Tree builder's buffers (single-gate)     r14     c1      c2      c4      b3
=======================================  ======  ======  ======  ======  ======
as in the flow                           1,078   1,031   1,232   1,108   995
                                         (4)     (25)    (146)   (47)    (24)
registers per leaf at most 20            1,139   1,111   1,154   1,189   1,072
                                         (1)     (13)    (7)     (16)    (12)
registers per leaf at most 24            1,174   1,135   1,144   1,071   1,091
registers per leaf at most 28            1,155   1,051   1,120   1,053   1,011
leaf span at most 25 um                  1,412   1,308   1,472   1,279   1,274
bound 40 ps in place of 45 ps            1,201   1,012   1,191   1,138   1,000
no BUFx2 in the tree's cells             1,068   1,025   1,117   994     988
macro clock gates off the register tree  n/a     956     1,077   1,001   958
                                                 (15)    (30)    (37)    (20)
=======================================  ======  ======  ======  ======  ======

c4 and b3 are r31's and r29's placements. Every change to the builder's inputs moves the count by up to 200
buffers in either direction, placement by placement. On c2's placement two changes take the single-gate buffers
from 146 to 8 or fewer, or to 30: a bound on the registers per leaf (at 20, 24 or 28), and keeping the macro clock
gates off the register tree while it is built (the flow's clock tree stage, last row), which also gives the
smallest tree on each of the four placements where it was run. On the other placements, with 4 to 47 of them,
both leave 1 to 37.

The cause, as far as the runs can name it: the sinks are the clock gates of the context registers, the flag
registers, the retire bitmap and the count banks, in the middle of the core; the builder's rule is the
clustering of the trunk, whose lowest level takes those gates together with the 34 macro clock gates, each
behind a strong buffer and its macro pin's 25 fF, about 60 ps from gate to pin at SS, which the builder balances
against the registers. With the macro clock gates in that level the builder gave c2's gates a cluster each; with
them out it did not, on c2's placement nor on three others. The builder's own reason stays unread, since its log
reports only totals.

The three layouts
-----------------

=============================================  ===============  ===============  ===============  ===============
Layout (c2's placement)                        c2m (r31)        d1               d2               d3
=============================================  ===============  ===============  ===============  ===============
change from c2m                                none             registers per    d1 and the       macro clock
                                                                leaf at most     gates'           gates on a
                                                                20               drivers two      tree of their
                                                                                 sizes larger     own, 60 ps
                                                                                 for a move       ahead
clock buffers (all)                            1,232            1,154            1,154            1,125
of which single-gate                           146              8                8                30
macro clock levels moved / root delays         49 / n/a         8 / n/a          22 / n/a         n/a / 2
levels (root at 1)                             1 to 8           1 to 7           1 to 7           1 to 10
clock group, flow's estimate at SS (mW)        6.32             5.89             5.90             5.92
flops' skew on the estimate: tree / moved      23.8 / 39.3      26.9 / 41.6      26.9 / 36.0      22.7 / 22.8
hold-repair cells (at macro inputs)            783 (n/a)        1,314 (887)      1,193 (690)      519 (356)
overflow, grt stage / after repair             0 / 0            0 / 0            0 / 0            1 / 0
overflow, route stage's own global route       0                1                0                2
setup, flow's worst at grt / final             +22.7 / +35.9    +20.4 / +23.1    +14.1 / +24.9    +21.3 / +35.0
standard-cell power, TT (sign-off)             13.27            12.94            12.91            12.97
of which clock tree (buffers and gates)        4.01             3.66             3.68             3.74
registers beyond 12 um                         0 (6.3 um)       0 (6.3 um)       0 (6.3 um)       0 (6.3 um)
=============================================  ===============  ===============  ===============  ===============

d1
  The registers per leaf bounded at 20, the 90th percentile of the released tree's own leaves
  (``clock_cluster_size``). The single-gate buffers are gone and sign-off's power check
  (``signoff run --only power``) gives 12.94 mW, 0.33 mW under c2m. But with smaller leaves the nets above
  the macro clock gates are weaker: 31 of the macro clock step's moves were refused for a slew over 50 ps at
  the gate, only 8 levels moved, and 887 hold cells went to macro inputs, 1,314 in all.
d2
  d1 with the moved gates' new drivers allowed two larger sizes, as in the grade, the derivative and the compact
  outline (``macro_clock_upsize 2``). 22 levels moved; 18 moves were then refused for the registers' skew over
  40 ps, since a larger driver clocks its other registers earlier. 690 hold cells at macro inputs, 1,193 in all.
d3
  c2m with the macro clock gates off the register tree while it is built and on a tree of their own after
  (``macro_clock_tree 60``, ``flow/macro_tree.tcl``): the gates get a tree from the clock port, built for the
  least spread, and the register tree takes two BUFx12f at its root so that the macro pins' mean arrival lies
  62.6 ps before the registers' mean (244.4 against 307.0 ps). The register tree then has 1,077 buffers and 30
  single-gate ones; the macro tree 11 buffers, the gates' own 34 and the root's three. The flops' skew stays at
  the tree's own 22.7 ps, and the macros' inputs take 356 hold cells. ``make signoff`` in the copy passed all
  31 checks (``SIGNOFF PASS``, 31 passed), with setup +40.3 ps at SS, hold +4.1 ps at FF, the flops 22.7 ps apart
  at SS (own check), clock slew 60.1 ps at SS and 37.7 ps at TT, 12.97 mW of standard-cell power, SLVT 1.5%, drop
  0.97% and 0.92%, 689 spares within 21.1 um, and it derives a hold margin of 3.2 ps, inside the 4.6 ps in use.
  Its global route ends one track over on one edge at the stage: H, capacity 7, usage 8, at (161.9, 82.1), on
  the context table's pin edge (``runs/congestion_r33_block_3.png``). Its eight nets are seven signal nets among the
  staging registers, the table's pins and unnamed gates in the strip, and the clock net below lane 1's head-buffer
  gate (``g_lane[1].u_buffer.u_head_gate``), whose BUFx12f stands in the strip at (164.4, 82.1) and drives
  leaves on both sides of the table, two of them at x = 127.5 um, so that it crosses the table at its pin edge;
  after repair the route is clean. d3's register tree reaches 8 to 10
  levels, two of them the root's delays.

d3's ``make signoff`` in its copy, 22 minutes, alongside the first release run of run r34::

    figures: ... synth_cells=50185 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9044.2
      wire_length_um=5.3551e+05 power_mw=109.31 period_ns=1 setup_slack_ns=0.040289 hold_slack_ns=0.004074 ...
    SIGNOFF PASS armavir_rte: 31 passed; not applicable: frozen, antenna, levels

Each of the three misses one row: d1 and d2 the hold-repair cells (1,000 at most), d3 the global route at the
stage. The three attempts are spent, so the 1.0 GHz block keeps its released layout (final DEF
``1eedace0...6b``), its settings leave ``clock_cluster_size`` and ``macro_clock_tree`` empty, and the global
route stays in ``signoff/pending`` with d3 as the best figure. The congestion pictures of d1 and d2
(``runs/congestion_r33_block_1.png``, ``runs/congestion_r33_block_2.png``) show no edge over.

Probes at the clock tree and global route stages
------------------------------------------------

Before and between the layouts, the flow's clock tree and global route stages were run alone on the saved
placements, 32 times on c2's placement and 34 times on c1's, c4's and b3's, to read how the tree, the macro
clock step, the hold cells and the global route respond. None of them was signed off or taken. The global
route of c2's placement is on the edge of capacity: 17 of the 32 ended one or two tracks over at the stage, at
18 places (the count-bank channels at x = 67 to 121 um, y = 6 to 23 um; bank 1's guide once; the band at
y = 47 um and at y = 82 to 87 um; the context table's pin edge twice), 15 ended clean, and which ones do follows
no setting. In the table,
hold cells are those of the tree and global route stages; the power is the flow's estimate of the clock group
at SS with default activity, which ranked c2m above d1 as sign-off did but is not a sign-off figure.

=======================================================  =========  ======  =============  =======  =======  =======  ======
Probe on c2's placement                                  buffers    single  skew tree /    hold     grt      setup    clock
                                                                    gate    moved (ps)     cells    over     grt      (mW)
=======================================================  =========  ======  =============  =======  =======  =======  ======
c2m                                                      1,232      146     23.8 / 39.3    782      0 / 0    +22.7    6.32
hold margin 2.6 ps                                       1,232      146     23.8 / 39.3    552      0 / 0    +20.4    6.32
gates' drivers two sizes larger for a move               1,232      146     23.8 / 45.1    752      1 / 0    +24.8    6.33
registers per leaf at most 20, hold margin 3.6 ps        1,154      7       26.9 / 41.6    1,235    2 / 0    +40.9    5.89
the same, hold margin 2.6 ps                             1,154      7       26.9 / 41.6    1,137    1 / 0    +40.7    5.89
20 a leaf, gate slew 60 ps in place of 50 ps             1,154      7       26.9 / 39.1    1,236    1 / 0    +44.3    5.90
20 a leaf, gate slew 62 ps                               1,154      7       26.9 / 37.8    1,254    1 / 0    +20.1    5.90
20 a leaf, gate slew 60 ps and larger drivers            1,154      8       26.9 / 40.3    1,317    0 / 0    +26.9    5.90
20 a leaf and larger drivers (d2's tree)                 1,154      8       26.9 / 36.0    1,188    0 / 0    +14.1    5.90
registers per leaf at most 24                            1,144      4       27.3 / 39.4    762      1 / 0    +30.7    6.17
the same, larger drivers                                 1,144      4       27.3 / 38.8    693      1 / 0    +31.6    6.18
registers per leaf at most 28                            1,120      8       28.2 / 33.4    1,175    1 / 0    +24.4    5.76
the same, larger drivers                                 1,120      8       28.2 / 38.6    880      0 / 0    +11.6    5.78
registers per leaf at most 32                            1,125      102     28.9 / 34.1    1,539    0 / 0    +15.1    5.83
bound 30 ps, larger drivers                              1,545      79      22.0 / 35.7    887      0 / 0    +26.6    6.83
bound 30 ps, 20 a leaf, larger drivers                   1,702      94      18.0 / 33.0    815      1 / 1    +29.3    7.27
bound 30 ps, 24 a leaf, larger drivers                   1,138      3       25.3 / 40.0    1,160    0 / 0    +38.7    6.31
context gates given as leaf gates                        1,043      12      24.7 / 36.8    823      1 / 1    +23.6    6.04
the same, larger drivers                                 1,043      13      24.7 / 46.9    636      1 / 0    +31.4    6.05
context and flag gates given as leaf gates               1,146      14      28.4 / 37.3    1,049    0 / 0    +35.3    6.21
macro gates hung by arrival on the register tree's       1,028 to   8 to    22.7 to        1,201    0 / 0    +18.9    5.55
nets, 7 forms (off the tree while built or moved         1,154      28      26.9 /         to       or       to       to
after it, 20 to 70 ps ahead, 30 to 80 um reach)                             39.7 to 47.0   3,401    1 / 0    +48.3    5.90
macro gates on their own tree, moved after the tree,     1,154      8       26.9 / 39.1    714      2 / 0    +23.4    6.03
20 a leaf, 60 ps ahead
the same, 40 ps ahead                                    1,154      8       26.9 / 39.1    1,103    2 / 0    +23.9    6.03
the same, leaves as in the flow, 60 ps ahead             1,232      145     23.8 / 39.9    477      0 / 0    +23.4    6.41
macro gates off the register tree, 20 a leaf, 60 ps      1,028      21      26.0 / 26.1    561      2 / 0    +14.1    5.77
macro gates off the register tree, 60 ps (d3's)          1,077      30      22.7 / 22.8    518      1 / 0    +21.3    5.92
=======================================================  =========  ======  =============  =======  =======  =======  ======

On the other placements (c1, c4, b3) the same probes gave, for the flow's own settings, 875 to 1,397 hold cells
at the tree stage with 14 to 25 macro clock levels moved (c2m: 776 with 49), and with the macro clock gates off
the register tree 476 to 891, with the flops' skew unchanged by the macro step (18.3 to 23.6 ps). The macro
clock step's result, and with it most of the hold cells, depends on the nets that the tree builder happens to put
above the macro gates; the tree of their own does not.

Targets, before and after
-------------------------

The block's columns: r14 (released), r31's c1 and c4 (flow figures, not signed off), r31's c2m (signed off, not
taken) and r33's d3 (signed off, not taken). Times in ps unless stated.

==================================  ===========  ===========  ===========  ===========  ===========  ============
Figure                              r14          c1 (r31)     c4 (r31)     c2m (r31)    d3           Target
==================================  ===========  ===========  ===========  ===========  ===========  ============
setup, func, SS                     +34.9        +28.4 grt    +35.5 flow   +42.0        +40.3        +29.9
hold, func, SS / FF                 +17.3 /      n/a          +5.6 flow    +19.6 /      +18.4 /      0
                                    +1.3                      (FF)         +5.1         +4.1
port registers from the mean, SS    26.6         n/a          n/a          16.0         10.0         50
flops' skew, SS (own check)         42.9         34.7 est.    35.5 est.    38.4         22.7         45
tree transition SS; pin slew TT     56.9; 36.0   n/a          n/a          60.7; 37.2   60.1; 37.7   65; 60
standard-cell power, TT (mW)        12.95        n/a          n/a          13.27        12.97        13.2
of which clock tree                 3.78         n/a          n/a          4.01         3.74
clock buffers (tree stage)          1,078        1,031        1,108        1,232        1,125
SLVT share                          1.4%         n/a          n/a          1.2%         1.5%         28%
static drop, VDD / VSS              0.97 / 0.92  n/a          n/a          0.97 / 0.92  0.97 / 0.92  2%
hold-repair cells                   686          763 (grt)    1,423        783          519          1,000
spare cells, largest distance       676, 21.0    n/a          n/a          689, 21.1    689, 21.1    500-700, 25
registers beyond 12 um              891          0            0            0            0            0
global route, grt stage / repair    1 / 1        1 / 1        5 / 1        0 / 0        1 / 0        0 / 0
route stage's own global route      2            not run      n/a          0            2            reported
DRC, LVS                            0, clean     n/a          n/a          0, clean     0, clean     0, clean
==================================  ===========  ===========  ===========  ===========  ===========  ============

The throughput, ack and latency figures are the locked ones in both signed-off new columns (1,000 / 500
segments, 4,000 acks, 5 and 9 cycles at all 32 pairs on the RTL and the routed netlist), and every port budget
is met. d3 meets every row but the global route at the stage; c2m every row but power.

Pictures
--------

``runs/clock_tree_r33.png`` is drawn by ``scripts/clock_tree_map.py`` from the clock tree stage's DEF of c1, c2
and d3, one panel each (``make clock-tree-map`` draws a configuration's own, with ``CLOCK_TREE_DEFS`` beside it).
``runs/congestion_r33_block_1.png`` to ``_3.png`` are ``make congestion-picture`` in the copies of d1, d2 and d3.
