r05: power grid for the 2% drop
===============================

r04 measured 4.41% drop on VDD and 5.10% on VSS against 2% per rail. The macros draw about 96 of the
111 mW on the workload (each 1R1W bank about 7 mA, the parent table about 5.6 mA), and every step of
their path from M9 was sparse:

* M7 straps stood 21.6 um apart for each net, so a macro's current ran up to 11 um along 0.288 um M6
  (about 1.3 ohm/um) to reach one;
* M8 and M9 also stood 21.6 um apart, so M7 ran up to 11 um to M8 and M8 about 5 um to M9, and they also
  carried the current of the cells in the macro rows, which dropped 12 to 19 mV;
* the parent table is 6 um tall and sat under a single M6 strap for each net, so all of its current went
  through one row of M5 to M6 vias. It was the worst point on VDD.

Options were compared first with OpenROAD's ``analyze_power_grid`` on the grid alone, with the macros'
sign-off power as sources (it leaves out the cells and read about 2 mV low: 28.7 / 34.2 mV for the old grid
against sign-off's 30.9 / 35.7). All justified changes went into one run:

* M8 at a 5.4 um pitch and M9 at 10.8 um, both 1.6 um wide, since they carry only power;
* M7 straps over every bank in the macro grids at 4.32 um (8.64 um over the lightly loaded context table),
  while the core M7 stays at 21.6 um to spare signal tracks;
* for the parent table, M5 macro straps at 1.08 um and its own M6 straps at 2.16 um.

The via arrays keep the cut pitches that the deck needs (0.078 um between M6 and M7, 0.114 um between M8
and M9).

==========================  =================  =================
Figure                      Before (r04)       After
==========================  =================  =================
drop VDD                    30.9 mV, 4.41%     7.04 mV, 1.01%
drop VSS                    35.7 mV, 5.10%     6.45 mV, 0.92%
worst point                 parent table;      a cell at the east edge;
                            child bank 5       child bank 3
M9 pin shapes (VDD / VSS)   8 / 8              15 / 16
setup slack, SS             +27.5 ps           +49.7 ps (flow)
router violations           0                  0
M7 signal wire              43.1k um           45.4k um
==========================  =================  =================

The drop figures come from the diagnostic ``--only power,ir`` run with the scratch limits of r04 on the
layout of commit af401f3::

    PASS  ir           2 of 2 items passed, 439 s
            drop/VDD 1.0051 % (at most 2), 7.04 mV at _051123_ (174.393, 51.57)
            drop/VSS 0.922 % (at most 2), 6.45 mV at u_tracker.g_bank[3].u_bank.u_macro (73.658, 120.624)

The official power and ir checks still stop on the locked macro entry, so both stay in
``signoff/pending``. The drop is that of the block alone, fed at its M9 straps. The chip adds its own bump
and package drop on top, so the block's share of the 2% budget must be agreed at integration.
