r12: hold repair and clock power
================================

Run r12 is the series of trial layouts that took the flow from the release 1.0 layout (commit e3b74e5, run
r10) to the one of commit 6c060bb. Each trial is the whole flow, synthesis to the ECO and GDS, in a scratch
checkout of the commit named with one or two settings changed, followed by sign-off's power check on the
workload (``signoff run --only power``) and ``make hold-census``. The RTL (fefbb37), the outline and the
macro places are those of release 1.0 throughout. The order of the work follows run r11: scan chains first,
then the margin, the macro inputs and the clock tree.

Figures: hold cells in the final layout; standard-cell power on the workload at TT (sign-off's total less
its macro power) and the clock tree's share of it, in mW; the flow's worst setup slack at SS after the ECO
(extracted parasitics), in ps.

Hold repair (commit 2c7f313)
----------------------------

* **Scan chains along the tree.** ``flow/scan_order.tcl`` stitches the 16 chains again after the clock tree
  is built: it walks the tree depth first from the root and takes the flops in the order in which the walk
  reaches their leaves, so that consecutive flops share a leaf or sit on neighbouring leaves, and cuts that
  order into 16 balanced chains whose ports keep their places on the north edge. Of the 12,440 links, the
  first stitch (by place, before the tree) had most across leaves; the scan-shift cells fell from 4,626 to
  under ten in every trial that was counted.
* **Macros clocked early.** ``flow/macro_clocks.tcl`` moves each macro's clock gate up the tree by two
  levels (``macro_clock_levels``), so the macros' clock pins see the edge earlier than the registers that
  write them, and the write data's hold against the macro comes partly from the tree. A move is refused
  where the gate's clock pin would take more than 50 ps of slew on the placement's estimate
  (``macro_clock_slew``, commit 34ab8da): without that guard the routed tree put 80 ps on the gates moved
  furthest, against the 65 ps limit. A first version that drove the macro pin straight from the gate
  (an ICGx1 into a 25 fF pin) clocked the macros later, not earlier, and was taken out.
* **Delay cells at macro inputs.** ``flow/macro_hold.tcl`` puts one delay cell on each macro input that still
  misses the margin after the tree, sized for its miss (HB1xp67 to HB4xp67) and placed next to the pin
  (``hold_macro*``), ahead of the repair's own cells.
* **Margin.** The repair's margin beyond the 8 ps uncertainty and the 5% OCV is 2.6 ps, the 99th percentile
  of (estimate - extracted) over the hold endpoints within 15 ps of the limit on the r10 layout (r11,
  section Hold margin), in place of 10 ps. ``doc/spec.rst``, section Clocking, gives the derivation.

=====================================================  =======  ========  =======  =========
Trial                                                  Hold     Std-cell  Clock    Setup
                                                       cells    power     tree     (flow)
=====================================================  =======  ========  =======  =========
r10 layout (sign-off figures)                          7,309    14.45     5.22     +57.6
2c7f313: scan order, early macro clocks, delay cells,  1,176    14.42     5.21     +40.3
2.6 ps margin
same, hold repaired after global routing only          2,796    n/a       n/a      n/a
(against 1,221 with repair at both stages)
same, margin from the extraction rules' estimates      2,022    n/a       n/a      n/a
=====================================================  =======  ========  =======  =========

Clock power (commits 34ab8da and 6c060bb)
-----------------------------------------

r11 put the clock tree at 5.22 mW of the 14.45, and the registers' own 5.61 mW is mostly the flops' clock
pins behind the RTL's 305 clock gates, which a change of the flow cannot remove. The trials below each
change one thing of the tree or of the placement that feeds it.

=====================================================  =======  ========  =======  =========
Trial                                                  Hold     Std-cell  Clock    Setup
                                                       cells    power     tree     (flow)
=====================================================  =======  ========  =======  =========
A: buffer menu BUFx2 to BUFx12f, tree builder sizes    2,936    14.08     4.79     +26.3
by load
B: placement and repair price power                    2,812    14.29     5.01     +41.3
(``area_per_power`` 1)
A + B                                                  2,703    13.97     4.71     +37.1
A + B, clock nets at double spacing                    2,937    14.06     4.76     +27.3
(global-route overflow 22 tracks: rejected)
skew bound 50 ps on 2c7f313                            2,477    14.33     5.12     n/a
leaf clusters of 40 sinks, 60 um                       3,427    14.30     n/a      +9.2
A + B, hold after global routing only where the        1,197    13.94     4.71     +36.9
margin is missed
A + B, no DC clock gates (ICGx*DC)                     2,154    13.37     4.09     +37.1
A + B, no DC gates, missed-only                        673      13.32     4.09     +31.8
same, ``area_per_power`` 2                             1,080    13.28     4.11     +54.3
same, ``spend_slack``                                  1,320    13.25     3.95     +26.4
same, leaf clusters of 30 sinks                        459      13.34     4.18     +66.0
same, no SDFHx2 to SDFHx4 flops                        762      13.37     n/a      n/a
same, BUFx12f at the root only                         1,310    13.10     3.91     +39.6
same, clock on M5 to M7                                602      13.09     3.93     +27.6
same, clock on M6 and M7                               931      13.09     n/a      +14.7
same, no BUFx8                                         689      13.19     n/a      n/a
same, no flops above x1                                362      14.07     n/a      n/a
same, clock gates inferred in synthesis (440 gates,    1,066    13.74     n/a      n/a
scan enable on ``scan_en``)
C: macro gate slew guard 50 ps (commit 34ab8da)        688      13.07     3.93     +33.2
C, ``area_per_period`` 6                               n/a      13.02     3.85     +45.2
C, placement density 0.70                              510      12.93     3.83     +53.1
D: C with a skew bound of 45 ps (commit 6c060bb)       607      12.91     3.74     +32.6
D, placement density 0.70                              n/a      12.97     3.85     +21.0
D, ``area_per_period`` 6                               n/a      13.18     3.97     +50.2
D, clock on M4 to M7                                   n/a      13.03     3.86     +64.4
D, clock on M2 to M7                                   n/a      13.20     4.07     +35.8
D, placement without the power price                   n/a      13.15     4.01     +40.9
=====================================================  =======  ========  =======  =========

What decided:

* **No DC clock gates.** The ICGx*DC gates draw about 2.5 times the internal energy of the plain ones (TT
  Liberty: 1.71 against 0.68 fJ a cycle enabled, 0.58 against 0.20 disabled); with them barred the tree fell
  by 0.6 mW. The gates' test enable is unchanged.
* **Sizes by load, BUFx12f at the root only.** With the whole menu the builder put BUFx12f at fanouts of
  three to five, where it drew about 8 uW a cell.
* **Placement priced for power** (``area_per_power`` 2): registers line up for their clock, 0.04 mW less.
* **Clock on M5 to M7**, off M4, whose wires have the most capacitance per micron of M4 to M7.
* **Hold repair after global routing only where the margin is missed**: the clock-tree stage has already
  given every end the margin on the placement's estimate, and repairing every end again with the routed
  estimate doubled the count.
* **Skew bound of 45 ps** in place of 30: fewer balancing buffers, 0.19 mW less in the tree. The flops'
  skew came to 40.0 ps and the port registers to 14.6 ps from their mean at SS, against the 50 ps limit.

Not taken: inferred clock gates (more cells, more power), double-spaced clock nets (overflow), smaller
clusters or fewer flop sizes (hold or setup worse), ``spend_slack`` (setup spent for 0.03 mW),
``repair_timing -recover_power`` (no change), and the tree builder's load ratio and sink slew options (no
change; its aim stays at 50 ps). Trials that differ in the placement alone scatter by about 0.1 mW, so
differences under that are not read as gains.

Global route
------------

Every trial from C on ends the flow's global route with one to three gcell edges one track over the
adjusted capacity, each with physical tracks free (the router then ends its rounds, whatever their
number). The edges sit in two places: beside the grid's M5 strap at x = 99.8 um, whose via stacks from M2
to M5 on every row take horizontal tracks, where the strip under the count banks carries the retire logic
and the slot registers' wires; and over the context table's east edge, where M6 is the only horizontal
layer. Four changes aimed at them each left an edge over: clock on M4 to M7 or M2 to M7 (1 edge), the strip
under the count banks held to 55% during global placement (3), placement density 0.70 (2), a routability
aim of 0.85 (2), and placement without the power price (1). Detailed routing finishes clean in every
trial. The item stays open in ``signoff/pending`` with the best figure, one track on one edge.

Paths near the limit
--------------------

Hold ends within 10 ps of the limit are there by design: the repair stops at the 2.6 ps margin, so every
end it worked on lands just above it. The worst setup slack fell from +57.6 ps (r10) to +32.6 ps on the
flow's extraction; the worst paths are the count banks' macro reads that r10 already had worst, and none
ends within 10 ps of the limit.
