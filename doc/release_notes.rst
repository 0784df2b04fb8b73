Release notes
=============

Releases 1.0 to 1.2 of armavir_rte each made a new layout of the 1.0 GHz block. Releases 1.3 to 1.5 each
added a configuration and left the released layouts byte for byte as they were, release 1.6 gave the
compact outline a new layout, release 1.7 tried new layouts of the 1.0 GHz block and the grade and kept
neither, release 1.8 gave the grade a new layout, release 1.9 tried new layouts of the 1.0 GHz block against
its clock tree and kept none, release 1.10 gave the 1.0 GHz block the best of them, and release 1.11 mended
retire and laid out all four configurations again. The newest release comes first. Each section names its layout commit and the
runs under ``runs/`` that hold its figures, and lists the limits that belong to that release. The targets against the current figures, the open items and the limits
common to every configuration are in the README.

Release 1.11
------------

Release 1.11 mends two faults of the RTL, both in retire and its neighbours (``runs/r36_release_1_11.rst``,
review rows RR-24 and RR-25). R1 held each run through its tag read and picked nothing else for those two
cycles, so after ``up_ready`` had been held low, contexts with child windows of 1 retired 333 segments per 1000
cycles where 1000 are due. A run now spends one cycle in R1 and waits for its tag and the holding register in
one of three R2 entries, while R1 picks another context in every cycle with the holding register free. The
design's assertions, which fired in a scan shift, are off while ``test_mode`` is high. The locked bench's
backpressure and reset runs, which failed on release 1.10's RTL, pass, the latencies stay at 5 and 9 cycles,
and the pipeline model passes with the new rule and with a second context. The RTL is frozen at commit fb5b75e;
the outlines, pin orders and locked limits are unchanged.

Every configuration was laid out again from that RTL (settings of commits 545b462 and 6432c17):

* the 1.0 GHz block with release 1.10's settings and placement and repair pricing power at 3: SIGNOFF PASS,
  setup +45.6 ps at SS, hold +4.5 ps at FF, the global route clean at the stage and after repair and one track
  over in the route stage's own run, 838 hold-repair cells and 13.28 mW of standard-cell power;
* the 1.1 GHz grade with release 1.8's settings and power priced at 3: SIGNOFF PASS, setup +21.9 ps, hold
  +2.8 ps, the global route clean at the stage and after repair and four tracks over in the route stage's own
  run, 619 hold-repair cells and 14.96 mW;
* the derivative placed at density 0.62: SIGNOFF PASS, setup +34.8 ps, hold +4.4 ps, global route clean at the
  stage and one track over after its repair, 13.80 mW;
* the compact outline with the 1.0 GHz block's settings and a spare keep-out between count banks 1 and 2:
  SIGNOFF PASS, setup +43.7 ps, hold +3.7 ps, global route one track over at the stage, 13.64 mW.

The 1.0 GHz block's global route, open since release 1.1, is clean at the stage, so its pending row is closed.
The hand-off views are the new layouts' (the LEFs are unchanged). The ECO drill's patch and change list stay in
``eco/`` for release 1.10's layout and run at commit c6bbe35; no drill was written for the new layouts.

Limits of release 1.11
~~~~~~~~~~~~~~~~~~~~~~

* The 1.0 GHz block draws 13.28 mW of standard-cell power and the compact outline 13.64 mW, both against
  13.2 mW (``signoff/pending``). The retire's new registers cost 0.10 mW, and each layout's clock tree and
  repair buffers the rest; three and four attempts did not bring either under the target.
* The compact outline's global route ends one track over on one edge at the stage and is clean after the
  stage's repair; the derivative's is clean at the stage and one track over after its repair. Both have physical
  tracks free, and detailed routing is clean (``signoff/pending``).
* Three runs may now wait in R2 at once. The pipeline model shows two of them (two contexts, without disable
  and flush), and the bound of three rests on the argument in the RTL and its ``run_entry_free`` assertion.
* The hold margins derived on the new layouts are 2.8 ps (block), 3.5 ps (grade), 2.7 ps (derivative) and
  3.1 ps (compact outline), against 4.6, 4.3, 2.6 and 4.6 ps in use. The derivative's is 0.1 ps over its
  margin, and its sign-off hold is +4.4 ps at FF.
* The spares were derived on the new layouts, but no drill was run on them.

Release 1.10
------------

Release 1.10 gives the 1.0 GHz block run r33's d3, the best layout that has routed, as its new layout
(``runs/r35_release_1_10.rst``). Release 1.9 asked a new layout for a global route without overflow at the stage,
which release 1.2's layout itself did not meet, and so kept the weaker layout (RR-23). A new layout is now judged
row by row against the released one: it meets every target that the released layout meets and is no worse in a
row that it misses. d3 is no worse than release 1.2's layout in any row: setup +40.3 ps at SS (+34.9 ps), hold
+4.1 ps at FF (+1.3 ps), the flops 22.7 ps apart at SS (42.9 ps), the port registers 10.4 ps from the mean
(26.6 ps), 519 hold-repair cells (686), no read-modify-write register beyond 12 um (891), its global route 1 track
over at the stage, 0 after repair and 2 in the route stage's own run (1, 1 and 2), and 12.97 mW of
standard-cell power (12.95 mW), 0.02 mW more, inside the 0.1 mW by which placements scatter and under the
13.2 mW target.

``flow/settings.tcl`` now holds d3's settings: the context table's read-data guide, the scan swap keeping each
flop's group, the spare keep-out between count banks 1 and 2, the child-row channels at 70% and the east strip at
55%, the macro clock step bounded at 40 ps, the hold margin at 4.6 ps and the macro clock gates on a tree of
their own 60 ps ahead of the registers. The grade, the derivative and the compact outline set in their overlays
the values that their released layouts were built with, and build their final DEFs byte for byte. A clean clone
builds the block with d3's figures. The RTL, the outline (die 176.796 x 136.890 um), the pin order, the locked
limits and the abstract view are unchanged; the Liberty views are the new layout's.

With the new layout come its spares (53 clusters, 689 cells, every register within 21.1 um of one), the ECO
drill written for it (ten spares, new wiring on M1 to M3 only) and signed off, the read-modify-write distance
in the block's own checks and CI, the hold margin derived on it, and ``make macro-clock``, which reports the
macro clock tree's figures for the integration notes.

Limits of release 1.10
~~~~~~~~~~~~~~~~~~~~~~

* The block's global route ends one track over on one edge at the stage, on the context table's pin edge, and
  its route stage's own global route two tracks over (``signoff/pending``); after repair it is clean, and
  detailed routing is clean.
* Only three of the 53 spare flops sit on the ungated clock (clusters c12, c49 and c51), so a fix that needs a
  free-running register has those three; the drill takes c12's.
* The macro clock tree's root buffers stand near the core's middle, about 72 um below the clock pin, and the
  clock port sees two BUFx12f inputs and that wire.
* The drill's change list was found by trial on the router: joins at three reset branches and one fires
  placement took M4 to M6 vias, and the first list that stayed on M1 to M3 ran at -39.7 ps of setup on the
  stage's extraction through a 265 um loop, before the loop was moved beside its flop (run r35).

Release 1.9
-----------

Release 1.9 looks for why the tree builder made 1,232 clock buffers for release 1.8's clean-routed block
placement (c2) and 1,031 for the same settings without its spare keep-out, and aims at that cause on c2's
placement, for the 1.0 GHz block alone (``runs/r33_macro_clock_tree.rst``). The registers' leaves were the same
in both trees; the 201 extra buffers stood in the trunk, 146 of them a BUFx2 ahead of a single clock gate each,
across the middle of the core. Two changes removed them: a bound on the registers per leaf, and keeping the 34
macro clock gates off the register tree while it is built. The clock-tree stage now has the second as an
option, ``macro_clock_tree``: the macro clock gates get a tree of their own from the clock port once the register
tree stands, and the register tree's root waits until the macro pins lead the registers by the given time, in
place of the step that moves each macro gate up the register tree as far as its nets allow. It is off in every
released layout, whose final DEFs build as before.

Three layouts were built on c2's placement. With the leaves bounded the power fell to 12.94 mW, but the macro
clock step moved few levels and the hold-repair cells rose to 1,314, and 1,193 with larger drivers for the step.
With the macro clock gates on their own tree the layout signed off with 12.97 mW (c2m: 13.27 mW), setup
+40.3 ps at SS, the flops 22.7 ps apart and 519 hold-repair cells, and its global route ended one track over on
one edge at the stage, on the context table's pin edge, and clean after repair. Each missed one row, so the
1.0 GHz block keeps its released layout, and all four configurations build their released final DEFs byte for
byte (run r34, ``runs/r34_release_1_9.rst``).

Limits of release 1.9
~~~~~~~~~~~~~~~~~~~~~

* The 1.0 GHz block's global route stays one track over on one edge (``signoff/pending``), its guides empty and
  its macro clock step unbounded, as released in release 1.2.
* The block's placement of release 1.8 is at the edge of routing capacity: of 32 probes of the tree and global
  route stages on it, 17 ended one or two tracks over at the stage, at 18 places, and which ones do follows no
  setting. A layout that meets the global route row on it does so by the tree it gets.
* The tree builder's log reports totals only, so its reason for giving c2's clock gates a cluster each is
  inferred from the runs, not read.
* ``macro_clock_tree`` has been signed off on one layout (d3 of run r33), not released; the clock group of the
  flow's power estimate at SS with default activity, which the probes report, is not a sign-off figure.

Release 1.8
-----------

Release 1.8 aims at the spot that limited release 1.7's layouts of the 1.0 GHz block and the 1.1 GHz grade:
H edges just inside the context table's pin edge, where only M6 crosses the table and the table's read data
crossed it on the way to single gates placed under the table (``runs/r31_table_read_guide.rst``). An optional
guide in ``flow/floorplan.tcl`` (``table_read_guide``) holds each read-data bit's only load, the I4 register's
reset gate, in the strip beside the read-data pins. The grade takes a new layout, that of commit b2b1c4e; the
1.0 GHz block, the derivative and the compact outline keep theirs byte for byte (run r32,
``runs/r32_release_1_8.rst``).

The grade is r29's clean placement with the read-data guide and the tree builder's bound at 30 ps. Its global
route ends without overflow at the stage and after repair, every read-modify-write register stands within 6.3 um
of its bank's pin edge (released: 999 beyond 12 um), and it signs off with setup +57.6 ps at SS (released
+9.2 ps), the flops 38.0 ps apart at SS (46.5 ps), 913 hold-repair cells (985) and 14.49 mW of standard-cell
power (14.37 mW). ``make rmw-distance`` joins its own checks, and ``make rmw-distance-placed`` its CI.

In the block the guide freed the table's pin edge too, and a spare keep-out between count banks 1 and 2 took the
last edge, in bank 1's guide. That layout routed clean at every stage and signed off, but drew 13.27 mW of
standard-cell power against 13.2 mW: the tree builder made 1,232 clock buffers for its placement, 201 more
than for the same settings without the keep-out. A wider tree bound grew the tree, and a higher power price for
placement shrank it but ended the global route over in bank 1's guide, so the block keeps its released layout.
The drill was written for that layout and passed its frozen check, but is not kept, since the layout is not.

Limits of release 1.8
~~~~~~~~~~~~~~~~~~~~~

* The 1.0 GHz block's global route stays one track over on one edge (``signoff/pending``), its count-bank
  guides stay empty and its macro clock step unbounded, as released in release 1.2.
* Across the block's layouts of run r31 the tree builder's buffer count moved by 300 (1,031 to 1,334) for
  changes that do not touch the clock, and 0.22 mW of the candidate's 0.32 mW over release 1.2 came from it.
  With the power target 0.25 mW above release 1.2's figure, a new block layout meets it only with a tree at
  about release 1.2's size; nothing in the flow steers the tree builder to that.
* Count bank 1's guide is the block's next edge once the table's pin edge is free: it was over in two of the
  four layouts of run r31 and two of r29.
* The grade's route stage, which routes afresh ahead of detailed routing, ends 1 track over on one edge, as the
  other configurations' do; detailed routing is clean. Its hold margin in use is 4.3 ps, and its layout derives
  3.0 ps.

Release 1.7
-----------

Release 1.7 rebuilt the 1.0 GHz block and the 1.1 GHz grade on release 1.6's fixes, the read-modify-write
registers held at their banks and the macro clock step bounded by the registers' skew, with the placement
densities read from each configuration's own maps, in three attempts each
(``runs/r29_block_grade_loop_at_banks.rst``). A new layout was to be taken only if it met every target of the
release, and neither did, so all four configurations keep their released layouts and build their final DEFs
byte for byte (run r30, ``runs/r30_release_1_7.rst``).

In both, every register stayed within 6.3 um of its bank's pin edge (released: 891 and 999 beyond 12 um). The
child channels had filled only to some 38%, since a blockage at 55% takes that share of the placer's aim;
held to 70% they took the band's overflow away. The block's best attempt ended its global route 4 tracks over
at the stage and 1 after repair, on H edges just inside the context table's pin edge, where only M6 crosses the
table. The grade, with its east strip 2 um wider, ended its global route clean, signed off with setup +23.2 ps
(released +9.2 ps) and the flops' skew at 44.7 ps (46.5 ps), and met every target but one: its hold-repair
cells were 1,462 against 1,000. Bounded at 40 ps, the macro clock step moved 7 levels where release 1.3's
moved 52, and the macros' inputs, balanced with the registers, took 1,000 delay cells. Four trials of the
clock-tree stage either kept that count or ended the global route over at the same pin edge.

``flow/picture.tcl`` now draws macros and cells without the supply straps, and the README's small picture is
the block's released layout drawn so. The runs table lists runs r25 to r30.

Limits of release 1.7
~~~~~~~~~~~~~~~~~~~~~

* The block's and the grade's global routes stay one track over on one edge (``signoff/pending``), and their
  count-bank guides stay empty, as released.
* The grade cannot have both its skew within 45 ps and its hold cells within 1,000 with the bounded macro
  clock step on the clean placement of run r29: each gate moved up hangs its wire on a driver that clocks many
  registers. A step that clocks the macros early without loading the registers' drivers (a branch of their own
  from the root, for instance) is not built.
* The context table's pin edge is the spot that every layout of the block and the grade in run r29 ended over
  on, or came within a track of: H edges just inside its pin edge, where only M6 crosses the table. Most of
  their nets are the table's read data on their way to single gates that the placer put under the table. A
  guide that holds those gates in the strip beside the pins, as the count banks' guides do, was not tried.

Release 1.6
-----------

Release 1.6 gives the compact outline ``armavir_rte_compact`` a new layout and leaves the other three
configurations as they were. Their final DEFs build byte for byte as released (run r28). The outline stays at
62% (168.210 x 130.410 um, 21,936 um2) with its pins where release 1.5 put them. The layout is that of commit
cd2a213 (``runs/r25_compact_loop_at_banks.rst``, ``runs/r26_compact_64.rst``,
``runs/r27_compact_signoff.rst``).

Each count bank's read-modify-write registers now stand in front of the bank's pins. The guides had held none
of them since the scan swap made every flop anew outside its group, and the swap now keeps the group. All 2,176
registers lie within 6.3 um of their pin edge (r23: 1,088 beyond 12 um, up to 123 um), and
``make rmw-distance`` fails on r23's layout. With the child channels and the east strip held to 70% during
placement, the global route ends without overflow (r23: 3 tracks). Three more attempts at 64% on this basis
ended 21, 5 and 6 tracks over, so 62% stays.

The clock skew had a cause after the tree builder: the macro clock step hung gates on single-load balancing
buffers and upsized upper drivers, and the gate split by a copy made its near group early. The step now keeps
a move only if the registers stay within 40 ps (``macro_clock_skew``), and the compact outline leaves the gate
split off. The flops' skew at SS is 37.6 ps (r23: 72.2 ps), setup +38.6 ps (1.040 GHz), standard-cell power
12.80 mW and 540 hold cells. The clock-tree stage reports the skew after each step. ``make routing-picture``
draws the signal wires without the supply straps and ``make congestion-picture`` the global route's edges over
capacity. The README's release history moved into this document.

Limits of release 1.6
~~~~~~~~~~~~~~~~~~~~~

* The route stage's fresh global route of the compact layout, ahead of detailed routing, ends one track over
  on one edge with physical tracks free. The global-route stage itself ends clean, and detailed routing is
  clean.
* The flow keeps a hold margin of 2.6 ps, and the compact layout's own figure is 2.9 ps. The repair on the
  extraction leaves +2.5 ps at FF.
* The other configurations' released layouts keep empty count-bank guides and the unbounded macro clock step.
  Their final DEFs are frozen.
* The 64% outline missed a clean global route in six attempts over two releases. At 64% the last track moves
  between the middle band, the context table's edges and the ack strip as each is relieved (run r26).

Release 1.5
-----------

Release 1.5 adds the compact outline ``armavir_rte_compact`` and leaves the other three configurations as they
were. Their final DEFs build byte for byte as released (run r24). The compact outline is the 1.0 GHz block's
RTL, constraints, macros, pin edges, layers and pin order in a die of 168.210 x 130.410 um, 21,936 um2 against
24,202 um2. Its layout is that of commit 8e15253 (``runs/r22_compact_global_route.rst``,
``runs/r23_compact_signoff.rst``).

The aim was the 64% outline (21,285 um2). Three attempts at 64% ended 9 to 17 tracks over at global route,
where the count banks' read and write data cross count bank 2's pin edge over the macro, so the outline is the
62% one, which the limits cap. At both heights the parent table stands beside the context table (the column
under the child row would otherwise not fit), the count channels must be at least 14 um, the lane pins keep
54.8 um of the east edge, and the spare keep-out follows the placed context table. The floorplan check, the
spare report and their bad cases cover each rule. Every flow fix of the derivative is on, and a clock gate
that must split now hands its far loads to a copy of itself, so they stay where the tree balanced them
(45 ps earlier launch on the derivative's split registers, run r23). ``make path-classes`` reports the launch
and capture clock arrival of each class's worst path. The derivative's two surviving mutants are caught by a
project bench of the same top (``tests/bench/armavir_rte_directed_tb.sv``), which sign-off takes as the
derivative's and the compact outline's extra bench. At a release only the locked bench counts.

Limits of release 1.5
~~~~~~~~~~~~~~~~~~~~~

* The derivative's released layout keeps its clock-gate split by buffer. The six port registers behind the
  split buffer launch later than the tree balanced them, and the derivative's closest setup path (+39.0 ps)
  starts at one of them. The split by a copy of the gate, which the compact outline uses, took that launch
  45 ps earlier in a trial of the derivative to global route (run r23). The derivative's final DEF is frozen.
* The compact outline's denser rows cost clock margin. The flops' skew at SS is 72.2 ps (42.9 ps in the
  1.0 GHz block), the worst clock-tree pin 61.4 ps against 65, and the port registers 36.9 ps from the mean
  against 50. Its standard-cell power is 13.16 mW against a bar of 13.2 mW. Its own hold margin is 5.2 ps
  against the flow's 2.6 ps, and the repair on extracted parasitics leaves sign-off's hold at FF at +1.6 ps.
* The count banks' read-modify-write guides hold few of their own registers. The placer keeps other cells out
  of them but leaves many of the guided registers elsewhere (run r22). They keep the space in front of the
  banks' pins free, and taking them away made the compact outline's global route worse.

Release 1.4
-----------

Release 1.4 adds the derivative ``armavir_rte_inflight16`` and leaves the 1.0 GHz block and the grade as they
were. Their final DEFs build byte for byte as released (run r21). The derivative is the RTL elaborated at
INFLIGHT = 16, through the top's ``ARMAVIR_RTE_INFLIGHT`` default, which its design description defines. Without
the define the RTL elaborates as before. It has its own outline (die 189.702 x 146.880 um, from its synthesis
by the floorplan rule), pin order (``flow/pin_order_inflight16.txt``, the 1.0 GHz order spread over the longer
edges), constraints (``constraints/armavir_rte_inflight16_*.sdc``), settings overlay
(``flow/settings_inflight16.tcl``), sign-off configuration with its locked limits, build folder
(``build/armavir_rte_inflight16/``) and views (``views/armavir_rte_inflight16.lef`` and
``views/armavir_rte_inflight16_*.lib``). Its layout is that of commit 584e553
(``runs/r19_inflight16_layout.rst``, ``runs/r20_inflight16_signoff.rst``).

The derivative needed four flow settings of its own, each off or unchanged in the released configurations:

* an M5 keep-out on the 128x64 register files' pin edges, since their supply rails stand so close to the pins
  that a via on a pin breaks the M4 rules (1,157 router violations to none),
* a clock buffer for the far loads of a clock gate that can grow no more,
* the ECO's port delays taken after its extraction, since the flow had seen a port's hold at FF 4 ps better
  than sign-off,
* a placement density of 0.65 with a routability aim of 0.85, which took the global route from six tracks
  over to none.

It uses the macro clock advance with driver upsizing of the grade from the start. The grade's bench now runs
at 0.909 ns, since the lock's register-file models count time in ps, and the Python scripts share one LEF
reader (``scripts/lef_macros.py``) with their outputs on the released layouts unchanged.

Limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~

* In the derivative, two of sign-off's 30 drawn mutants survive the locked bench (a bit of count bank 5's
  ``written`` vector, and context 48's ``armed_q[15]`` stuck at 1 in the retire stage's done term). The
  project's directed bench of release 1.5 catches both (run r23), but at a release only the locked bench
  counts, and there the figure stays 28 of 30 against a bar of 26. The directed bench reaches into the locked
  bench's environment class, so a change there can break it, and sign-off's design check does not look at it.
* The derivative's global route is clean at the flow's global-route stage, but the route stage's fresh global
  route ends one track over on one edge, with physical tracks free. Detailed routing is clean.
* The derivative's hold margin on its own layout is 3.0 ps against the flow's 2.6 ps (``doc/spec.rst``,
  section Clocking). The repair on extracted parasitics covers the difference.
* The ECO's reading of the port delays after its extraction, the clock-gate split and the 128x64 pin keep-out
  stay off in the 1.0 GHz block and the grade, whose layouts are frozen. The ECO there still picks its port
  reference on the placement's estimate (run r19).

Release 1.3
-----------

Release 1.3 adds the 1.1 GHz speed grade and leaves the 1.0 GHz block as it was. ``make signoff`` builds the
same final DEF as release 1.2 from commit c6d9778's flow (checked byte for byte). The grade has the RTL
(fefbb37), bench, die, pin order, macro places and abstract LEF of the 1.0 GHz block, and its own
constraints (``constraints/armavir_rte_1100mhz_*.sdc``), settings overlay (``flow/settings_1100mhz.tcl``),
sign-off configuration with its locked limits, build folder (``build/armavir_rte_1100mhz/``) and Liberty views
(``views/armavir_rte_1100mhz_*.lib``). Its layout is that of commit 90811d0 (``runs/r16_macro_hold.rst``,
``runs/r17_grade_1100mhz.rst``), and run r18 records the release runs of both configurations
(``runs/r18_release_1_3.rst``).

The grade closed with the 1.0 GHz flow and one change at the cause of the macro hold cells. Where the macro
clock advance refuses to move a gate up the tree for a few ps of slew, the driver of the gate's new net may
now take up to two larger sizes. That takes the grade's macro hold cells from 694 to 74 for 9.5 ps of setup
(run r16). ``make path-classes`` gives the worst setup slack by class of path (count-bank read-modify-write,
lookup to lanes, retire bitmap, ports) at any stage (run r17), and a constraints check of both modes runs in
CI and in ``make signoff`` for either configuration.

Limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~

* The 1.0 GHz layout keeps the released setting and its 571 macro hold cells, though the flow's fix for them
  is in. Run r16 shows the same change taking them to 79 on that block with 20 ps more setup slack. The grade
  uses it.
* The hold margin measured on the release 1.2 layout is 4.1 ps at the 99th percentile, against the 2.6 ps
  that every configuration uses. The repair on extracted parasitics covers the difference, and sign-off's
  hold at FF is +1.3 ps there. The grade's own layout needs 1.2 ps (``doc/spec.rst``, section Clocking).

Release 1.2
-----------

Release 1.2 adds spare cells for metal-only fixes with the RTL (fefbb37), the outline, the macro places, the
pin order and the bench unchanged. Every change is in the flow and its settings (``runs/r14_release_1_2.rst``,
``runs/r15_eco_drill.rst``). Its layout is that of commit c6d9778.

===============================================  ===================  =====================  ==============
Figure                                           Release 1.1 (r13)    Release 1.2 (r14)      Target
===============================================  ===================  =====================  ==============
spare cells (52 clusters of 13)                  none                 676, 1.2% of cells     500 to 700
largest register-to-cluster distance             n/a                  21.0 um                at most 25 um
hold-repair cells in the final layout            607                  686                    at most 2,000
of them on scan shift paths                      6                    5                      at most 500
standard-cell power on the workload, TT          12.91 mW             12.95 mW (-10.4%)      10% under 1.0
setup at SS, hold at FF, both modes              +38.8 / +1.9 ps      +34.9 / +1.3 ps        met
global-route overflow, flow                      2 tracks on 2 edges  1 track on 1 edge      open
ECO drill: cells changed, layers changed         n/a                  0; M1 to M3, V1, V2    metal only
===============================================  ===================  =====================  ==============

Each spare cluster holds an SDFHx1 scan flop, a BUFx4, an XOR2, an AO21, an OA21, two NAND2, two NOR2, two
inverters and a tie-high and a tie-low cell that hold every input (``doc/spec.rst``, section Spare cells).
The clusters are fixed in the rows before global placement, on a grid that puts every point of the
standard-cell area within 22.5 um of a cluster, outside the two boxes where global routing is tight. The tie
nets stay on M2 and M3. The spare flops join the clock leaf of their nearest register once the tree is built
and are in no scan chain. ``make spare-report`` gives the counts, places and distances of any layout.
Placement density rose from 0.60 to 0.70, which keeps the clock tree at release 1.1's size with the clusters
in the rows. The ECO stage now upsizes clock drivers over the tree's transition limit and puts scan-input
delay cells beside far first flops.

The drill (``eco/``, ``make eco-drill``, run r15) made two late fixes in metal alone: TIMEOUT 8,192 after reset
in place of 4,096, and a sticky timeout flag on status item 5 bit 16 (a new register and its read path).
Eight spares in two clusters were rewired by a change list. The 17 touched nets were routed on M2 and M3 with
every other net held. Sign-off of the drill (``signoff/armavir_rte_drill.toml``, ``--only
logic,timing,layout,decks``) ends PARTIAL with every check that ran passing: equivalence with the patched RTL
and its synthesis, timing in both modes at every corner, DRC, LVS, and the frozen check (no cell added,
removed, moved or resized, with ports, pins, outline, clock tree, V3 and M4 to M9 unchanged). The
function group is left out, since the locked bench checks the released behavior. The drill's stage took
31.5 s against 99 s for the whole flow.

Limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~

* The spare flops are in no scan chain, so a register that a fix builds in one (as the drill's timeout flag)
  has no scan access. Spare outputs drive nothing and carry no net, so sign-off's structure check finds
  nothing to list among them. After the drill two clusters are spent, and the spare report of the drill's
  layout finds a register 29.8 um from the nearest usable cluster.
* The drill's sign-off leaves out the function group (the locked bench checks the released behavior). Its
  first change list took a reset from the wrong reset-tree register. The rtl check caught it, but the
  equivalence check against the patched synthesis did not (``runs/r15_eco_drill.rst``).

Release 1.1
-----------

Release 1.1 recovers the hold-repair cells and clock power of release 1.0 with the RTL (fefbb37), the
outline and the bench unchanged. Every change is in the flow and its settings (``runs/r11_hold_census.rst``,
``runs/r12_hold_and_clock_power.rst``, ``runs/r13_release_1_1.rst``). Its layout is that of commit 6c060bb
(run r13).

===============================================  ===================  =====================  ========
Figure                                           Release 1.0 (r10)    Release 1.1 (r13)      Target
===============================================  ===================  =====================  ========
hold-repair cells in the final layout            7,309                607                    met
of them on scan shift paths                      4,626 (r11)          6                      met
standard-cell power on the workload, TT          14.45 mW             12.91 mW (-10.7%)      met
setup at SS, hold at SS and FF, both modes       +57.6 / +9.5 ps      +38.8 / +1.9 ps        met
global-route overflow, flow                      0                    2 tracks on 2 edges    open
global-route overflow, margin probe (+5 points)  not run              7 tracks (afresh)      given
===============================================  ===================  =====================  ========

The changes are these:

* The scan chains are stitched again after the clock tree, along the tree's leaves.
* The macros' clock gates sit two levels up the tree, so the macros are clocked ahead of the registers.
* Each macro input that still misses hold gets one sized delay cell beside its pin (274 macro hold cells in
  place of 1,040).
* The hold repair's margin is 2.6 ps in place of 10 ps, derived from the global-route estimate against
  extraction (``doc/spec.rst``, section Clocking), and after global routing it repairs only the ends that
  miss it.
* The clock tree takes BUFx2 to BUFx8 sized by load below a BUFx12f root, no DC clock gates, wires on M5 to
  M7 and a skew bound of 45 ps. It draws 3.74 mW in place of 5.22.
* Placement and repair price power.

``fakeregfile_128x64``, which the design does not hold, left ``design.json``, both constraints and the
scripts. ``make hold-census``, ``make hold-margin`` and ``make grt-usage`` give the census, the margin and the
global-route usage of any layout.

Release 1.0
-----------

Release 1.0 is the layout of commit e3b74e5, signed off with nothing open (``runs/r10_closing_signoff.rst``).
A clean clone of it with ``build/`` empty ran ``make signoff``, which ended ``SIGNOFF PASS`` with the locked
limits and every one of the project's own checks passing. ``make views`` then found every view current, and
``signoff run --release`` ended ``SIGNOFF PASS`` with nothing open.
