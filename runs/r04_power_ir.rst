r04: power and static IR drop
=============================

The whole sign-off (r03) could not measure power or IR drop, because the locked limits give ``macro_mw`` for
``fakeregfile_128x64``, a macro that the layout no longer holds at INFLIGHT = 8. To see where the design
stands, the same layout was run through the power and ir checks with a scratch copy of the limits that
leaves out only that line (``--only power,ir``). This is a diagnostic run, not a sign-off, and both items
stay in ``signoff/pending``.

Power on the sustained workload (``test=workload``, 7,314 ns), typical corner, every figure an estimate
because the macro views are typical only:

==========================  =========
Group                       mW
==========================  =========
macros (Liberty + adders)   96.4
internal, cells             50.7
switching                   6.1
clock                       5.6
leakage                     2.4
total                       111.2
==========================  =========

The groups overlap: the internal figure holds the macros' own Liberty power, which the macro figure holds
too, so the total is internal, switching and leakage plus the 52 mW of full-load allowances. The macro
figure holds the 52 mW that the specification adds for full load (3 mW for each of the 16
1R1W macros and 2 mW for each of the two tables), so the macros' own Liberty power is about 44 mW with every
clock pin gated by its access.

Static drop, fed over the 8 M9 pin shapes of each net::

    FAIL  ir           0 of 2 items passed, 396 s
            fail drop/VDD: 4.412 % (at most 2), 30.9 mV at u_lookup.u_parent_table.u_macro (155.321, 51.072)
            fail drop/VSS: 5.096 % (at most 2), 35.7 mV at u_tracker.g_bank[5].u_bank.u_macro (111.498, 120.624)

The drop by region (VDD, worst cell in 20 um tiles) shows where it builds up: 2 to 5 mV in the middle band,
15 to 19 mV in the child-bank row along the north edge, 12 to 15 mV in the count-bank row and 25 to 31 mV at
the macros' own pins. The macros and the rows beside them are fed through thin M5 macro straps (0.12 um at
2.16 um) and through M7 and M8/M9 straps 21.6 um apart.
