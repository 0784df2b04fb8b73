r03: first whole sign-off
=========================

The routed layout of r02 (RTL of commit fefbb37, flow of commit db26021) went through the whole
``signoff run`` in both modes. Of 33 checks, 25 passed, 5 had nothing to judge and 4 failed::

    PASS  slack        39 of 39 items passed
    PASS  clocks       7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 174 unread inputs not listed under [[allow]] ...
    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL armavir_rte (not signed off): 25 passed; failed: structure, power, ir, record

Figures of this run:

=========================================  =====================================
Figure                                     Value
=========================================  =====================================
setup slack, func, SS                      +27.5 ps (``lane3_ready`` to a lane-buffer clock gate)
hold slack                                 +7.4 ps
port-register skew, SS                     17.2 ps from the mean (limit 50 ps)
clock pin slew, TT                         24.4 ps (limit 60 ps)
router and DRC violations                  0 and 0
coverage, lines and branches               99.7% and 98.5%
mutants caught, all and control            28 of 30, 20 of 20
equivalence to synthesis and to the RTL    proved; 6 of 40,552 points rest on random cycles
cells in synthesis, placed                 50,185 and 63,944
core                                       172.5 x 132.6 um, utilization 65.9% final
=========================================  =====================================

Causes and fixes:

* ``structure``: the 174 unread inputs are ``ackN_data[38:0]`` and ``in_data[117:100]``, which the
  interface specification defines as ignored. They are now listed under ``[[allow]]`` with that reason.
* ``power`` and ``ir``: the locked limits give ``macro_mw`` for ``fakeregfile_128x64``, the count-bank
  macro at INFLIGHT = 16. At INFLIGHT = 8 the count banks are ``fakeregfile_64x64``, so the layout has no
  ``fakeregfile_128x64`` and the check stops before it measures anything. The locked file can't be changed
  here, so both items stand in ``signoff/pending``. A diagnostic run of the same layout with that one line
  taken out of a scratch copy of the limits gives the figures in r04; it is not a sign-off.
* ``record``: the first run has no ``runs/signoff.csv`` to compare with. The next whole run records it.

Not run: antenna (the kit has no rules), frozen, rebuilt, levels and faults (nothing configured).
