r16: macro hold cells and the macro clock advance
=================================================

Release 1.2 (r14) put 571 hold cells in front of macro inputs where release 1.1 (r13) had 274, 520 of
them on the register files' ``wdata_in``. We timed both final layouts at FF in func mode on their own
final SPEF and traced each write-data bit back to the register that launches it (the bank's own
``a4_data`` for the count banks, ``u_expander.i5_next_seq`` for the child banks), then took the hold cells
in front of the register files out of each clock-tree database and timed it again on the placement
estimate to count the bits under the 2.6 ps margin before repair. The analysis scripts were run outside
the flow and are not committed.

Cause
-----

The macro clock advance (``flow/macro_clocks.tcl``) is not what costs hold: a macro clocked earlier samples
earlier, which adds hold slack at its inputs. The cells sit on the banks whose write gate did not move.
A move up the tree stands only if the gate's clock pin keeps 50 ps of slew on the placement estimate, the
same figure that the tree builder aims at for every buffer it sizes, so whether a gate moves turns on a few
ps of slew on one net. In r14 the check refused the first step of the write gates of count banks 2 to 7
at 52.1 to 57.8 ps. In r13 it had refused only banks 4 and 5.

======================================  ===============  ===============
Count banks, write clock, FF            r13              r14
======================================  ===============  ===============
write gates moved (levels, 8 gates)     9                3
banks left where the tree put them      2 (4, 5)         6 (2 to 7)
write clock arrival, mean               107.5 ps         120.5 ps
``a4_data`` registers, mean             138.7 ps         132.6 ps
skew at the unmoved banks               +10.0, +13.0 ps  +2.6 to +6.5 ps
bits under the margin before repair     37               344
hold cells on count-bank ``wdata_in``   127              417
======================================  ===============  ===============

An unmoved write clock is balanced like a register, so its bank's write data has only the few ps of skew
between two leaves, and nearly every bit gets one delay cell. The denser placement of release 1.2 (0.70)
acts through the tree that it produced (1,078 buffers against 1,130), which left no slew headroom above six
of the eight count-bank write gates. The wires did not get shorter: the launching registers lie 16 to 23 um
from the pins in both layouts. The child banks went from 131 to 104 cells.

Fix
---

Where the slew check refuses a move, the driver of the gate's new net may now take up to
``macro_clock_upsize`` larger sizes (BUFx2 to BUFx12f, as the ECO's clock-slew repair sizes them), and the
move stands if the slew then keeps its limit. Raising the slew limit alone would not do, because the moved
gates see 54 to 65 ps against the routed limit of 65 ps. Each trial below is the whole flow and sign-off's
timing and power on its layout (``signoff run --only timing,power``); hold cells from ``make hold-census``.

================================  ===========  ===========  ===========  ===========  ===========
Trial                             1.0 GHz,     1.0 GHz,     grade,       grade,       grade,
                                  as r14       upsize 2     upsize 0     upsize 1     upsize 2
================================  ===========  ===========  ===========  ===========  ===========
gate levels moved (34 pins)       13           49           24           45           52
tree drivers upsized              0            17           0            8            9
setup, func, SS                   +34.9 ps     +55.4 ps     +18.7 ps     +6.1 ps      +9.2 ps
hold, func, FF                    +1.3 ps      +2.5 ps      +1.4 ps      +3.9 ps      +4.1 ps
hold cells, all                   686          228          1,105        1,089        985
of them at macro inputs           571          79           694          575          74
standard-cell power, TT           12.95 mW     12.96 mW     14.33 mW     14.33 mW     14.37 mW
================================  ===========  ===========  ===========  ===========  ===========

On the 1.0 GHz block the fix takes the macro cells back under r13's count and gains 20 ps of setup, since
the count banks' read gates move as well and the worst paths are a count bank's read and the retire
stage. The 1.0 GHz layout nevertheless stays as released (``macro_clock_upsize`` 0 in ``flow/settings.tcl``),
because release 1.3 keeps its final DEF; the setting is ready for its next layout. The grade takes 2
(``flow/settings_1100mhz.tcl``). There it costs 9.5 ps of setup: the upsized drivers (9, of them five at
the second and third level of the tree) move whole branches earlier, and the worst path becomes a count
bank's ``a4_write`` into its own ``a4_data`` registers, launched 23 ps after the branch that captures it.
One size step (upsize 1) moved fewer gates and kept 575 macro cells.

Hold margin
-----------

``make hold-margin`` compares the hold slack of the ends near the limit on the global route's estimate with
their slack on the routed layout's extraction (``doc/spec.rst``, section Clocking).

=========================  ==================  ====================  ================  ========
Layout                     ends within 15 ps   worse on extraction   99th percentile   largest
=========================  ==================  ====================  ================  ========
r14, 1.0 GHz, released     1,900               669                   4.07 ps           5.32 ps
1.0 GHz, upsize 2          1,867               525                   4.23 ps           5.72 ps
grade, upsize 0            1,605               350                   3.87 ps           9.42 ps
grade, upsize 2            1,272               183                   1.19 ps           4.01 ps
=========================  ==================  ====================  ================  ========

A grade trial with the margin at 3.9 ps (upsize 0) put in 1,231 hold cells in place of 1,105 for +2.8 ps
of hold at FF in place of +1.4, with setup and power unchanged within noise. Both configurations keep 2.6
ps. The grade's own layout needs 1.2 ps. The released 1.0 GHz layout measures 4.1 ps, and the repair on
extracted parasitics in the ECO stage takes up the rest, as sign-off's +1.3 ps at FF in r14 shows.

Not checked: the trials were timed and powered by sign-off but not run through the rest of it, and the
1.0 GHz trial with upsize 2 was not taken further.
