r17: the 1.1 GHz speed grade, closing sign-off
==============================================

The grade ``armavir_rte_1100mhz`` is the RTL of commit fefbb37, the die, the pin order and the macro places of
the 1.0 GHz block, closed at 0.909 ns with the port budgets at the same share of the period (``doc/spec.rst``,
section Speed grades). Its layout is that of commit 90811d0, built by ``make final GRADE=1100mhz`` under
``build/armavir_rte_1100mhz/`` and signed off with ``make signoff GRADE=1100mhz SIGNOFF_FLAGS=--record``.

Paths by class
--------------

We read the worst setup paths by class at each stage with ``make path-classes GRADE=1100mhz
CLASS_STAGE=...``: the flow's own timing at SS on the placement estimate, on global routing and on the final
SPEF, worst slack in ps and, in brackets, the ends within 50 ps. Synthesis took the grade's
constraints and gave 50,742 cells against 50,203 at 1.0 GHz. The first layout, with every setting of the 1.0
GHz block, met the clock at placement by 55 ps and after routing by 12.7 ps in the flow's own timing; the
closing layout differs from it only in the macro clock advance (run r16).

==================  ============  ===============  ==============  ==================  ====================
Class               placed        final, first     global route,   final, closing      1.0 GHz, r14 final
                                  layout           closing layout  layout
==================  ============  ===============  ==============  ==================  ====================
count-bank RMW      +55.5         +12.7 (20)       +7.9 (19)       +1.1 (19)           +28.5 (9)
lookup to lanes     +112.6        +68.9            +22.9 (2)       +50.3               +108.9
retire bitmap       +59.9         +29.5 (19)       +8.8 (110)      +16.1 (86)          +21.3 (72)
ports               +72.0         +47.1 (2)        +10.0 (6)       +27.7 (5)           +45.2 (3)
other               +56.6         +38.8 (16)       +15.7 (169)     +21.1 (126)         +30.4 (21)
==================  ============  ===============  ==============  ==================  ====================

No class needed a change of its own. The count banks' read-modify-write paths are the closest at every stage:
first a macro read into ``a4_data``, and in the closing layout ``a4_write`` into ``a4_data`` of bank 7, whose
capture branch the upsized tree drivers moved 23 ps ahead of its launch (run r16). The lookup's 256-bit
fan-out to the lanes keeps the most room. The eight banks' completions into the retire bitmap have the most
ends near the limit, and the port paths hold their budgets with the registers near the mean arrival.

Sign-off
--------

``make signoff GRADE=1100mhz SIGNOFF_FLAGS=--record`` built the views, ran the project's own checks on the
grade's layout and the whole sign-off in 26 minutes. Every own check passed (floorplan, constraints of both
modes, scan shift through 16 chains with 12,520 bits compared, four-state reset on the RTL and the routed
netlist, Vt share, clock skew and tree transition in both modes at three corners, the spare report, latency
on the routed netlist at 0.909 ns), and sign-off ended::

    figures: ... synth_cells=50724 ... cell_area_um2=9128.2 wire_length_um=5.4814e+05 power_mw=120.13
      period_ns=0.909 setup_slack_ns=0.009246 hold_slack_ns=0.004114 timed_endpoints=66644 ...
    SIGNOFF PASS armavir_rte_1100mhz: 30 passed; not applicable: frozen, antenna, levels, record

writing the grade's rows of ``runs/signoff.csv``.

=====================================  ====================  ====================
Figure                                 1.0 GHz (r14)         1.1 GHz grade (r17)
=====================================  ====================  ====================
setup slack, func, SS / TT / FF        +34.9 / +176.1 /      +9.2 / +158.7 / +207.5 ps
                                       +234.2 ps
hold slack, func, SS / TT / FF         +17.3 / +9.1 / +1.3   +18.3 / +10.9 / +4.1 ps
setup / hold slack, shift, SS and FF   +3,597 / +1.3 ps      +3,650 / +4.1 ps
highest clock at SS                    1.036 GHz             1.111 GHz
path class that sets it                retire bitmap         count-bank RMW
port registers from the mean, SS       26.6 ps (sign-off)    25.6 ps (sign-off)
clock-pin slew, TT                     36.0 ps               36.6 ps
worst clock-tree pin, SS (own check)   56.9 ps               59.6 ps
SLVT share (own check)                 1.4%                  2.2%
placed cells, cell area                58,542, 9,044 um2     59,421, 9,128 um2
utilization, final                     63.6%                 64.0%
wire length                            539.4 mm              548.1 mm
power on the workload, TT (estimate)   109.3 mW              120.1 mW
standard cells (total less macros)     12.95 mW              14.37 mW
of them leakage / clock tree           2.41 / 3.78 mW        2.42 / 4.18 mW
static drop VDD / VSS                  0.97% / 0.92%         1.07% / 1.01%
hold-repair cells (make hold-census)   686                   985 (macro inputs 74)
spare cells, largest distance          676, 21.01 um         676, 20.57 um
global-route overflow, flow            1 track on 1 edge     1 track on 1 edge
DRC markers, router violations, LVS    0, 0, clean           0, 0, clean
=====================================  ====================  ====================

The highest clock at SS is the period less the worst setup slack from each configuration's own sign-off:
1 / (1.000 - 0.0349) ns for the 1.0 GHz block, set by the retire stage's oldest pointer into its run mask,
and 1 / (0.909 - 0.0092) ns for the grade, set by count bank 7's ``a4_write`` into its ``a4_data``
registers. The grade's first layout, without the macro clock fix of run r16, ended at +18.7 ps in sign-off's
timing (1.123 GHz), on a count bank's macro read into ``a4_data``.

Not checked here: the bench runs at 1 ns (see below), and the hand-off views are estimates wherever a path
runs through a macro.

The bench at the grade's clock
------------------------------

The locked bench's register-file models compare the time of a read and a write in whole ns, so under a 1 ns
clock two edges can fall in one ns and a read after a write of the same word is taken for a collision. At
0.909 ns eight of the twelve bench runs failed on such false collisions (reset, latency, workload and model
passed). The bench counts cycles, so the grade's design description keeps the bench's 1 ns clock with
0.909 ns as the target, and sign-off's power takes the workload at 0.909 ns, where it passes. Giving the
models a time unit of 1 ps made every run pass at 0.909 ns, but the models are locked with the bench.
