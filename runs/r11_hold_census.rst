r11: where the hold cells are, and where the power goes
=======================================================

Run r11 reads the release 1.0 layout (commit e3b74e5, run r10) with the reports of commit 90d7852:
``make hold-census`` on its final netlist and stage databases, with the per-instance power of a sign-off
power run on that layout (``signoff run --only power``, which gave the same 110.8 mW as r10), and
``make hold-margin`` on its global-routed database against the extracted parasitics of its filled layout.

Hold-repair cells
-----------------

The final layout holds 7,309 hold-repair cells (``hold*``) in 6,396 chains. A cell's class is that of the
pins its chain finally drives: scan inputs only (scan shift), a macro input, a port (or a chain that starts
at an input port's buffer), or anything else (functional). Its stage is the first stage database that
holds its name.

==========  ===========  ============  =====  =======  ===============================================
Class       Clock tree   Global route  ECO    Total    Cells
==========  ===========  ============  =====  =======  ===============================================
scan shift  3,606        990           30     4,626    HB1xp67 3,961, HB2xp67 643, HB3xp67 22
macro       1,027        13            0      1,040    HB1xp67 100, HB2xp67 259, HB3xp67 385, HB4xp67 296
port        25           0             0      25       HB2xp67 19, HB3xp67 5, HB4xp67 1
functional  821          794           3      1,618    HB1xp67 1,500, HB2xp67 90, HB3xp67 24, HB4xp67 4
total       5,479        1,797         33     7,309
==========  ===========  ============  =====  =======  ===============================================

The macro cells stand mostly one to a pin (942 chains of one cell, 49 of two) and mostly on the write data
(``wdata_in`` 655, ``wd_in`` 316). At FF the macros' clock pins arrive 120 to 131 ps after the clock
edge, within a few ps of the registers' (mean 136 ps), and every macro pin sits behind its own clock gate
with a buffer between gate and pin: nothing in the tree gives the macro inputs their 50 ps of hold, so
the repair buys all of it with cells. The scan shift cells follow from the first stitch: it orders the
flops by place before the tree exists, so of the 12,440 links from one flop to the next most join flops
on different leaves of the tree.

Standard-cell power on the workload at TT
-----------------------------------------

From sign-off's ``power/instances.tsv``; clock tree is every buffer and gate of the clock network,
registers every flop, hold cells the ``hold*`` cells, logic the rest. In mW.

===========  ========  =========  =======  ======
Group        Internal  Switching  Leakage  Total
===========  ========  =========  =======  ======
clock tree   2.153     3.054      0.012    5.219
registers    5.159     0.410      0.036    5.605
hold cells   0.073     0.095      0.003    0.170
logic        0.963     2.443      0.052    3.459
total        8.348     6.001      0.104    14.452
===========  ========  =========  =======  ======

(The census first missed the buffers between the register files' clock gates and their ``wclk`` and
``rclk`` pins, and counted them as logic; it now follows every macro clock pin, and the clock tree's
5.219 mW equals sign-off's own clock figure.)

The macros take 96.4 mW of the 110.8 mW (44.4 mW from their Liberty, 52.0 mW full-load allowance).
Of the clock tree's 5.22 mW, the part that is never gated (the root down to the 305 register gates, the
macro gates and the 589 ungated flops) draws 2.59 mW in 251 buffers, 111 of them BUFx12f; the buffers
behind the gates draw 1.73 mW in 782 buffers; the gates themselves 0.87 mW. 11,853 of the 12,442 flops
are behind a gate already, so the registers' own 5.6 mW is mostly the flops' clock pins while their gates
are open, and little of it can go without a change of the RTL.

Hold margin
-----------

Of the 26,086 endpoints within 100 ps of the hold limit at FF on the global route's estimate, 2,048 lie
within 15 ps of it, where the repair works. For those, extraction after routing finds the slack
(estimated - extracted) 0.32 ps better at the median, 2.56 ps worse at the 99th percentile and 5.33 ps
worse at most. The repair's margin beyond the constraints' uncertainty and OCV therefore needs to be
2.6 ps, not 10 ps; the 1% of endpoints beyond it is what the ECO on extracted parasitics repairs.

Order of the fixes
------------------

1. Scan chains ordered along the tree after it is built: most of the 4,626 cells, and of the repair's
   work at the clock-tree stage.
2. The margin of 2.6 ps at every hold repair: the functional and macro cells that only the margin asked
   for.
3. The macros clocked ahead of the registers, with delay cells for what remains: the 1,040 macro cells,
   and time on the read paths, which limit the clock.
4. The clock tree: it is over a third of the standard-cell power, and the hold cells less than 2%, so the
   power target rests on the tree, above all on the ungated part.
