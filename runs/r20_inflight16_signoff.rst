r20: the derivative inflight16, closing sign-off
================================================

The derivative's layout is that of commit 584e553: the flow of run r19 with a placement density of 0.65 and a
routability aim of 0.85, built by ``make final DERIVATIVE=inflight16`` and signed off with ``make signoff
DERIVATIVE=inflight16 SIGNOFF_FLAGS=--record``.

Paths by class
--------------

``make path-classes DERIVATIVE=inflight16 CLASS_STAGE=...``, the flow's own timing at SS, worst slack in ps and,
in brackets, the ends within 50 ps:

==================  ============  ==============  ==============  ====================
Class               placed        global route    final           1.0 GHz, r14 final
==================  ============  ==============  ==============  ====================
count-bank RMW      +63.3         +34.2 (6)       +49.9 (1)       +28.5 (9)
lookup to lanes     +78.1         +39.4 (2)       +56.7           +108.9
retire bitmap       +70.3         +29.0 (17)      +52.6           +21.3 (72)
ports               +93.4         +43.4 (3)       +68.5           +45.2 (3)
other               +67.6         +18.5 (29)      +30.6 (15)      +30.4 (21)
==================  ============  ==============  ==============  ====================

The retire bitmap, which sets the 1.0 GHz block's clock, is not the closest class here: its 16-slot run mask
from the oldest pointer ends at +52.6 ps. The closest paths run from one ack port's ``entry0`` registers into
another port's clock-gate enable. Ack port 1's first gate is one of the two that the clock tree stage split
(run r19), so six of its registers launch behind a ``BUFx4``. No class needed a change of the RTL.

Sign-off
--------

The own checks all passed on the derivative's layout: the floorplan and pin order (16 chains of 907 flops, 78
spare flops outside them), the constraints of both modes, scan shift through every chain (14,576 bits compared
after 1,818 shifts), four-state reset on the RTL and the routed netlist, the Vt share, clock skew and tree
transition in both modes at three corners, the spare report and the latency run on the routed netlist (32
pairs at 5 and 9 cycles). Sign-off ended::

    figures: ... synth_cells=63015 die_area_um2=27863 core_area_um2=26428 cell_area_um2=11003
      wire_length_um=6.699e+05 power_mw=109.8 period_ns=1 setup_slack_ns=0.03897 hold_slack_ns=0.003919 ...
    SIGNOFF PASS armavir_rte_inflight16: 30 passed; not applicable: frozen, antenna, levels, record

and wrote the derivative's rows of ``runs/signoff.csv``.

=====================================  ====================  ====================
Figure                                 1.0 GHz (r14)         derivative (r20)
=====================================  ====================  ====================
setup slack, func, SS / TT / FF        +34.9 / +176.1 /      +39.0 / +192.9 /
                                       +234.2 ps             +249.2 ps
hold slack, func, SS / TT / FF         +17.3 / +9.1 / +1.3   +15.1 / +9.6 / +3.9 ps
setup / hold slack, shift              +3,597 / +1.3 ps      +3,557 / +3.9 ps
highest clock at SS                    1.036 GHz             1.041 GHz
path that sets it                      retire bitmap         ack port entry into
                                                             another port's gate
port registers from the mean, SS       26.6 ps               29.5 ps
clock-pin slew, TT                     36.0 ps               36.0 ps
worst clock-tree pin, SS (own check)   56.9 ps               59.1 ps
SLVT share (own check)                 1.4%                  1.5%
synthesized / placed cells             50,185 / 58,542       63,015 / 73,242
cell area, utilization final           9,044 um2, 63.6%      11,003 um2, 63.9%
wire length                            539.4 mm              669.9 mm
power on the workload, TT (estimate)   109.3 mW              109.8 mW
standard cells                         12.95 mW              13.41 mW
of them clock tree / leakage           3.78 / 0.09 mW        4.00 / 0.12 mW
static drop VDD / VSS                  0.97% / 0.92%         1.02% / 0.91%
hold-repair cells (make hold-census)   686                   378 (79 at macro inputs)
spare cells, largest distance          676, 21.0 um          1,014, 19.6 um
global-route overflow, flow            1 track on 1 edge     none (route stage: 1
                                                             track on 1 edge)
DRC markers, router violations, LVS    0, 0, clean           0, 0, clean
coverage, lines / branches             99.7% / 98.9%         99.7% / 98.9%
mutants caught, all / control          30 of 30, 20 of 20    28 of 30, 20 of 20
=====================================  ====================  ====================

The standard-cell power and its split come from ``make hold-census CENSUS_POWER=...`` on sign-off's
``power/instances.tsv``. The block's leakage with the macros is 2.44 mW, 2.32 of it in the macros, and the
macros' full-load allowance is 52.0 mW as in the 1.0 GHz block, since the derivative has the same 18 macros at
the same figures. Standard-cell power is 13.41 mW against the 16.8 mW target, 1.04 times the 1.0 GHz block's for 1.26
times its synthesized cells. The spare clusters hold 1,014 cells, 1.38% of the 73,242 placed cells.

The hold margin of the flow's repair, read afresh on this layout (``make hold-margin DERIVATIVE=inflight16
HOLD_MARGIN_RUN=r20``)::

    hold margin (r20): 30081 endpoints within 100 ps, 1640 within 15 ps on the estimate; extraction is worse at
      460 of these; (estimated - extracted) median -0.79 ps, quantile 0.99 2.97 ps, largest 8.79 ps; margin 3.0 ps

The derivative keeps 2.6 ps, like the released configurations, and the repair on extracted parasitics leaves
every end met.

Two mutants of sign-off's draw survived, both in the derivative's wider logic: a bit of count bank 5's
``written`` vector and context 48's ``armed_q[15]`` stuck at 1 in the retire stage's done term. The locked
bench catches 28 of 30 (at least 26 required) and 20 of 20 in control logic. The bench is locked, so these
stay listed as weaknesses of it at 16 segments and are not answered by a test of the project's.
