Design review
=============

The architecture plan was reviewed against the requirements in three passes by reviewers who had no part in
writing it, and a second set of cases (DR-14 to DR-17) was worked through the plan later. DR-18 and DR-19 came
from the protocol models (:doc:`protocol_models`), and DR-20 to DR-24 from the review of the compact outline's
plan. Each row is a fault that was shown with a concrete case, and
the specification carries every fix. A bench run is named by its plusarg (``test=flush`` is the run started
with ``+test=flush``). A planted fault is named by its patch in ``tests/faults/``, and sign-off checks that
the run given beside it fails on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ready outputs stay high for one or two edges after ``rst_n`` falls and transfers are lost; outputs are X at power-up.
     - high
     - Every valid and ready output is gated by the synchronizer's asynchronously cleared output and by a port enable set after the tree releases the logic.
     - ``test=reset`` (no handshake while ``rst_n`` is low or outputs are masked, minimum length, mid-traffic, first access); the four-state reset simulation; fault ``ready_in_reset`` (``test=reset``)
   * - DR-2
     - A context with no valid child never retires and its window blocks every context.
     - high
     - A childless segment completes when its issue write lands and retires in order.
     - ``test=fanout`` (zero children), ``test=random``
   * - DR-3
     - Disabling a context with segments in flight drops their acks; restarting its numbers lets a late ack complete a new segment.
     - high
     - Disable stops sending only; FLUSH marks armed slots done and aborted; numbers never restart.
     - ``test=flush``
   * - DR-4
     - With ``up_ready`` low, a retired slot is reused and the new segment's issue write overwrites the tag still to be sent.
     - high
     - ``oldest`` moves only when the run is captured in the holding register; R1 picks only while it is free.
     - ``test=backpressure``; ``count_pipeline`` model
   * - DR-5
     - The same child's ack on two ports in one cycle lowers the count by two.
     - high
     - Acks merge by child bits; a repeated bit is one error.
     - ``test=acks``; ``ack_messages`` model
   * - DR-6
     - Issue writes ahead of acks on the write port push an ack past the 6-cycle bound; holding acks deadlocks.
     - high
     - Acks own the write port; issue writes are write-only requests scheduled two cycles ahead.
     - ``test=latency``, ``test=acks``; ``count_pipeline`` model
   * - DR-7
     - Bank = ``seq[2:0]`` puts interleaved contexts at equal sequence numbers into one bank.
     - medium
     - Bank = ``(seq + ctx) mod 8``.
     - ``test=workload`` (``ack_per_kcycle``)
   * - DR-8
     - M6 and M8 both run east to west and meet only by chance, so the grid and IR fail.
     - high
     - Sparse vertical M7 straps join M6 to M8.
     - sign-off grid and ir checks on the routed layout
   * - DR-9
     - 34 free-running macro clock pins draw about 91 mW.
     - medium
     - Every macro clock pin is gated by its access.
     - the testbench's macro port check in every run (no clock edge or enable without an access); sign-off power check; power in ``runs/``
   * - DR-10
     - Typical-only macro views and 50 ps of macro hold over 1,500 to 2,600 pins.
     - medium
     - 10% macro derate in the constraints; room for hold buffers at the pin edges.
     - routed timing at FF with the hold-buffer count in ``runs/``
   * - DR-11
     - Soft blockages in front of pin edges; pins placed on the wrong edge.
     - medium
     - Guide regions at each bank's pin edge, no blockage in front of a pin edge.
     - ``scripts/check_floorplan.py`` in CI; the placement picture in ``runs/``
   * - DR-12
     - With the context table in the north row the child-bank channels shrink to about 8 um.
     - medium
     - Context table below the north row on the east side, channels of at least 12 um.
     - global-route congestion of the layout in ``runs/``
   * - DR-13
     - Last ack to upstream ack took exactly 10 of 10 cycles.
     - medium
     - The completion carries its tag; planned at 9 cycles.
     - ``test=latency`` on the RTL and, through sign-off's gate simulation, on the routed netlist
   * - DR-14
     - A flush cannot pass the segment stalled on the failed child's window, so every context hangs.
     - high
     - The window timeout disables and flushes the stalled context without an ingress packet; its segments complete as aborted.
     - ``test=timeout``; ``ack_messages`` model; fault ``timeout_never`` (``test=timeout``)
   * - DR-15
     - After a reset, acks from before it match new segments of the same numbers.
     - high
     - ENABLE with load sets the first sequence number; the engine picks one far from the old range.
     - ``test=reset`` (old acks after reset)
   * - DR-16
     - An ack in the pipeline during a flush completes the slot after it is freed and reused.
     - high
     - A completion sets ``done`` only in an armed slot; armed is set on landing and cleared at retire.
     - ``test=flush`` (acks in flight during the flush); ``count_pipeline`` model; fault ``done_unarmed`` (``test=flush``)
   * - DR-17
     - Retire reads a childless segment's tag before its issue write lands.
     - high
     - Done is set only when the issue write lands; tag reads are forwarded from A4 and A5.
     - ``test=fanout``, ``test=flush``; ``count_pipeline`` model; faults ``early_tag_read`` (``test=fanout``) and ``no_forwarding`` (``test=acks``)
   * - DR-18
     - R1 picks a context again at the edge its run is captured, still sees the old ``oldest`` and acks the segment twice.
     - high
     - R1 never picks a context whose run is in R1 or R2.
     - ``count_pipeline`` model; ``test=fanout`` (each segment acked exactly once)
   * - DR-19
     - With TIMEOUT 0 a child that never acks holds the ingress stream of every context.
     - medium
     - None in the design: TIMEOUT 0 turns the timeout off by choice, and the specification states the engine's duty.
     - ``ack_messages`` model (shown with the timeout off); ``test=timeout``
   * - DR-20
     - At 64% (core 124.2 um tall) the released east column, parent table below the context table, needs 126.8 um; a context table in the north-east corner instead leaves the child row 115 um for 126.9 um of banks and 12 um channels.
     - medium
     - The parent table stands beside the context table on its west side, so the column is 118.8 um and both rows keep the full width, with channels of 18.88 um at 64% and 19.40 um at 62%.
     - The floorplan stage on both outlines, with ``make floorplan-check OUTLINE=compact`` and its bad case ``tests/cases/floorplan_bad_compact`` (runs r22, r23)
   * - DR-21
     - With only the outline changed, the released scripts keep the parent table below the context table, the count row stops short of it and its channels shrink to about 8 um, which both the count-channel guard (6 um) and the floorplan check pass.
     - high
     - The compact outline's count channels are at least 14 um (two 6 um guides and two halos), so the floorplan stops on that arrangement (7.55 um at 62%), and the floorplan check fails it.
     - The floorplan stage with the parent table below (run r22); ``make floorplan-check-bad OUTLINE=compact``, which reports 9.15 um below 14 um
   * - DR-22
     - At 64% the rows hold about 63% of their area in cells at placement, so a placement density of 0.65 leaves no headroom, and the released block already ends 1 track over at 56%.
     - high
     - The die ceiling is the 62% outline; 64% is taken only if its global route ends without overflow. Three attempts at 64% ended 9 to 17 tracks over, so the outline is 62%.
     - Global routes of both outlines with the congestion map at the hot spots (run r22); the 62% layout's sign-off (run r23)
   * - DR-23
     - With the lane stretch fitted to the context table alone, the 520 lane pins go from 0.105 to 0.090 um pitch at the block's densest spot.
     - medium
     - The lane pins keep at least 54.8 um of the east edge (``lane_stretch_min``), down from the context table's top.
     - ``flow/pin_order_compact.txt`` (54.72 um from the first lane pin to the last); the floorplan check's stretch rule and its bad case; global-route usage at the context table's pin edge (runs r22, r23)
   * - DR-24
     - The spare keep-outs are absolute coordinates: at the compact outline one box straddles the core edge and three clusters land 4 um in front of the context table's pin edge.
     - medium
     - Keep-outs follow the placed context table (``spare_keepouts_context``); the spare report fails a cluster inside one.
     - ``make spare-report-placed OUTLINE=compact`` and ``make spare-report OUTLINE=compact``; ``make spare-report-bad`` with ``tests/cases/spare_report_keepout`` (run r23)

Release reviews
---------------

Each release is reviewed against its own layout and records. A finding gets a row here with the run or test
that shows it closed; the runs are under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The 1.1 GHz grade's design description ran the bench at 1 ns, because the register-file models compared read and write times in whole ns and found collisions that are not there at 0.909 ns.
     - medium
     - The models count time in ps. The grade's design description gives 0.909 ns as the bench's clock, and the 1 ns exception is gone from the Makefile and the notes.
     - The grade's sign-off with ``--release``, whose bench runs at 0.909 ns (run r21)
   * - RR-2
     - Five Python scripts each carried their own LEF reader, so a fix to one left the others as they were.
     - low
     - One reader, ``scripts/lef_macros.py``, for every script.
     - Each script's output on the released layouts of the 1.0 GHz block and the grade, before and after, byte for byte (run r21)
   * - RR-3
     - The derivative's first route left 1,157 violations at the pin edges of the 128x64 count banks: their M4 supply rails end 48 nm inside the pin edge, and a via dropped onto a pin breaks the M4 spacing rules to them.
     - high
     - An M5 keep-out 0.06 um to either side of each 128x64 pin edge, set in the floorplan, so the router reaches those pins along M4.
     - Detailed route of the derivative with no violation, and sign-off's drc (runs r19, r20)
   * - RR-4
     - At 16 segments each context's retire registers are 64, and context 0's stand in two places 50 um apart; its clock gate, at the largest size, drove both wires to over the ECO's slew bound after routing, and the ECO stopped.
     - medium
     - A clock gate at its largest size whose loads see more than 50 ps on the placement's estimate hands its farther loads to a clock buffer beside it (four gates in the derivative; off in the released configurations).
     - The ECO's clock slew step and the project's clock skew and transition check on the derivative (runs r19, r20)
   * - RR-5
     - The records of releases 1.2 and 1.3 gave the block's leakage (2.41 and 2.42 mW, the macros' 2.32 mW included) as that of the standard cells.
     - low
     - The standard cells' leakage is given apart: 0.09 mW in the 1.0 GHz block, 0.10 mW in the grade and 0.12 mW in the derivative.
     - ``make hold-census CENSUS_POWER=...`` on each configuration's sign-off ``power/instances.tsv`` (runs r14, r17, r20)
   * - RR-6
     - Two mutants survived in the derivative's draw: count bank 5's ``written`` bit 117 inverted, and context 48's ``armed_q[15]`` stuck at 1. The locked bench never acks a word after another context's issue write to the same bank, and never reloads a flushed window at the top slot.
     - medium
     - A project bench of the same top, ``tests/bench/armavir_rte_directed_tb.sv``, with two runs written from the specification (``test=shared_banks``, ``test=late_acks``), taken by sign-off as an extra bench of the derivative and of the compact outline. At a release only the locked bench counts, so the release figure stays 28 of 30.
     - Sign-off's mutants check of the derivative with the extra bench: 30 of 30 and 20 of 20 caught, mutants 20 and 22 by the two runs (run r23)
   * - RR-7
     - With three configurations CI took 14.8 min alone on a clean clone, close to the 20 min aim, and a fourth configuration was due.
     - medium
     - CI runs each configuration's lock, constraints check and early sign-off, and the flow to placement; the compact outline adds its floorplan check with its bad case, the spare report and equivalence. The four configurations run side by side, each in its own build folder and log; in turn they took 19.5 min.
     - CI on a clean clone, alone on the machine (run r24)
   * - RR-8
     - The compact outline's count-bank guides did not bind. With regions of the kinds meant to bind their members, 119 of bank 0's 272 read-modify-write registers still stood more than 12 um off its pin edge.
     - high
     - The scan swap made every flop anew, and the new flop joined no group, so every guide was empty from the scan swap on. The swap now puts each new flop into its old flop's group (``scan_swap_keep_groups``, on in the compact outline; the frozen layouts of the other configurations keep their empty guides). Global placement then holds every member inside its guide, and no later stage moves one out.
     - ``scripts/guide_members.py`` by stage on r23's layout and on the new one; ``make rmw-distance`` (0 of 2,176 registers beyond 12 um, worst 6.3 um) and its bad case, r23's layout (1,088 beyond, worst 123.1 um), run in CI (runs r25, r27)
   * - RR-9
     - The compact outline's flops were 72.2 ps apart at SS, against the tree builder's 45 ps bound and the 1.0 GHz block's 42.9 ps, and the record blamed the denser rows without a run.
     - medium
     - Measured after each step of the clock-tree stage, r23's flops were 27.9 ps apart after the tree builder (the block's 26.3 ps). Moving the macro clock gates up the tree took them to 61.3 ps, by hanging gates on single-load balancing buffers and by upsizing upper drivers, and the gate split by a copy to 74.7 ps. The moves now stand only if the registers behind the cells they shift stay within 40 ps (``macro_clock_skew``), and the compact outline leaves the gate split off.
     - The project's clock skew check on the new compact layout, 37.6 ps at SS (run r27), and the step-by-step rerun of r23's tree stage (run r27)
   * - RR-10
     - The layout pictures drew the M8 and M9 straps over everything, so channels and signal routing could not be read, and no picture showed where the global route was over.
     - low
     - ``make routing-picture`` draws the signal wires by layer without M8 and M9, with an optional box for a hot spot, and ``make congestion-picture`` draws the global route's edges over capacity over a heat map. Its bad case, an unreadable report line, runs in CI.
     - ``runs/layout_compact.png``, ``runs/congestion_r25_62.png`` and ``runs/congestion_r26_64_*.png`` (runs r25, r26, r27)
   * - RR-11
     - The README had grown to 32 kB of release history, which buried the block, its targets and its status.
     - low
     - Each release's section moved to :doc:`release_notes`. The README keeps the design, the targets table, the status with each configuration's layout commit, what is open, the release table and how to build.
     - ``README.rst`` and ``doc/release_notes.rst``, both read by docutils without error, with every run and file that they name present
   * - RR-12
     - The released 1.0 GHz block and 1.1 GHz grade built count-bank guides that held none of their registers (RR-8 applies to them): 891 and 999 of 2,176 read-modify-write registers stood more than 12 um from their bank's pin edge, and the grade's worst path was that loop.
     - medium
     - Both were rebuilt with the scan swap keeping each flop's group, three attempts each: every register stayed within 6.3 um of its bank's pin edge at every stage, and in the grade the class's final slack rose from +1.1 to +15.3 ps. Neither layout met every target of the release (RR-13, RR-14), so both keep their released layouts and their empty guides, as listed in :doc:`release_notes`.
     - ``make rmw-distance-placed`` on each attempt and ``make rmw-distance`` in the grade candidate's sign-off (run r29)
   * - RR-13
     - The block's and the grade's flops owed their skew to the unbounded macro clock step (RR-9's first cause): the grade reached 46.5 ps at SS, over the tree builder's 45 ps, and the block 42.9 ps.
     - medium
     - Bounded at 40 ps on the estimate, the grade's step stopped at 39.3 ps (release 1.3: 47.2 ps) and the candidate signed off at 44.7 ps, but it moved the macro clock gates 7 levels in place of 52, and with 1,000 delay cells at the macros' inputs the hold-repair cells came to 1,462, over the 1,000 allowed. A tighter tree builder bound, moves ordered by cost, and upsizing for the skew did not give both rows with a clean global route. The grade keeps release 1.3's layout and its 46.5 ps; in the block the bound never took effect (25.2 to 28.0 ps in attempt b3), and it keeps release 1.2's 42.9 ps.
     - ``cts/skew_steps.txt`` of each attempt beside a rebuild of release 1.3's tree stage, the candidate's sign-off and four trials of the clock-tree stage (run r29)
   * - RR-14
     - Release 1.6's cause of global-route overflow, a band denser than the placer's aim beside channels held to a third of it, had not been tried at 56%; the block's and grade's last track had been attacked in release 1.1 without that reading.
     - medium
     - Read at 56%, the child channels stood at their cap (55% of the aim of 0.70, some 38%) while the band reached 71 to 74%. Channels at 70% with the east strip held at 55% took the band's and the count channels' edges away; in the grade, with the strip 2 um wider, the global route ended clean at the stage and after repair. In the block the best attempt ended 4 tracks over at the stage and 1 after repair, on H edges inside the context table's pin edge where only M6 crosses the table, carrying the table's read data to gates that the placer put under it, and every grade tree but one ended over on the same edges. The block keeps its released layout and the item stays in ``signoff/pending``.
     - The density maps, congestion reports and pictures of the six attempts and four trials (run r29, ``runs/congestion_r29_block_3.png``, ``runs/congestion_r29_1100mhz.png``)
   * - RR-15
     - The README's small layout picture drew the M9 straps over everything, and RR-10 named ``runs/layout_compact_routing.png``, which was not in ``runs/``.
     - low
     - ``flow/picture.tcl`` leaves every supply layer out and draws macros and cells alone; ``runs/layout.png`` and ``runs/layout_small.png`` are drawn so from the 1.0 GHz block's released layout. RR-10 names ``runs/layout_compact.png``, the routing picture that is committed.
     - ``runs/layout_small.png`` and RR-10 above, with every file that the README and this table name present (run r30)
   * - RR-16
     - The compact outline's hold margin, derived on its own layout in r27, is 2.9 ps while its flow keeps 2.6 ps.
     - low
     - The compact outline keeps its released layout, so its 2.9 ps against 2.6 ps stays listed, with FF hold at +2.5 ps after the repair on extracted parasitics. A new layout sets its margin from its own figure: the grade's candidate derived 4.3 ps, was built with it and then derived 4.1 ps (run r29).
     - ``make hold-margin`` on r27's layout and on the grade's candidate (runs r27, r29); :doc:`release_notes`, release 1.7
   * - RR-17
     - The 1.0 GHz block's limiting edge, just inside the context table's pin edge where only M6 crosses the table, had a known cause (the table's read data bound for single gates placed under and west of the table) and no fix had been tried at it.
     - medium
     - An optional guide (``table_read_guide`` in ``flow/floorplan.tcl``) holds each read-data bit's only load, the I4 register's reset gate, in the strip beside the read-data pins. In both configurations the table's pin edge then carries no overflow. The block's next edge was in count bank 1's guide, at a spare cluster's end; a keep-out there gave a layout that routed clean and signed off, but drew 13.27 mW of standard-cell power against 13.2 mW, from a clock tree of 1,232 buffers where the same settings without the keep-out made 1,031. Two trials at the tree (bound 55 ps: 1,334 buffers; power price 3: 1,108 buffers and the global route 5 and 1 tracks over in bank 1's guide) did not give both rows, so the block keeps its released layout and the item stays in ``signoff/pending``.
     - The read-data nets and loads of r29's b3, four layouts and their congestion pictures, the candidate's sign-off and its instance power beside release 1.2's (run r31, ``runs/congestion_r31_block_1.png``, ``runs/congestion_r31_block_2.png``)
   * - RR-18
     - The grade's hold-repair cells and its global route had been traded against each other at that same edge: the tree that took the hold cells to 886 ended over at the table's pin edge.
     - medium
     - With the read-data guide and the tree builder's bound at 30 ps, the grade's layout meets every target: 913 hold-repair cells (333 at macro inputs), the global route clean at the stage and after repair, the flops 38.0 ps apart at SS, setup +57.6 ps. It is the grade's release 1.8 layout.
     - ``make signoff GRADE=1100mhz SIGNOFF_FLAGS=--record``, ``make hold-census``, ``cts/skew_steps.txt`` and the congestion picture (run r31, ``runs/congestion_r31_1100mhz.png``); release runs (run r32)
   * - RR-19
     - The guides that hold, the bounded macro clock step and the clean global route existed only in r29's copies: the layouts that integration receives still had 891 and 999 read-modify-write registers more than 12 um from their banks and the pending row.
     - medium
     - The grade's released layout now holds every one of the 2,176 registers within 6.3 um of its bank's pin edge, with the bounded step and a clean global route, and ``make rmw-distance`` runs in its own checks and ``make rmw-distance-placed`` in its CI. The 1.0 GHz block keeps release 1.2's layout (RR-17), with its 891 registers and its pending row, and so do the derivative's empty guides.
     - The grade's sign-off and CI (runs r31, r32); ``signoff/pending``
   * - RR-20
     - The tree builder's buffer count was not steered: across release 1.8's block layouts it moved by 300 (1,031 to 1,334) for changes that do not touch the clock, more than the 0.25 mW between release 1.2's power and the target.
     - medium
     - On c2's placement the 201 extra buffers were all in the trunk: 146 BUFx2 each driving one clock gate (context, flag, retire-bitmap and count-bank gates, across the middle of the core), with the registers' leaves the same in size and span. Two changes removed them: a bound on registers per leaf (``clock_cluster_size``), which weakened the nets above the macro clock gates so that the macro clock step moved fewer levels and the hold cells rose to 1,314 and 1,193, and an optional tree of their own for the macro clock gates (``macro_clock_tree``, ``flow/macro_tree.tcl``), which gave the smallest register tree on each of four placements (956 to 1,077 buffers) and a macro lead that no longer depends on the register tree. Both stay off in the released layouts.
     - The trees of c1 and c2 compared and mapped, trials of the tree step on five placements, 66 probes of the tree and global route stages, three layouts (run r33, ``runs/clock_tree_r33.png``)
   * - RR-21
     - The block's clean-routed candidate missed power by 0.07 mW, less than placements scatter by, so its figure was a property of the tree it happened to get.
     - medium
     - With the macro clock gates on their own tree, c2's placement signed off at 12.97 mW (c2m: 13.27 mW), with the clock tree at 3.74 mW (4.01 mW), setup +40.3 ps, the flops 22.7 ps apart at SS and 519 hold-repair cells. Its global route ends one track over on one edge at the stage, on the context table's pin edge, and clean after repair; of 32 probes of the tree step on the same placement, 17 ended one or two tracks over at the stage at 18 places, so that row now limits. The three attempts are spent and the block keeps release 1.2's layout, with the row in ``signoff/pending``.
     - d3's ``make signoff`` (SIGNOFF PASS, 31 passed), sign-off's power check on d1 and d2, their congestion pictures (run r33, ``runs/congestion_r33_block_1.png`` to ``_3.png``)
   * - RR-22
     - Count bank 1's guide was the block's next edge once the context table's pin edge was free.
     - low
     - With release 1.8's spare keep-out between count banks 1 and 2, bank 1's guide carried an edge over in 1 of the 32 probes on c2's placement and in none of the three layouts. The edges that remain move with the tree: count-bank channels, the band and the context table's pin edge.
     - The probes' congestion reports (run r33)
   * - RR-23
     - Release 1.9's acceptance rule asked a new block layout for no global-route overflow at the stage, a row that the released layout itself did not meet (1 track over at the stage and 1 after repair). The rule therefore kept release 1.2's layout against run r33's d3, which was equal or better in every other row: setup +40.3 against +34.9 ps, hold at FF +4.1 against +1.3 ps, the flops 22.7 against 42.9 ps apart, 519 against 686 hold-repair cells, no read-modify-write register beyond 12 um against 891, and the global route 1 / 0 / 2 against 1 / 1 / 2 tracks (stage, after repair, route stage); only its standard-cell power, 12.97 against 12.95 mW, lay 0.02 mW above, inside the 0.1 mW by which placements scatter and under the 13.2 mW target.
     - medium
     - A new layout is now judged against the released one row by row: it must meet every target that the released layout meets, and be no worse than the released layout in a row that it misses, so that a layout that is better on an open row is not held back by that row. Under that rule d3 is release 1.10's 1.0 GHz layout; its settings are in ``flow/settings.tcl``, and a clean clone rebuilds it with d3's figures. The global-route row stays in ``signoff/pending``, narrowed to the new layout's 1 / 0 / 2.
     - The clean-clone build and ``make signoff SIGNOFF_FLAGS=--record`` (SIGNOFF PASS figures equal to d3's), the release runs of all four configurations and the drill's sign-off on the new layout (run r35)
   * - RR-24
     - Retire picked no context while a run waited for its tag read. R1 held each run through the two cycles of its tag read, so a run without its tag in hand cost three cycles. With child windows of 1, once ``up_ready`` had been held low every run needed a tag read and the block stayed at 333 segments per 1000 cycles for as long as the traffic lasted.
     - high
     - A run spends one cycle in R1. One that is not captured there waits in one of three R2 entries for its tag read and the holding register, and R1 picks in every cycle in which the holding register is free, never a context with a run in R1 or R2. The holding register takes the oldest waiting run first.
     - ``test=backpressure`` (1000 segments per 1000 cycles before and after the stall), ``test=workload``; the ``count_pipeline`` model (run r36)
   * - RR-25
     - The retire's ``tag_read_returns`` assertion fired during a scan shift. The clock gates take ``scan_en`` as their test enable, so every gated register loads its next state in a shift, and a run waiting for its tag sees its context change.
     - medium
     - The design's assertions are off while ``test_mode`` is high, which covers the shift and the capture cycles, as well as in reset.
     - ``test=reset`` (a shift and capture under traffic, then a reset; run r36)
