r27: the compact outline with the loop at its banks, clock skew at its cause, and sign-off
==========================================================================================

Run r25 held each count bank's read-modify-write registers at its pins and took the 62% global route to no
overflow, and run r26 kept 62%. This record covers the clock tree's skew, the layout that is signed off, built
with ``make final OUTLINE=compact`` from commit cd2a213 under ``build/armavir_rte_compact/`` (six threads a
stage, final DEF sha256 ``e6cd9746...``), its whole sign-off with ``--record``, and the project's own checks.

Clock skew
----------

In r23 the flops were 72.2 ps apart at SS, against the tree builder's bound of 45 ps and the 1.0 GHz block's
42.9 ps. The clock-tree stage now writes the flops' skew after each step that can change the tree
(``build/.../cts/skew_steps.txt``, at SS on the parasitics that the steps see). Rebuilt with r23's settings,
which gives r23's final DEF byte for byte, and beside the 1.0 GHz block (r14, also byte for byte)::

    r23 compact                   12494 flops  insertion
    clock tree                                 249.3 to  277.2 ps  skew  27.9 ps
    macro clocks moved                         236.6 to  297.9 ps  skew  61.3 ps
    clock gates split                          223.2 to  297.9 ps  skew  74.7 ps
    repaired                                   223.2 to  297.9 ps  skew  74.7 ps

    r14 1.0 GHz block
    clock tree                                 241.3 to  267.6 ps  skew  26.3 ps
    macro clocks moved                         241.3 to  283.1 ps  skew  41.8 ps

The tree builder leaves both layouts equally balanced. The denser rows are not the cause: traced on r23's and
r14's final layouts, the leaf wires of the 20 earliest and 20 latest flops are 8 to 61 um long in the compact
layout and 1 to 64 um in the block. The skew comes from two steps after the tree builder:

* The macro clock step moves each macro clock gate up the tree and checked only the gate's own slew. Hung on a
  balancing buffer with a single load, a gate adds its pin and wire to that branch. ``clkbuf_4_2_0_clk`` went
  from one load on 0.4 um to two loads on 47 um, and its flops (retire contexts 52 and 55, the latest of r23)
  came about 20 ps later. With ``macro_clock_upsize 2`` the step also enlarged upper drivers
  (``clkbuf_2_1_0_clk`` from BUFx4 to BUFx12f), which made 1,292 flops up to 21 ps earlier. The block, without
  upsizing, shows only the first effect.
* The gate split by a copy left ``u_ingress.u_i1_gate`` two of its five loads. Driving a third of the wire, it
  switched 7 ps sooner, and its near group of 40 flops came 15 ps early, the earliest flops of r23.

The macro clock step now keeps a move only if the registers behind every cell that it shifts stay within
``macro_clock_skew`` of each other (40 ps in the compact outline, empty in the released layouts), and the
compact outline leaves the gate split off as the 1.0 GHz block does. On the new layout::

    clock tree                    12494 flops  insertion  249.7 to  274.5 ps  skew  24.8 ps
    macro clocks moved            12494 flops  insertion  244.7 to  280.9 ps  skew  36.2 ps
    repaired                      12494 flops  insertion  244.7 to  280.9 ps  skew  36.2 ps

The skew check on the final layout gives 37.6 ps at SS, against 42.9 ps in the block. The macros are clocked
40.3 ps ahead of the flops' mean (r23: 54.7 ps), so 306 delay cells now guard the macro inputs (r23: 121).
A tighter bound of 36 ps was tried on r23's placement and gave 33.7 ps at the cost of most of the setup gain
and 136 more delay cells. With the loop at its banks but without the bound, the skew was 44.8 ps.

Sign-off
--------

``make signoff OUTLINE=compact SIGNOFF_FLAGS=--record`` built the views, ran the floorplan and constraints
checks, the project's own checks and the latency run on the routed netlist, and ended::

    SIGNOFF PASS armavir_rte_compact: 30 passed; not applicable: frozen, antenna, levels, record
    figures: ... die_area_um2=21936 core_area_um2=20665 cell_area_um2=9000.9 ... power_mw=109.16 period_ns=1
      setup_slack_ns=0.038628 hold_slack_ns=0.002491 ...

Its 18 figures are the ``armavir_rte_compact`` rows of ``runs/signoff.csv``. An earlier sign-off of the same
layout without the skew bound failed only its check that the committed Liberty views equal the built ones, since
they had not been copied yet.

=====================================  ======================  ======================  =====================
Figure                                 1.0 GHz block (r14)     compact (r27)           compact (r23)
=====================================  ======================  ======================  =====================
setup slack, func, SS                  +34.9 ps                +38.6 ps                +30.0 ps
highest clock at SS                    1.036 GHz               1.040 GHz               1.031 GHz
hold slack, func, SS / FF              +17.3 / +1.3 ps         +12.5 / +2.5 ps         +14.6 / +1.6 ps
shift, setup / hold                    +3,597 / +1.3 ps        +3,620 / +2.5 ps        +3,552 / +1.6 ps
flops' skew, SS (own check)            42.9 ps                 37.6 ps                 72.2 ps
port registers from the mean, SS       26.6 ps                 16.9 ps                 36.9 ps
clock-pin slew, TT                     36.0 ps                 36.8 ps                 35.2 ps
worst clock-tree pin, SS               56.9 ps                 60.6 ps                 61.4 ps
standard-cell power, TT                12.95 mW                12.80 mW                13.16 mW
of which clock tree / leakage          3.78 / 0.09 mW          3.64 / 0.11 mW          3.97 / 0.09 mW
static drop, VDD / VSS                 0.97% / 0.92%           0.92% / 0.93%           0.92% / 0.93%
SLVT share                             1.4%                    3.5%                    1.3%
hold-repair cells                      686                     540 (306 at macros)     532 (121 at macros)
spare cells, share of placed cells     676, 1.2%               676, 1.16%              676, 1.15%
largest register-to-cluster distance   21.0 um                 21.0 um                 21.3 um
read-modify-write registers > 12 um    not held                0 (worst 6.3 um)        1,088 (123.1 um)
utilization, start / placed / final    56.0 / 62.8 / 63.6%     62.0 / 69.5 / 70.1%     62.0 / 69.5 / 70.4%
global route, grt stage / route stage  1 / 2 tracks            0 / 1 track             3 / 5 tracks
=====================================  ======================  ======================  =====================

The highest clock is 1 / (1.000 - 0.0386) ns, set by count bank 0's ``a4_write`` into its ``a4_data[63]``
register, the forwarding select of the read-modify-write loop. The global-route stage ends without overflow,
in its own rounds and after repair. The route stage's fresh global route ahead of detailed routing ends one
track over on one edge, with physical tracks free, and detailed routing is clean. The standard-cell power
split comes from ``make hold-census OUTLINE=compact CENSUS_POWER=build/signoff/armavir_rte_compact/power/instances.tsv``::

    power in mW        internal switching   leakage     total
    clock tree           1.236     2.391     0.008     3.635
    registers            5.163     0.399     0.038     5.601
    hold cells           0.009     0.022     0.000     0.031
    logic                0.949     2.524     0.061     3.533
    cells                7.357     5.336     0.108    12.801

Coverage is 99.7% of lines and 98.9% of branches, and the mutants check caught 30 of 30 and 20 of 20.

Timing by class
---------------

Worst setup slack at SS by class (``make path-classes OUTLINE=compact``), at placement, at global route and on
the final layout with its own extraction, with the launching and capturing clock arrival of the worst path
in ps (placement has ideal clocks):

===================  ========  ========  ========  ===========================================
Class                placed    grt       final     final launch / capture, worst path
===================  ========  ========  ========  ===========================================
count-bank RMW       +72.2     +10.4     +26.3     249.1 / 211.4, bank 2 ``a4_write`` to ``a4_data``
lookup to lanes      +105.7    +129.6    +67.7     266.4 / 228.6
retire bitmap        +62.5     +22.4     +43.2     267.4 / 214.8
ports                +87.4     +59.8     +66.9     264.7 / 218.9
other                +80.5     +27.0     +31.1     257.7 / 190.2, ack port 0 ``count`` to its gate
bank to retire       +99.2     +49.0     +86.1     256.7 / 232.8, 15 cells
===================  ========  ========  ========  ===========================================

The count banks' results reach the retire bitmap in 15 cells from bank 3's ``a4_ctx[0]`` to
``u_retire.stale_count[11]`` with +86.1 ps, so holding the loop at its banks did not stretch that path.

Own checks
----------

``make own-checks OUTLINE=compact`` (part of the sign-off target) passed: scan shift through 16 chains of 777
or 778 flops (12,520 bits), four-state reset on the RTL and the routed netlist, SLVT 3.5% with 70.1% final
utilization, the clock skew and transition check in both modes at three corners (worst tree pin 60.6 ps at
SS, 45.3 ps at FF), the spare report (676 cells, every register within 20.95 um of a usable cluster), the
read-modify-write distance (0 of 2,176 beyond 12 um, worst 6.3 um), and every bad case.

The hold margin on this layout (``make hold-margin OUTLINE=compact``)::

    hold margin: 25852 endpoints within 100 ps, 1076 within 15 ps on the estimate; extraction is worse at
      414 of these; (estimated - extracted) median -0.41 ps, quantile 0.99 2.83 ps, largest 8.13 ps; margin 2.9 ps

The flow keeps 2.6 ps, 0.3 ps under this layout's 99th percentile, and the ECO's repair on the extraction
leaves +2.5 ps of hold at FF in sign-off.

Global-route usage at the tightest places (``make grt-usage OUTLINE=compact``), on the final placement routed
afresh, with the flow's reserve and with 5 points more on every layer::

    global route, r27, flow reserve: final overflow 0 tracks; Tightest area (102.6, 114.0) (104.9, 116.3) um:
      102% of what detailed routing can fill
    global route, r27, probe reserve: final overflow 2 tracks

r23 ended 5 tracks over with the flow's reserve alone.

Not checked here: the sign-off of the release runs, which is in ``runs/r28_release_1_6.rst``.
