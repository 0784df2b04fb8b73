r35: release 1.10, the 1.0 GHz block's layout with its macro clock gates on a tree of their own
===============================================================================================

Release 1.10 gives the 1.0 GHz block run r33's d3 as its released layout. d3 is release 1.8's clean-routed
placement of the block (run r31's c2m: the context table's read-data guide, the scan swap keeping each flop's
group, the spare keep-out between count banks 1 and 2, the child-row channels at 70% and the east strip at 55%,
the macro clock step bounded at 40 ps, hold margin 4.6 ps) with the macro clock gates on a tree of their own,
60 ps ahead of the registers (``macro_clock_tree 60``). The RTL, the outline (die 176.796 x 136.890 um,
24,202 um2), the pin order and the locked limits are unchanged. Every run below is the flow with six threads.

Why d3 is taken
---------------

Release 1.9 asked a new layout for no overflow at the global route stage, a row that the released layout
(run r14) did not meet either, and so kept the weaker layout (RR-23 in ``doc/design_review.rst``). A new layout
is now taken when it meets every target that the released layout meets and is no worse in a row that the
released layout misses. The columns: run r14 (release 1.2's layout), d3 as signed off in its copy (run r33), and
the layout that the committed settings build from a clean clone, signed off in its release run (r35). Times in ps
unless stated.

==========================================  ==============  ==============  ==============  ==============
Figure                                      r14             d3 (r33)        r35 (released)  Target
==========================================  ==============  ==============  ==============  ==============
setup at SS, 5% OCV, 30 ps                  +34.9           +40.3           +40.3           >= +34.9
hold at SS / FF, 8 ps                       +17.3 / +1.3    n/a / +4.1      +18.4 / +4.1    >= 0
shift setup / hold                          +3,597 / +1.3   n/a             +3,588 / +4.1   >= 0
port registers from the flops' mean (SS)    26.6            10.0            10.4            <= 50
flops' skew at SS (own check)               42.9            22.7            22.7            <= 45
read-modify-write registers beyond 12 um    891             0 (6.3 um)      0 (6.3 um)      0
hold-repair cells (at macro inputs)         686             519 (356)       519 (356)       <= 1,000
global route: stage / after repair          1 / 1           1 / 0           1 / 0           at most r14's
route stage's own global route              2               2               2               at most 2
standard-cell power TT (clock tree)         12.95 (3.78)    12.97 (3.74)    12.97 (3.74)    <= 13.2 mW
tree transition SS; clock pin slew TT       56.9; 36.0      60.1; 37.7      60.1; 37.7      65; 60
SLVT share                                  1.4%            1.5%            1.5%            <= 28%
static drop VDD / VSS                       0.97 / 0.92%    0.97 / 0.92%    0.97 / 0.92%    <= 2%
spares; largest distance                    676; 21.0 um    689; 21.1 um    689; 21.1 um    500-700; 25 um
DRC, LVS, routing; nets above M7            0, 0, 0; 0      0, 0, 0; 0      0, 0, 0; 0      0; 0
==========================================  ==============  ==============  ==============  ==============

The port registers' figure is sign-off's (``port_skew_ns``, 10.4 ps); the own skew check puts the farthest
port register 10.5 ps from the flops' mean at SS. d3's 10.0 ps came from its copy's own check. The power
of d3 and r35 lies 0.02 mW above r14's, inside the 0.1 mW by which placements scatter (run r31) and under the
target, and every other row is equal or better, so the block takes the new layout.

The settings and the clean build
--------------------------------

Commit ff47f05 gives ``flow/settings.tcl`` d3's values (``table_read_guide {1.0 -2.0 14.0 2.0}``,
``scan_swap_keep_groups 1``, the keep-out ``40.0 24.0 61.1 36.0`` added to ``spare_keepouts``,
``channel_density 70``, ``east_strip_density 55``, ``hold_margin 4.6``, ``macro_clock_skew 40``,
``macro_clock_tree 60``). The overlays of the grade, the derivative and the compact outline set the values that
their released layouts were built with, so that they build as before.

A clean clone of ff47f05 with ``build/`` empty built the block with ``make final`` in under two minutes, and
the grade, the derivative and the compact outline beside it built their released final DEFs byte for byte. The
block's stages gave d3's figures: the register tree of 1,077 buffers and the macro tree of 11, the macro pins
62.6 ps ahead of the registers on the placement's estimate with two root delay cells, the global route 1 track
over on one edge at the stage and none after repair, the route stage's own global route 2, and +35.0 ps of setup
at SS in the flow's final timing. ``make signoff SIGNOFF_FLAGS=--record`` in that clone then gave d3's sign-off
figures to the last digit, setup +40.289 ps, hold +4.074 ps, 9,044.2 um2 of cells, 535,509 um of wire and
109.31 mW, and failed only ``rebuilt``, since the committed Liberty views were release 1.2's. Commit 52f7f12
committed the new layout's views and the recorded figures, and no setting had to be searched for: the copy of
run r33 held no setting that the committed files lack. Final DEF sha256 ``fbdb4fe5...a3``.

Release runs
------------

Each configuration was built and signed off from a clean clone of commit c6bbe35 with ``build/`` empty and the
release bars on (``make signoff SIGNOFF_FLAGS=--release``), up to three side by side. A first set of runs from
52f7f12, four at once beside the drill's sign-off, was ended by the machine running out of memory and is not
counted.

=====================  ==================  =================  =========================  =========
Configuration          Final DEF SHA-256   Same DEF as        Sign-off                   Time
=====================  ==================  =================  =========================  =========
1.0 GHz block          ``fbdb4fe5...a3``   d3 (run r33)       SIGNOFF PASS, 31 passed    28 min
1.1 GHz grade          ``5ce56d2d...db``   run r31 (h1)       SIGNOFF PASS, 31 passed    32 min
derivative inflight16  ``11bc1981...ad``   run r20            SIGNOFF PASS, 31 passed    34 min
compact outline        ``e6cd9746...6a``   run r27            SIGNOFF PASS, 31 passed    23 min
=====================  ==================  =================  =========================  =========

Every own check passed in each run, the read-modify-write distance of the block, the grade and the compact
outline among them, and sign-off compared the record, 20 of 20 items. The block's sign-off::

    figures: ... synth_cells=50185 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9044.2
      wire_length_um=5.3551e+05 power_mw=109.31 period_ns=1 setup_slack_ns=0.040289 hold_slack_ns=0.004074 ...
    SIGNOFF PASS armavir_rte: 31 passed; not applicable: frozen, antenna, levels

Its worst setup path is count bank 3's macro read into its read-modify-write register ``a4_data[63]`` (an
estimate, through a macro), so its highest clock at SS is 1.042 GHz; its worst hold path at FF is
``ack3_data[63]`` into an ack port register.

Global route
------------

``make congestion-picture`` on the release build (``runs/congestion_r35_block.png``): one H edge at
(161.88, 82.08) to (162.45, 82.65) um, capacity 7, usage 8, on the context table's pin edge, where lane 1's
head-gate clock crosses the table from the strip, as in d3 (run r33). It is clean after the stage's repair; the
route stage's own global route ends 2 tracks over on 2 edges, and detailed routing is clean (router violations
0). The row stays in ``signoff/pending``, narrowed to these figures.

The new layout's checks and reports
-----------------------------------

On the release build of the block (clone of c6bbe35, with sign-off's parasitics of its release run):

* Spares (``make spare-report``): 689 in 53 clusters, every register within 21.11 um of a usable cluster.
  Three spare flops sit on the ungated clock, in clusters c12, c49 and c51 (``cts/spare_clocks.txt``).
* Read-modify-write distance (``make rmw-distance``, now in the block's own checks, and
  ``make rmw-distance-placed``, now in its CI): 0 of 2,176 beyond 12 um, the worst 6.3 um.
* Hold margin (``make hold-margin``): 1,396 ends within 15 ps at FF on the global route's estimate, the 99th
  percentile of estimate less extraction 3.19 ps, the largest 5.36 ps: a margin of 3.2 ps, inside the 4.6 ps in
  use.
* Hold-repair cells (``make hold-census``): 519, 356 of them at macro inputs (``wd_in`` 177, ``wdata_in`` 155,
  ``waddr_in`` 20, ``raddr_in`` 4), 128 on function paths, 28 at ports and 7 on scan paths; 502 from the clock
  tree stage, 16 from global routing and 1 from the ECO. Standard cells 12.97 mW, of which the clock tree's
  1,464 cells 3.74 mW.
* Port slack (``make port-slack``): every interface meets its budget; the worst setup at SS is +64.9 ps
  (``up_ready`` into a retire clock gate) and the worst hold at FF +4.1 ps (``ack3_data[63]``).
* The SS timing model against the routed layout (``make views-ports``): within 0.7 ps at each interface's worst
  setup and hold pin, within 15.4 ps at every input pin (``in_valid`` hold), and the derated clock-to-output arcs
  within 5.8 ps at every output.
* Macro clock tree (``make macro-clock``, new in this release):

  ==========================================  ================  ================
  Figure                                      SS                FF
  ==========================================  ================  ================
  registers (12,495), insertion min / mean    268.7 / 279.1     150.3 / 158.6
  registers, insertion max                    289.1             168.6
  macro clock pins (34), min / mean           205.4 / 219.6     116.8 / 125.7
  macro clock pins, max                       230.1             133.0
  macros' lead, mean to mean                  59.5              32.9
  clock port load: pins / wire / total (fF)   3.4-4.5 / 10.1 /  4.4-5.4 / 10.1 /
                                              13.5-14.6         14.5-15.6
  worst setup slack at a macro gate's enable  +133.1            +514.0
  ==========================================  ================  ================

  The clock port drives two BUFx12f, the register tree's first root delay cell and the macro tree's root, near
  the core's middle; the Liberty views give ``clk`` 14.46 fF at SS and 15.37 fF at FF (release 1.2's: 10.10 fF
  at SS). The worst enable is the parent table's gate, launched from ``u_expander.i4_diff[0]``.
* Pictures: ``runs/layout.png``, ``runs/layout_small.png`` (``make picture``) and ``runs/placement.png``
  (``make placement-picture``) are drawn from this layout, and ``doc/floorplan_tables.rst`` is generated from it
  (``make floorplan-tables FLOORPLAN_RUN=r35``), with the read-data guide among the guide regions.

The metal-only ECO drill on the new layout
------------------------------------------

The drill's change (``eco/drill.patch``: TIMEOUT 8,192 after reset, and a sticky ``timeout_seen`` read at status
item 5 bit 16) was written anew for this layout (``eco/drill_changes.txt``, commit c6bbe35). The synthesized names
of the joined nets are release 1.2's; the repair's nets and the spare flops' clocks are not. Found by tracing
from named registers in the routed netlist: the segment reset (``u_reset_tree.rst[0]``'s branches ``net3728``
and ``net8957``), the timeout's fires net ``net2805`` (the INVx8 after the comparator's OR2, whose 41 loads include the
``flush_pending`` set term), and the spare flops on the ungated clock, three of 53 (c12, c49, c51); release 1.2's
drill flop, c20's, now sits behind a count-bank crossbar gate. The list that r31 wrote for c2m does not apply:
its nets ``net3075`` and ``net9203`` are a reset branch and an unrelated lane net in this netlist.

The list was found in six runs of ``make eco-drill`` in a copy of the release build:

==========  ====================================================  ===============================================
Run         Change from the run before                            Result
==========  ====================================================  ===============================================
1           flop c12; inverter and both loop NOR2 in c36 (reset   reset branch ``net3537`` joined through M4,
            ``net3537``); timeout bits in c30; read path c20      VIA34: refused by the frozen layers
            buffer and c22 OA21
2           reset ``net3250`` for c36's NOR2                      M4 to M6 and their vias on that net
3           the loop's gates in c35 (reset ``net3766``)           M4, M5 on ``net3766``
4           the reset NOR2 in c22 (``net8957``)                   M1 to M3 only, but -39.7 ps of setup at SS on
                                                                  the stage's extraction: a 265 um loop from
                                                                  c12 through c35 and c22 back to c12
5           loop gates in c12 and c21, the timeout by c28's       M4 to M6 on ``net2805`` and M4 on ``net3728``
            buffer
6           the loop in c22, 38 um from the flop; the timeout     M1 to M3 only, +33.0 ps setup and +58.2 ps
            taken by c35's buffer (BUFx4) and driven to c22       hold through the spares' nets: taken
==========  ====================================================  ===============================================

The router joins a new pin to its net by the net's global route, not by the nearest wire: in runs 1, 2, 3 and 5,
nets tapped 2.9 to 8.3 um from their own M2 or M3 wiring were joined through M4 or above. The list puts
ten spares into service in five clusters: c30's two NOR2 and inverter (the TIMEOUT bits), c12's flop, c35's
buffer, c22's inverter, two NOR2 and OA21, and c20's buffer.

In the clone of the block's release run, after that run: ``make eco-drill`` took 43.9 s from the released layout
to the drill's GDS (drill DEF sha256 ``52c955f7...``); no cell added, removed, moved or of another master
(129,174 in both); 10 new nets and 13 with other pins; pieces added on M1 26, V1 26, M2 427, V2 264, M3 137,
none on V3 to M9; router violations 0. Signed off with ``signoff run signoff/armavir_rte_drill.toml --only
logic,timing,layout,decks --out build/signoff/drill`` in 17 minutes::

    figures: synth_cells=50626 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9044.2 wire_length_um=5.3585e+05
      power_mw=109.31 period_ns=1 setup_slack_ns=0.040291 hold_slack_ns=0.004157 timed_endpoints=66646 ...
    SIGNOFF PARTIAL armavir_rte_drill (not signed off): 22 passed; not applicable: antenna; not run: lock,
    design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check that ran passed: frozen 18 of 18, equiv 6 of 6 against the patched RTL's synthesis (6 of 40,555
compare points on random cycles, as in the release), rtl 7 of 7 against the patched RTL, slack 42 of 42 (setup
+40.3 ps at SS, hold +4.2 ps at FF), DRC and LVS clean. Beside r15's on release 1.2's layout: frozen 18 of 18,
equiv 6 of 6, rtl 7 of 7, slack 42 of 42 with +34.9 and +1.3 ps, 22 passed, 8 spares in two clusters and 31.5 s
for the stage. The function group did not run, as in r15: the locked bench checks the released behavior, which
the drill changes on purpose. After the drill 48 clusters are usable, and the spare report of the drill's layout
finds ``u_completion.g_bank[5].u_bank.a3_children[0]`` 28.57 um from the nearest (over the 25 um reach; r15:
29.75 um), since c12 and c22 are spent. ``timeout_seen`` has no scan access.

CI
--

CI on a clean clone of commit 59f51f3 with an empty ``HOME``, alone on the machine (``.ci/run``, which calls
``make ci``): the four configurations side by side passed in 6.4 min (release 1.9: 6.5 min), the block's
read-modify-write distance at placement among its steps (0 of 2,176 beyond 12 um).
