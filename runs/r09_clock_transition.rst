r09: clock-tree transition limit
================================

In r06 neither mode's constraints limited the transition on clock paths, and the project's skew check read
only the typical corner against sign-off's 60 ps bar at the clock pins. At TT the worst pin of the tree was
57.5 ps, and at SS 15 pins of the tree were over 65 ps, all of them inputs of buffers driven by clock gates
(the gates' outputs are the roots of their own subtrees, and an ICGx1 drove a long net to several buffers).

The specification now derives a limit of 65 ps at every pin of the tree at every corner (section Clocking):
SS transitions run about 1.25 times those at TT, so 65 ps at SS keeps the TT clock pins near 52 ps, under
the 60 ps bar with room for extraction. Both modes set it with ``set_max_transition -clock_path``. The tree
builder takes that limit as its aim, so the same ``clock_tree_synthesis`` command now builds a tree that
meets it at SS. The skew check walks the tree from the clock port through every buffer and gate and reads
the slew at every pin, in both modes at SS, TT and FF, and fails ``make signoff`` on any pin over the limit,
or on constraints that set none. Its bad case (a 40 ps limit) fails on the new tree as it should.

=================  ==============================================  ==============================================
Corner             r06, worst tree pin                             r07 layout, worst tree pin (func and shift)
=================  ==============================================  ==============================================
SS                 72.1 ps, ``clkbuf_leaf_0__013763_/A``,          56.6 ps,
                   15 pins over 65 ps                              ``u_completion.u_upstream.u_response_gate.u_icg/CLK``
TT                 57.5 ps, ``clkbuf_leaf_0__013763_/A``           46.2 ps, same pin
FF                 51.2 ps, ``clkbuf_leaf_0__013763_/A``           42.8 ps, same pin
=================  ==============================================  ==============================================

Flop skew at SS went from 27.3 to 29.7 ps and the port registers' spread from 13.8 to 15.4 ps about the
mean (bar 50 ps). The figures are from ``make clock-skew`` on each layout (15,296 tree pins in r06, 15,220
now).
