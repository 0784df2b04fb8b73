r06: whole sign-off after the grid change
=========================================

The layout of commit af401f3 (frozen RTL of fefbb37, grid of r05, ECO of 27 hold buffers) went through the
whole ``signoff run --record``::

    PASS  slack        39 of 39 items passed
    PASS  clocks       7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    SIGNOFF OPEN armavir_rte (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=====================================  ====================  ====================
Figure                                 r03                   r06
=====================================  ====================  ====================
setup slack, func, SS                  +27.5 ps              +57.3 ps
worst setup path                       ``lane3_ready`` to    count bank 5 read to
                                       a lane clock gate     ``a4_data`` (A4 match)
hold slack                             +7.4 ps               +9.2 ps
flop skew / port-register skew, SS     32.7 / 17.2 ps        27.3 / 13.8 ps
clock pin slew, TT                     24.4 ps               24.7 ps
global-route overflow                  81                    99
router violations, DRC markers         0, 0                  0, 0
placed cells, cell area                63,979, 9,572 um2     64,205, 9,586 um2
wire length                            553.8 mm              554.6 mm
mutants caught (all, control)          28 of 30, 20 of 20    29 of 30, 20 of 20
branch coverage                        98.5%                 98.9%
=====================================  ====================  ====================

About 7,500 hold buffers went in across the clock-tree, global-route and ECO repairs, most of them on scan
shift paths and at macro inputs, which need 50 ps of hold.

Setup slack rose by about 30 ps with the grid change. The cause was not traced; the worst path is now the
count-bank read into A4, with 240 ps of derated macro access in it, which the RTL cannot shorten without a
stage, so the margin there is what the bank pipeline has.

Power and IR stay open only because of the locked ``macro_mw`` entry for ``fakeregfile_128x64`` (r03,
r05). The diagnostic run on the same layout gave 111.3 mW and 1.01% / 0.92% of drop. Not run: antenna (the
kit has no rules); frozen, rebuilt, levels and faults have nothing configured.

The project's own checks on the same layout (``make floorplan-check own-checks``), each also seen to fail on
its bad case:

=========================  ==============================================================================
Check                      Result
=========================  ==============================================================================
floorplan and scan         passed: utilization, halos, pin sides and layers, macro orientation, 16 chains
scan shift                 16 chains, 12,520 bits compared after 1,560 shifts, no mismatch
four-state reset           every control output 0 in reset and known after it, on the RTL and the routed
                           netlist
Vt share                   SLVT 1.2% of 64,205 cells; utilization 61.9% placed, 65.5% final
skew and insertion         flop skew 27.3 / 19.9 / 16.8 ps at SS / TT / FF; port registers within 13.8 ps
                           of the mean; worst clock-tree pin slew 57.5 ps at TT
=========================  ==============================================================================

``make signoff`` from a fresh clone of commit cc05971 rebuilt the layout from the RTL and repeated this run in
17 minutes: the same verdict, and the ``record`` check found all 19 recorded figures within 2% of
``signoff.csv``. In that clone no locked folder sat beside the checkout, so ``lock`` had nothing to compare.
