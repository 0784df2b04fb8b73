r29: the 1.0 GHz block and the 1.1 GHz grade with the loop at their banks
=========================================================================

The released layouts of the 1.0 GHz block (release 1.2, final DEF ``1eedace0...``) and of the 1.1 GHz grade
(release 1.3, ``139d0257...``) were made while the scan swap dropped every read-modify-write register from its
count bank's guide: run r25 found 891 and 999 of 2,176 registers more than 12 um from their bank's pin edge.
Their macro clock step was unbounded, and their global route ended one track over on one edge. This record
covers three layout attempts for each, from the RTL, outline, pin order and macro rows as released, with the
fixes of release 1.6 (``scan_swap_keep_groups`` and ``macro_clock_skew``) and placement settings read from each
configuration's own maps. Every run is the flow to the global route stage (``make grt``, ``make grt
GRADE=1100mhz``) from the working scripts of commit 929d915, with six threads, in a copy of the tree whose
settings differ only as the tables say.

A layout is taken only if it meets every target of the release (``doc/spec.rst``, Frozen outline), among
them no register more than 12 um from its bank's pin edge (``make rmw-distance-placed``) and no overflow in
the global route stage's own rounds and after its repair. Overflow counts the tracks over the adjusted
capacity, each on its own gcell edge; none of the edges below was short of physical tracks. Setup is the worst
slack by class at SS in ps (``make path-classes CLASS_STAGE=...``), on the placement estimate with ideal clocks
and on the global route with the tree built.

What the released maps showed
-----------------------------

The block's placed layout in 8 um bins (``placed.def`` of release 1.2): the middle band between the macro
rows at 45 to 74% cell density, the child-row channels between the tracker banks at 0 to 42%, and the east
strip beside the tables at 16 to 31%. The channels and the strip carry partial blockages at 55%
(``channel_density``), which the placer reads as 55% of the area, so at its aim of 0.70 they fill to some 38%:
they were at that cap, not empty for want of logic.

The 1.0 GHz block
-----------------

==============================================  ===========  ===========  ===========
Attempt                                         b1           b2           b3
==============================================  ===========  ===========  ===========
registers beyond 12 um, place to grt            0 (6.3 um)   0 (6.3 um)   0 (6.3 um)
overflow, stage / after repair                  6 / 3        14 / 4       4 / 1
setup, placed: RMW / lookup / retire            +61.8 /      +46.0 /      +68.4 /
                                                +93.6 /      +70.4 /      +97.7 /
                                                +63.0        +52.4        +71.9
setup, placed: ports / other                    +85.6 /      +64.8 /      +93.5 /
                                                +62.9        +53.1        +78.2
setup, grt: RMW / lookup / retire               +43.5 /      +27.2 /      +32.8 /
                                                +44.1 /      +98.4 /      +37.1 /
                                                +18.5        +25.2        +27.1
setup, grt: ports / other                       +37.9 /      +70.5 /      +43.6 /
                                                +28.8        +37.3        +27.2
flops' skew on the estimate: tree / moved       28.3 / 33.7  23.8 / 36.9  25.2 / 28.0
==============================================  ===========  ===========  ===========

b1
  The two fixes of release 1.6 alone: ``scan_swap_keep_groups 1``, ``macro_clock_skew 40``. Every register
  stays within 6.3 um of its bank's pin edge from global placement on. Of the six edges over, four stand at the
  context and parent tables' east pin edge (x = 161.9 to 162.4 um, y = 47 to 66 um), where only M6 runs
  across a table and an H edge holds 7 tracks; the nets there are the tables' own pins and the lane buffers.
  One stands in the band's west end among the retire bitmap's gates (23.9, 53.6), one in bank 1's guide
  (45.6, 29.6). The map: the band at 55 to 72%, the count channels, now holding the guides, at 49 to 71%, the
  child channels at 0 to 37%.
b2
  b1 with the east strip widened from 12 to 14 um, the tables 2 um further west, and the band along the context
  table's pin edge kept free of spares from the placed table (``spare_keepouts_context``). Three edges stayed
  at the tables' new pin edge, and the band, now 2 um narrower, added six at its west end and five in bank 1's
  guide: 14 over, 4 after repair.
b3
  b1 with the child channels at 70% (``channel_density``), the east strip held at 55%
  (``east_strip_density``) since its pin edge was full, and the strip at 12 um again. The child channels filled
  to 21 to 52%, and the band's and the guide's edges went; three edges stayed at the context table's pin edge
  (x = 161.9, y = 61.0 to 66.7) and one in the band (66.7, 78.7). After repair one remained, at (161.9, 63.8):
  ``runs/congestion_r29_block_3.png``. Run on to the final layout, b3 met setup by +35.6 ps at SS in the flow's
  own timing, and the route stage's fresh global route ended 3 tracks over.

Three attempts missed the global route target, so the 1.0 GHz block keeps its released final DEF
(``1eedace0...``) byte for byte; its settings in ``flow/settings.tcl`` are unchanged. What limits it is the
context table's pin edge. The table's pins stand on every M4 track in groups along its east edge, facing the
12 um strip that also carries the lanes and the child banks' nets down to the band. The edges over capacity lie
0.2 to 1.6 um inside the table, where M1 to M4 are blocked and only M6 crosses it horizontally (7 tracks a
gcell edge). Rebuilt to the global route stage afterwards for this reading, b3's three edges at the table
carry 8 nets each: 6 or 7 of them are the table's read data (``rd_out[104]`` to ``rd_out[239]``, pins 5 to 11 um
above its bottom), each with a single load, a gate placed under the table or beside it in the strip at x = 127.7
to 162.7 um and y = 44.0 to 58.9 um, and the others are strip nets. Those read-data nets cross the table's edge
on M6 on their way down to the gates under it. A guide that holds the table's first read-data gates in the strip
beside their pins, as the count banks' guides do, would be a fourth attempt and was not made. In the grade the
strip wider by 2 um took that edge down to one (below); in the block, whose band had no room to spare, the same
change moved the overflow into the band.

The 1.1 GHz grade
-----------------

==============================================  ===========  ===========  ===========
Attempt                                         g1           g2           g3
==============================================  ===========  ===========  ===========
registers beyond 12 um, place to grt            0 (6.3 um)   0 (6.3 um)   0 (6.3 um)
overflow, stage / after repair                  5 / 5        2 / 1        0 / 0
setup, placed: RMW / lookup / retire            +61.3 /      +51.2 /      +64.2 /
                                                +126.6 /     +158.4 /     +72.9 /
                                                +63.0        +69.3        +51.8
setup, placed: ports / other                    +85.2 /      +79.0 /      +67.9 /
                                                +57.1        +69.2        +55.0
setup, grt: RMW / lookup / retire               +19.2 /      +39.4 /      +20.2 /
                                                +34.3 /      +131.7 /     +84.0 /
                                                +34.4        +8.4         +4.7
setup, grt: ports / other                       +47.0 /      +55.6 /      +27.9 /
                                                +19.1        +14.2        +20.3
flops' skew on the estimate: tree / moved       24.8 / 48.9  25.6 / 42.9  29.4 / 39.3
macro clock levels moved (of 68)                56           31           7
hold-repair cells at global route               421          675          1,352
==============================================  ===========  ===========  ===========

g1
  The two fixes alone, as b1. Of five edges, four stand at the tables' pin edge (two H at y = 62.7 and 65.5,
  two V at the corner between the context and parent tables, y = 55.3, where the context table's pins, child
  banks 4 to 7 and lane 3 run down the strip) and one in the strip under count bank 4 (104.9, 8.6). After
  repair all five remain. Its macro clock step, with the bound, still took the flops to 48.9 ps.
g2
  b2's change: the strip at 14 um and the spare band from the placed table. One edge stays at the tables' pin
  edge and one in bank 1's guide; after repair one, in the guide.
g3
  g2 with the child channels at 70% and the strip held at 55%, from g2's map: the channels at 24 to 38% and
  the band at 55 to 71%. The global router's own rounds end without overflow and so does the repair after it.

The candidate layout
~~~~~~~~~~~~~~~~~~~~

g3's hold margin, derived on its own layout (``make hold-margin GRADE=1100mhz``), is 4.3 ps. Built with that
margin (commit ef6fcd3, final DEF ``f60f70dc...``), the layout places every cell as g3 did (the same
``placed.def``), its global route stage ends without overflow in its own rounds and after repair, the route
stage's fresh global route ends 2 tracks over, detailed routing is clean, and it derives 4.1 ps, inside the
4.3 ps in use. ``make signoff GRADE=1100mhz SIGNOFF_FLAGS=--record`` built the views, ran every own check (the
read-modify-write distance among them) and ended in 22 minutes::

    figures: ... synth_cells=50724 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9157.4
      wire_length_um=5.4903e+05 power_mw=120.29 period_ns=0.909 setup_slack_ns=0.023217 hold_slack_ns=0.003998 ...
    SIGNOFF PASS armavir_rte_1100mhz: 30 passed; not applicable: frozen, antenna, levels, record

=====================================  ====================  ====================  ====================
Figure                                 grade, r17            candidate, ef6fcd3    target
=====================================  ====================  ====================  ====================
setup slack, func, SS                  +9.2 ps               +23.2 ps              at least +4.2 ps
hold slack, func, SS / FF              +18.3 / +4.1 ps       +17.0 / +4.0 ps       at least 0
shift, setup / hold                    +3,650 / +4.1 ps      +3,613 / +4.0 ps      at least 0
flops' skew, SS (own check)            46.5 ps               44.7 ps               at most 45 ps
port registers from the mean, SS       25.6 ps               15.2 ps               at most 50 ps
worst clock-tree pin, SS; pin slew TT  59.6 ps; 36.6 ps      60.6 ps; 35.8 ps      65 ps; 60 ps
standard-cell power, TT                14.37 mW              14.55 mW              at most 15.0 mW
of which clock tree / leakage          4.18 / 0.10 mW        4.31 / 0.13 mW
static drop, VDD                       1.07%                 1.07%                 at most 2%
SLVT share                             2.2%                  6.3%                  at most 28%
hold-repair cells                      985 (74 at macros)    1,462 (1,000 at       at most 1,000
                                                             macros)
spare cells, largest distance          676, 20.6 um          676, 21.1 um          500 to 700, 25 um
read-modify-write registers > 12 um    999                   0 (worst 6.3 um)      none
global route, grt stage / repair       1 / 1 track           0 / 0                 0 / 0
=====================================  ====================  ====================  ====================

Every row but one is met. The hold-repair cells are 1,462, of which 1,000 stand at macro inputs
(``make hold-census``). The macro clock step exists to clock the macros ahead of the registers, so that their
inputs' 50 ps of hold costs few delay cells. Bounded at 40 ps, it moved the gates 7 levels in all, against 52
in release 1.3, and left the other macros balanced with the registers; their input pins then missed hold by a
few ps and took one delay cell each (670 pins) or two (165). In this tree a level up hangs the gate and its wire
on a driver that clocks many registers, and the step's report gives the skew that each refused move would have
made: 42.9 to 53.9 ps, against the bound of 40 ps. The bound cannot rise: the candidate's 39.2 ps on the estimate came
out 44.7 ps at sign-off, 0.3 ps inside the target.

Trials of the clock-tree stage on the candidate's placement (``make grt GRADE=1100mhz``; the last two with
trial changes to ``flow/macro_clocks.tcl`` that were not kept):

============================================  ========  ================  =========  ==================
Trial                                         Levels    Skew, tree /      Hold       Overflow, stage /
                                              moved     after repair      cells      after repair
============================================  ========  ================  =========  ==================
candidate (tree builder's bound 45 ps)        7         29.4 / 39.2       1,458      0 / 0
tree builder's bound 30 ps                    28        29.2 / 36.2       886        2 / 1
tree builder's bound 20 ps                    51        15.7 / 41.8       626        3 / 3
bound 30 ps, moves cheapest first             32        29.2 / 38.6       1,084      3 / 1
bound 45 ps, moves that miss the skew may     9         29.4 / 38.4       1,415      3 / 3
upsize the new net's driver
============================================  ========  ================  =========  ==================

Hold cells are counted at the global route stage. A tighter tree builder bound leaves the moves more room, and
at 30 ps the hold cells fall to 886 with the flops at 36.2 ps, but every tree other than the candidate's ends
its global route 1 to 3 tracks over, each time on H edges 0.2 to 1.6 um inside the context table's pin edge,
the block's limiting spot. Ordering the moves by their cost, or upsizing the driver against the skew, did not
free the bound (the cheapest moves are those that the candidate took). No layout met the hold-cell row and the
global route row together, so the grade keeps its released final DEF (``139d0257...``) byte for byte, and
commit ed12a26 reverts ef6fcd3. The candidate's rows of ``runs/signoff.csv`` were not kept.

Count-bank read-modify-write class, grade
-----------------------------------------

Worst setup slack of the class at SS in ps, and the other classes, by stage (``make path-classes
GRADE=1100mhz``):

=================  ==================================  ==================================
Class              r17 (release 1.3)                   candidate ef6fcd3
                   placed / grt / final                placed / grt / final
=================  ==================================  ==================================
count-bank RMW     +55.5 / +7.9 / +1.1                 +64.2 / +17.0 / +15.3
lookup to lanes    +112.6 / +22.9 / +50.3              +72.9 / +82.7 / +71.0
retire bitmap      +59.9 / +8.8 / +16.1                +51.8 / +4.3 / +25.2
ports              +72.0 / +10.0 / +27.7               +67.9 / +25.8 / +47.6
other              +56.6 / +15.7 / +21.1               +55.0 / +21.1 / +32.8
=================  ==================================  ==================================

With the loop at its banks the class gains 14 ps at the final layout: its worst path is a macro read into
``a4_data`` of bank 4 (launch 257.4 ps, capture 233.8 ps), where r17's was bank 7's ``a4_write`` into
``a4_data`` with the capture 23 ps ahead. The retire bitmap's worst end at global route, +4.3 ps, is a clock
gate's enable (``u_retire.g_ctx[21].u_gate``), whose clock pin sees the clock at 170.7 ps against the flops'
251 to 291 ps; the class ends at +25.2 ps.

Clock tree by step
------------------

The flops' skew at SS on the parasitics that each step sees (``cts/skew_steps.txt``), beside release 1.6's
trace of r14. The grade's released trace comes from rebuilding its tree stage with release 1.3's overlay.

=====================  ====================  ===================  ====================  ===================
Step                   block, r14            block, b3            grade, release 1.3    grade, candidate
=====================  ====================  ===================  ====================  ===================
clock tree             26.3 ps               25.2 ps              28.5 ps               29.4 ps
macro clocks moved     41.8 ps               28.0 ps              47.2 ps               39.3 ps
repaired               n/a                   27.8 ps              46.8 ps               39.2 ps
=====================  ====================  ===================  ====================  ===================

The bound of 40 ps on the estimate comes from the compact outline, whose 40 ps ended at 37.6 ps at sign-off
(run r27). In the block it never binds, since the block's macro clock gates move without upsizing their drivers
(``macro_clock_upsize 0``) and, with the registers at their banks, the moves took the flops only from 25.2 to
28.0 ps. In the grade, whose drivers may take two sizes more, it stops the moves at 39.3 ps where release 1.3's
went to 47.2 ps, and the candidate's sign-off skew of 44.7 ps shows that it cannot be set higher.

What the release keeps
----------------------

Neither respun layout met every target, so release 1.7 keeps both released layouts: the 1.0 GHz block limited by
the global route at the context table's pin edge (best: 4 tracks at the stage, 1 after repair, attempt b3), and
the grade by the hold-repair cells against the flops' skew (best: the candidate, 1,462 cells with the skew at
44.7 ps, or 886 cells with the global route 2 and 1 tracks over). Both stay in ``signoff/pending`` for their
global route, as released.
