r31: the context table's read data taken at its pin edge, the 1.0 GHz block and the 1.1 GHz grade
===================================================================================================

Run r29 left the 1.0 GHz block and the 1.1 GHz grade limited at one spot: H gcell edges 0.2 to 1.6 um inside the
context table's east pin edge, where M1 to M4 are blocked and only M6 crosses the table (7 tracks an edge). Six
or seven of the eight nets on each of those edges were the table's read data, each with a single load that the
placer had put under the table or west of it. This record covers the layouts built against that cause, on the
frozen RTL, the released outline (die 176.796 x 136.890 um), pin order and macro rows, from r29's best settings:
the scan swap keeping each flop's group, the macro clock step bounded at 40 ps, the child-row channels at 70% and
the east strip held at 55% (r29's b3 and g3). Every run is the flow from the working scripts of commit 3f4015b,
with six threads, in a copy of the tree whose settings differ only as the tables say.

A layout is taken only if it meets every target of the release (the rows of the last table below), among them
no read-modify-write register more than 12 um from its bank's pin edge (``make rmw-distance-placed``) and no
overflow at the global route stage, in its own rounds and after its repair. Overflow counts the tracks over the
adjusted capacity, each on its own gcell edge; none of the edges below was short of physical tracks.

The cause, read from the nets
-----------------------------

b3 was rebuilt to the global route stage for the reading (4 tracks over at the stage, 1 after repair, as in
r29). The table has 256 read-data pins (``rd_out[0]`` to ``rd_out[255]``) on every M4 track of its east edge,
from 0.05 to 12.3 um above its bottom (y = 56.0 to 68.3 um). 248 of the 256 bits have one load each, the AND2
that applies the I4 register's synchronous reset (``i4_row <= rst ? 0 : row``); the other 8 also feed the row
count's adders. In b3 those gates stood in three places: west of the table (x = 124.8 to 128, y = 58 to 67),
under it and west of the parent table (x = 140 to 151, y = 45 to 55), and down the strip below the parent table
(x = 160 to 164, y = 33 to 59), so most bits left their pin westward across the table on M6.

``flow/floorplan.tcl`` now builds an optional guide, ``table_read_guide``, a SUGGESTED region that holds each
read-data bit's only load in a box beside the read-data pins: x from the halo (1 um) to the core's edge, y from
2 um below the lowest pin to 2 um above the highest. It is empty in every released layout, which build as
before. The group takes the 248 single-load gates.

The 1.0 GHz block
-----------------

==============================================  ===========  ===========  ===========  ===========
Layout                                          b3 (r29)     c1           c2           c2m
==============================================  ===========  ===========  ===========  ===========
registers beyond 12 um, place to final          0 (6.3 um)   0 (6.3 um)   0 (6.3 um)   0 (6.3 um)
overflow, grt stage / after repair              4 / 1        1 / 1        0 / 0        0 / 0
overflow, route stage's own global route        3            not run      0            0
setup, flow's worst at grt / final              +25.0 /      +28.4 /      +20.4 /      +22.7 /
                                                +35.6        n/a          +33.0        +35.9
clock buffers made by the tree builder          995          1,031        1,232        1,232
flops' skew on the estimate: tree / moved       25.2 / 28.0  23.9 / 34.6  23.8 / 39.3  23.8 / 39.3
hold-repair cells (grt stage)                   687          763          552          783
hold margin in use / derived on the layout      2.6 / n/a    2.6 / n/a    2.6 / 4.6    4.6 / 3.6
==============================================  ===========  ===========  ===========  ===========

c1
  b3 with the read-data guide. All 248 gates stand in the strip from global placement on, and the table's pin
  edge carries no overflow. One edge is left, at the stage and after repair: H, capacity 17, usage 18, at
  (45.6, 30.8), in count bank 1's guide (``runs/congestion_r31_block_1.png``). Its 16 nets are bank 1's own
  read-modify-write loop between the guided registers (x = 43.5 to 45.6 um) and their next-state gates just east
  of the guide (x = 47 to 50 um), and five tie-high cells of bank 1's ``wmask_in`` pins, which repair
  placed at x = 47 um. The edge stands at the west
  end of spare cluster c10 (centre 49.68, 30.24), which fills two rows in the middle of the channel between
  banks 1 and 2, where those gates would stand.
c2
  c1 with a spare keep-out over the middle of that channel (x = 40.0 to 61.1, y = 24.0 to 36.0). The cluster
  moves to (49.68, 38.88), and the cover step adds one at (43.20, 21.60): 53 clusters, 689 spares, every
  register within 21.1 um of one. The global route ends clean at the stage, after repair and in the route
  stage's own run (``runs/congestion_r31_block_2.png``). The derived hold margin is 4.6 ps against the 2.6 ps
  in use.
c2m
  c2 built with its own margin of 4.6 ps: the same placement, the same tree, 783 hold cells, clean global
  route in all three places, and it derives 3.6 ps, inside the 4.6 ps in use.

c2m was signed off with ``make signoff SIGNOFF_FLAGS=--record`` in 18 minutes::

    figures: ... synth_cells=50185 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9063.7
      wire_length_um=5.3597e+05 power_mw=109.61 period_ns=1 setup_slack_ns=0.041979 hold_slack_ns=0.005091 ...
    SIGNOFF PASS armavir_rte: 30 passed; not applicable: frozen, antenna, levels, record

Every target row was met but one: standard-cell power at TT came to 13.27 mW against 13.2 mW (release 1.2:
12.95 mW). The instance power of sign-off's power check, by kind, against the released layout's
(``signoff run signoff/armavir_rte.toml --only power`` on main's build of release 1.2, 109.32 mW as in r14):

==========================  =====================  =====================
Cells, TT, mW               released, r14          c2m
==========================  =====================  =====================
clock buffers               3.385 (1,078)          3.601 (1,232)
flops                       5.601 (12,442)         5.616 (12,442)
clock gates                 0.400 (339)            0.414 (339)
hold cells                  0.047 (686)            0.057 (783)
other logic                 3.492                  3.560
==========================  =====================  =====================

The tree builder made 1,232 buffers for c2's placement where it made 1,031 for c1's, which differs from c2 only
by the keep-out; its leaf buffers rose from 944 to 1,080. 0.22 of the 0.32 mW come from those buffers. Two
trials aimed at the tree, after c2m:

c3
  c2m with the tree builder's bound at 55 ps, since its log on c2 said that the 47 ps it keeps back for
  routing took up the whole 45 ps limit and that a limit of about 59 ps leaves room. The tree grew to 1,334
  buffers and the flops' skew on the estimate reached 44.2 ps, as run r14 found for a bound of 55 ps on the
  release 1.2 layout. Stopped at the final layout without sign-off: the tree that it was meant to shrink grew.
c4
  c2m with the placement's power price at 3 in place of 2 (``area_per_power``), which took release 1.2's trial
  tree from 1,320 to 1,219 buffers (run r14). The tree took 1,108 buffers, but the global route ended 5 tracks
  over at the stage and 1 after repair: two H edges in bank 1's guide again (45.6, 27.9 and 31.9) and two in
  the band's west end among the retire bitmap's gates (23.9, 83.2 and 34.2, 54.7).

The block's placements scatter its tree by 300 buffers (1,031 to 1,334) for changes that do not touch the clock,
and the one placement with a clean global route drew 0.07 mW over the power target. The 1.0 GHz block therefore
keeps its released final DEF (``1eedace0...``) byte for byte, with ``table_read_guide`` empty and its settings
unchanged. Bank 1's guide is the edge that the read-data guide leaves: it was over in c1 and c4 here and in b1
and b2 of r29.

The 1.1 GHz grade
-----------------

One layout, h1: r29's g3 (the strip 14 um wide, the band along the context table's pin edge kept free of spares
from the placed table, channels at 70%, the strip at 55%, the loop at its banks, the macro clock step bounded at
40 ps, the hold margin of 4.3 ps derived on r29's candidate) with the read-data guide reaching the core's edge
across the wider strip, and with the tree builder's bound at 30 ps, the trial of r29 that cut the hold cells to
886 and failed only on the global route at the table's pin edge.

==============================================  ==================  ==================  ==================
Layout                                          r17 (released)      candidate (r29)     h1
==============================================  ==================  ==================  ==================
registers beyond 12 um, place to final          999                 0 (6.3 um)          0 (6.3 um)
overflow, grt stage / after repair              1 / 1               0 / 0               0 / 0
overflow, route stage's own global route        n/a                 2                   1
flops' skew on the estimate: tree / repaired    28.5 / 46.8         29.4 / 39.2         29.6 / 38.2
macro clock levels moved                        52                  7                   42
hold-repair cells, final                        985                 1,462               913
hold margin in use / derived on the layout      2.6 / 1.2           4.3 / 4.1           4.3 / 3.0
==============================================  ==================  ==================  ==================

The read-data gates stand in the strip, and the global route ends without overflow in the stage's own rounds
and after its repair (``runs/congestion_r31_1100mhz.png``); the route stage's fresh global route ends 1 track
over, and detailed routing is clean. Of the 913 hold cells (``make hold-census GRADE=1100mhz``), 333 stand at
macro inputs (1,000 in r29's candidate) and 565 on function paths. The layout derives 3.0 ps of hold margin,
inside the 4.3 ps in use.

``make signoff GRADE=1100mhz SIGNOFF_FLAGS=--record`` ran every own check (the read-modify-write distance among
them) and ended in 26 minutes::

    figures: ... synth_cells=50724 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9203.2
      wire_length_um=5.59e+05 power_mw=120.19 period_ns=0.909 setup_slack_ns=0.057566 hold_slack_ns=0.003547 ...
    SIGNOFF PASS armavir_rte_1100mhz: 30 passed; not applicable: frozen, antenna, levels, record

Targets, before and after
-------------------------

The block's columns: r14 (released), r29's b3 (flow figures, not signed off) and c2m (signed off, not taken).
The grade's: r17 (released), r29's candidate (signed off, not taken) and h1 (signed off, taken).

==================================  ===========  ===========  ===========  ===========  ===========  ===========  =============
Figure                              r14          b3 (r29)     c2m          r17          cand. (r29)  h1           Target
==================================  ===========  ===========  ===========  ===========  ===========  ===========  =============
setup, func, SS                     +34.9        +35.6 flow   +42.0        +9.2         +23.2        +57.6        +29.9 / +4.2
hold, func, SS / FF                 +17.3 /      n/a          +19.6 /      +18.3 /      +17.0 /      +11.6 /      0
                                    +1.3                      +5.1         +4.1         +4.0         +3.5
shift, setup / hold                 +3,597 /     n/a          +3,566 /     +3,650 /     +3,613 /     +3,646 /     0
                                    +1.3                      +5.1         +4.1         +4.0         +3.5
port registers from the mean, SS    26.6         n/a          16.0         25.6         15.2         18.4         50
flops' skew, SS (own check)         42.9         n/a          38.4         46.5         44.7         38.0         45
tree transition SS; pin slew TT     56.9; 36.0   n/a          60.7; 37.2   59.6; 36.6   60.6; 35.8   59.7; 35.4   65; 60
standard-cell power, TT (mW)        12.95        n/a          13.27        14.37        14.55        14.49        13.2 / 15.0
of which clock tree / leakage       3.78 / 0.09  n/a          4.01 / 0.09  4.18 / 0.10  4.31 / 0.13  4.11 / 0.10
static drop, VDD / VSS              0.97 / 0.92  n/a          0.97 / 0.92  1.07 / 1.01  1.07 / n/a   1.07 / 1.02  2%
SLVT share                          1.4%         n/a          1.2%         2.2%         6.3%         2.0%         28%
hold-repair cells                   686          687 (grt)    783          985          1,462        913          1,000
spare cells, largest distance       676, 21.0    n/a          689, 21.1    676, 20.6    676, 21.1    676, 21.1    500-700, 25
registers beyond 12 um              891          0            0            999          0            0            0
global route, grt stage / repair    1 / 1        4 / 1        0 / 0        1 / 1        0 / 0        0 / 0        0 / 0
route stage's own global route      2            3            0            n/a          2            1            reported
DRC, LVS                            0, clean     n/a          0, clean     0, clean     0, clean     0, clean     0, clean
==================================  ===========  ===========  ===========  ===========  ===========  ===========  =============

Times in ps unless stated. The throughput, ack and latency figures are the locked ones in every signed-off
column (1,000 / 500 segments, 4,000 acks, 5 and 9 cycles at all 32 pairs on the RTL and the routed netlist), and
every port budget is met. The grade meets every row and takes h1 (final DEF ``5ce56d2d...db``): its layout is the
release 1.8 grade. The block's c2m misses the power row by 0.07 mW and is not taken.

Path classes
------------

Worst setup slack by class at SS in ps (``make path-classes CLASS_STAGE=placed``, ``grt`` and ``eco``). The
guide moves the first stage of the lookup-to-lanes class; its worst path is no longer the table's read data in
any column.

=================  ==============================  ==============================
Class              c2m, placed / grt / final       h1, placed / grt / final
=================  ==============================  ==============================
count-bank RMW     +68.9 / +29.8 / +35.9           +42.7 / +48.7 / +52.5
lookup to lanes    +114.5 / +145.7 / +79.1         +110.4 / +48.1 / +57.7
retire bitmap      +80.3 / +29.9 / +44.3           +52.7 / +40.4 / +53.2
ports              +84.0 / +30.4 / +66.6           +71.8 / +42.9 / +60.7
other              +86.1 / +34.0 / +40.7           +54.8 / +45.1 / +61.0
=================  ==============================  ==============================

In both, the lookup-to-lanes class's worst path runs from ``u_lookup.i3_ctx`` to ``u_expander.i4_diff`` or
``i4_oldest``; in r29's candidate it was +71.0 ps at the final layout.

Clock tree by step
------------------

The flops' skew at SS on the parasitics that each step sees (``cts/skew_steps.txt``).

=====================  ====================  ====================  ====================
Step                   block, c2 and c2m     block, c3             grade, h1
=====================  ====================  ====================  ====================
clock tree             23.8 ps               28.3 ps               29.6 ps
macro clocks moved     39.3 ps               44.2 ps               33.0 ps
repaired               39.3 ps               44.2 ps               38.2 ps
final layout, SS       38.4 ps               n/a                   38.0 ps
=====================  ====================  ====================  ====================

The metal-only drill on c2m
---------------------------

Since c2m was a candidate, the drill was written for it and run on it, though the block keeps its released
layout. The repair's net names and the clusters' numbers differ from release 1.2's, so the change list was
written anew: the reset branch ``net3075`` and the timeout's ``net9203`` in place of ``net3515`` and
``net8666``, the timeout bits in cluster c30, the sticky flag's flop and reset gate in c29, its fires gate in c36
and its read path through c20 and c22. Lists that tapped a joined net within reach of its M4 to M6 wiring (the
item 5 select over clusters c21 and c22, the fires net over c29) added vias from V3 up, which the drill's frozen
check refuses; the list that took each net beside its own M1 to M3 wiring passed ``signoff run
signoff/armavir_rte_drill.toml --only frozen``, 18 of 18, with no cell added, removed, resized or moved, router
violations 0, and the flow's slack unchanged (+35.9 ps setup at SS, +6.1 ps hold at FF). Its sign-off beyond the
frozen check was not run, and the list was not committed, since the block keeps release 1.2's layout and its
drill (``eco/drill_changes.txt``, run r15).
