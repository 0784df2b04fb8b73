r23: the compact outline, layout and sign-off
=============================================

Run r22 chose the 62% outline. This record covers the layout that is signed off, built with ``make final
OUTLINE=compact`` from commit 70f4ecd under ``build/armavir_rte_compact/`` (six threads a stage; the layout is
that of commit 8e15253, and later commits change none of its inputs), its whole
sign-off with ``--record``, the project's own checks on it, and two flow changes shown on the derivative: the
clock-gate split by a copy of the gate, and the extra bench against the surviving mutants.

Sign-off
--------

``make signoff OUTLINE=compact SIGNOFF_FLAGS=--record`` built the views, ran the floorplan and constraints checks,
the project's own checks and the latency run on the routed netlist, and ended::

    SIGNOFF PASS armavir_rte_compact: 30 passed; not applicable: frozen, antenna, levels, record
    figures: ... die_area_um2=21936 core_area_um2=20665 cell_area_um2=9054.6 ... power_mw=109.53 period_ns=1
      setup_slack_ns=0.030036 hold_slack_ns=0.001619 ...

Its 18 figures are the ``armavir_rte_compact`` rows of ``runs/signoff.csv``. The whole run took 19.6 min.

=====================================  ======================  ======================  =========================
Figure                                 1.0 GHz block (r14)     compact (r23)           compact target
=====================================  ======================  ======================  =========================
setup slack, func, SS                  +34.9 ps                +30.0 ps                at least 0
highest clock at SS                    1.036 GHz               1.031 GHz               reported
hold slack, func, SS / FF              +17.3 / +1.3 ps         +14.6 / +1.6 ps         at least 0
shift, setup / hold                    +3,597 / +1.3 ps        +3,552 / +1.6 ps        at least 0
port registers from the mean, SS       26.6 ps                 36.9 ps                 at most 50 ps
clock-pin slew, TT                     36.0 ps                 35.2 ps                 at most 60 ps
worst clock-tree pin, SS               56.9 ps                 61.4 ps                 at most 65 ps
standard-cell power, TT                12.95 mW                13.16 mW                at most 13.2 mW
of which clock tree / leakage          3.78 / 0.09 mW          3.97 / 0.09 mW          reported
static drop, VDD / VSS                 0.97% / 0.92%           0.92% / 0.93%           at most 2%
SLVT share                             1.4%                    1.3%                    at most 28%
hold-repair cells                      686                     532 (121 at macros)     at most 1,000
spare cells, share of placed cells     676, 1.2%               676, 1.15%              1.0 to 1.5%
largest register-to-cluster distance   21.0 um                 21.3 um                 at most 25 um
die                                    24,202 um2              21,936 um2              at most 21,950 um2
utilization, start / placed / final    56.0 / 62.8 / 63.6%     62.0 / 69.5 / 70.4%     reported
global route, flow / route stage       1 / 2 tracks            3 / 5 tracks            none at the first
=====================================  ======================  ======================  =========================

The highest clock is 1 / (1.000 - 0.0300) ns, set by count bank 7's read data into its ``a4_data`` registers
(class count-bank read-modify-write). The standard-cell power meets its bar by 0.05 mW; the split comes from
``make hold-census OUTLINE=compact CENSUS_POWER=build/signoff/armavir_rte_compact/power/instances.tsv``::

    power in mW        internal switching   leakage     total
    clock tree           1.412     2.551     0.009     3.972
    registers            5.179     0.412     0.037     5.628
    logic                0.956     2.529     0.048     3.534
    cells                7.555     5.506     0.094    13.155

Coverage is 99.7% of lines and 98.9% of branches. With the directed bench as the configuration's extra bench,
the mutants check caught 30 of 30 and 20 of 20, and by the locked bench alone, which is what binds at a
release, 100% as well.

Own checks
----------

All pass on the final layout (``make own-checks OUTLINE=compact``): 16 scan chains of 777 or 778 flops with
12,520 bits compared, the four-state reset on the RTL and the routed netlist, SLVT 1.3% of 58,748 cells, the
clock skew and transition check in both modes at three corners, and the spare report with its three bad cases.
The floorplan check passes on the placed layout and fails its bad case as expected, and so does the constraints
check. The clock tree, from the skew check at SS::

    flops:          12494  insertion min  205.5  max  277.7  mean  240.4  skew  72.2 ps
    macros:            18  insertion min  155.9  max  228.0  mean  185.7  skew  72.1 ps
    port registers:  3589  insertion min  225.3  max  277.7  mean  244.5  skew  52.4 ps
    port registers: farthest 37.3 ps from the flop mean (u_completion.u_retire.g_ctx[52].oldest_q[5]...), bar 50.0 ps
    clock tree pins: 15492  worst slew 61.4 ps at clkbuf_leaf_4__013816_/A, limit 65 ps

The flops' skew at SS is 72.2 ps against 42.9 ps in the 1.0 GHz block, and the worst tree pin is 3.6 ps inside
the transition limit. Both come from the denser rows, where the tree's leaf buffers take longer wires to their
clusters; neither target is missed, but the margin is smaller than in the other configurations.

Timing by class
---------------

``make path-classes OUTLINE=compact`` at placement, global route and on the final layout with the flow's
extraction. Launch and capture are the clock arrivals (ps) at the worst path's launching and capturing clock
pins; at placement the clock is ideal.

==========================  =============  =============  =============  =========================
Class, worst slack (ps)     placed         grt            final          launch / capture, final
==========================  =============  =============  =============  =========================
count-bank RMW              +65.5          +13.6          +21.7          221.1 / 209.7 (macro)
lookup to lanes             +91.4          +33.5          +211.8         262.2 / 219.6
retire bitmap               +75.0          +21.8          +32.6          261.1 / 227.1
ports                       +83.3          +38.9          +57.9          - / 214.8
other                       +81.9          +5.6           +26.0          264.9 / 227.5
==========================  =============  =============  =============  =========================

No clock gate needed a split in this layout (``build/armavir_rte_compact/cts/gate_splits.txt``: 0), so the
class other launches from registers that the tree balanced: ack port 0's ``entry0[3]`` at 264.9 ps, against a
flop mean of 240.4 ps at SS.

Hold margin (``make hold-margin OUTLINE=compact``)::

    hold margin (r23): 25852 endpoints within 100 ps, 1559 within 15 ps on the estimate; extraction is worse at
      473 of these; (estimated - extracted) median -0.82 ps, quantile 0.99 5.16 ps, largest 8.05 ps; margin 5.2 ps

The flow keeps 2.6 ps, as in every configuration. The repair on extracted parasitics leaves sign-off's hold
at FF at +1.6 ps.

Global-route usage at the tightest places (``make grt-usage OUTLINE=compact``), on the final placement routed
afresh with the flow's reserve::

    global route, r23, flow reserve: final overflow 5 tracks; Tightest area (62.7, 25.1) (65.0, 27.4) um: 104% of
      what detailed routing can fill
    region                  M2      M3      M4      M5      M6      M7
    context_pin_edge     11.9%   71.7%   19.8%   58.2%   12.4%   57.0%

The tightest area is count bank 2 again, and the context table's pin edge, where the lane pins keep their
54.8 um stretch, stays below the 1.0 GHz block's figures there.

Clock-gate split on the derivative
----------------------------------

In the derivative (run r20) a clock gate at its largest size whose loads saw more than 50 ps handed its
farther loads to a ``BUFx4`` behind it, after the tree was built. The tree builder never saw that buffer, so
the registers behind it are clocked one buffer later than it balanced them, and the derivative's closest path
launched from one. The split can instead hand the far loads to a copy of the gate on the gate's own clock and
enable nets (``clock_gate_split_buffer clone``), so both groups stand one gate below the tree's leaf, where the
tree builder put them. The compact outline uses the copy. The derivative was built again to global route with
the copy in place of the buffer (same gates split, same slew bound), and ack port 1's path of r20 compared at
global route:

===================================================  ==================  ==================
Ack port 1 ``entry0[19]`` to port 1's gate 1         buffer (released)   copy of the gate
===================================================  ==================  ==================
gate output (``u_gate0``)                            259.3 ps            260.9 ps
launch at ``entry0[19]/CLK``                         308.2 ps            263.1 ps
capture at ``u_gate1/CLK``                           200.8 ps            201.8 ps
slack                                                +18.5 ps            +31.4 ps
===================================================  ==================  ==================

The copy took 45 ps off the launch and 12.9 ps onto that path's slack. The derivative's worst slack of class
other at global route was then +6.7 ps on another pair of ports (``entry0[5]`` of port 0 into port 2), the
layout having moved, and its global route ended three tracks over in place of none; the derivative's released
layout keeps the buffer, since its final DEF is frozen.

Extra bench and mutants
-----------------------

``tests/bench/armavir_rte_directed_tb.sv`` runs ``test=shared_banks`` and ``test=late_acks`` on the locked
bench's drivers, models and scoreboard. Sign-off's mutants check of the derivative with it as the extra bench
(``signoff run signoff/armavir_rte_inflight16.toml --only mutants -j 4``, 355 s)::

    20,all,caught,armavir_rte_directed_tb.test=shared_banks,"u_completion.g_bank[5].u_bank.written[117]
      inverted in 'or', ..."
    22,all,caught,armavir_rte_directed_tb.test=late_acks,"rtl/retire.sv:122: u_completion.u_retire.g_ctx[48]
      .armed_q[15] stuck at 1 in 'result_complete[B] & armed[c][k]', ..."

30 of 30 (all) and 20 of 20 (control) caught. At a release only the locked bench counts, and its figure stays
28 of 30. Each run fails on its mutant's netlist (``BENCH FAIL: 2 checks failed in test shared_banks``,
``BENCH FAIL: 11 checks failed in test late_acks``) and passes on the design. Bank 5's word 117 is context 58,
slot 11: contexts eight apart share every bank, and the run acks each word after the other context's issue
write to the same bank. Context 48's slot 15 is reached by a flushed window that reloads at the top slot and
wraps. The bench reaches into the locked bench's environment class, so a change there can break it, and
sign-off's design check does not look at an extra bench.

Not run here: the compact outline at 64% beyond global route (run r22), and the derivative with the copy beyond
global route.
