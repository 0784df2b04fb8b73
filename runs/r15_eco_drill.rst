r15: metal-only ECO drill on the release 1.2 layout
===================================================

The drill shows that a late fix of the kinds that come after tape-out can be made in metal alone with the
spare cells of release 1.2 (run r14, layout of commit c6d9778). It was run with ``make eco-drill`` and
signed off with ``signoff run signoff/armavir_rte_drill.toml --only logic,timing,layout,decks``
(``eco/README.rst``). The function group is left out, because the locked bench checks the released
behavior, not the patched one; the verdict is therefore PARTIAL.

The change
----------

``eco/drill.patch``, which the released RTL does not carry:

(a) TIMEOUT is 8,192 after reset in place of 4,096 (``TIMEOUT_RESET`` in ``rte_pkg.sv``): a reset value,
    so ``timeout_setting[12]`` now resets to 0 and ``timeout_setting[13]`` to 1.
(b) Status item 5 bit [16] reads ``timeout_seen``, a new register in ``lane_expander.sv`` that the window
    timeout sets and only reset clears: a new register and its read path.

``make eco-drill`` synthesizes the patched RTL as the equivalence reference (50,626 cells against the
released 50,185 after synthesis; the drill adds none to the layout).

The change list (``eco/drill_changes.txt``)
-------------------------------------------

Written from the patched RTL against the routed netlist. In the released netlist ``timeout_setting[12]``
takes ``~_029024_`` (1 in reset) and ``[13]`` takes ``_029029_`` (0 in reset); the result mux gives bit 16 of
item 5 to ``i5_result[16]`` through ``NOR(_023430_, _023571_)``, and selects item 5 for bits 15 to 0 with the
active-low ``_023449_``. The list:

==================  ===============  ====================================================================
Spare               Cell             Job
==================  ===============  ====================================================================
spare_c20_nor2_0    NOR2x1           ``timeout_setting[12]``.D = NOR(``_029024_``, reset): 0 in reset
spare_c20_nor2_1    NOR2x1           NOR(``_029029_``, reset) ...
spare_c20_inv_0     INVx1            ... inverted: ``timeout_setting[13]``.D, 1 in reset
spare_c20_dff       SDFHx1           ``timeout_seen`` (QN holds its complement); its leaf is on the
                                     ungated clock, as the register's clock is
spare_c21_inv_0     INVx1            ``timeout_seen`` from QN
spare_c21_nor2_0    NOR2x1           NOR(seen, fires) ...
spare_c21_nor2_1    NOR2x1           ... NOR(that, reset): next state (seen or fires) and not reset
spare_c21_oa21      OA21x2           bit 16 before the final NOR: OA21(QN, ``_023449_``, ``_023571_``)
==================  ===============  ====================================================================

Eight spares in two clusters. The reset is a branch of the segment reset (reset-tree register
``rst[0]``, net ``net3515``), which ``u_ingress`` and ``u_expander`` take; the timeout is the comparator's
output through an inverter (``net8666``). Each net that a spare joins is tapped where its own wiring runs
on M1 to M3.

Reach of each spare, the largest over its pins of the distance (Manhattan, centre to centre) to the
nearest cell of the design's own logic on that net:

==================  ======================  ====================================================
Spare               Place (um)              Reach
==================  ======================  ====================================================
spare_c20_nor2_0    127.49, 49.81           9.99 um (``_066508_``, the AO32 of bit 12)
spare_c20_nor2_1    127.82, 49.81           11.72 um (``_066513_``, the AO32 of bit 13)
spare_c20_inv_0     128.06, 49.81           11.21 um (``timeout_setting[13]``)
spare_c20_dff       127.03, 49.55           0.97 um (clock leaf ``clknet_leaf_152_clk``)
spare_c21_inv_0     146.10, 49.81           spares only
spare_c21_nor2_0    145.53, 49.81           15.82 um (the timeout's inverter)
spare_c21_nor2_1    145.85, 49.81           5.56 um (reset buffer)
spare_c21_oa21      143.56, 49.55           39.23 um (``_061098_``, the OA211 that drives ``_023571_``)
==================  ======================  ====================================================

The OA21 sits 39 um from the OA211 whose output it now takes: the mux's last stages are spread over 25 um
between that OA211 (160.7, 27.5), the final NOR (145.3, 41.3) and the item-5 select (127.7, 59.7), and
cluster c21 lies between them.

Nets and layers
---------------

``scripts/layout_diff.py`` against the released DEF (``build/eco_drill/layout/layout_diff.txt``): no cell
added, removed, moved or of another master (131,121 in both, fill and taps included); 8 new nets
(``drill_*``) and 9 nets with other pins, and only those 17 with other wiring:

* new: ``drill_seen``, ``drill_seen_d``, ``drill_seen_n``, ``drill_seen_or_n``, ``drill_status16_n``,
  ``drill_ts12_d``, ``drill_ts13_d``, ``drill_ts13_n``;
* joined or left: ``_023449_``, ``_023571_``, ``_029024_``, ``_029025_`` (the old output inverter of bit 12
  keeps its driver and loses its load), ``_029029_``, ``net3515``, ``net8666``, ``spare_c20_lo`` and
  ``spare_c21_lo`` (the tie nets that the spares left).

===========  ============  ==============
Layer        Pieces added  Pieces removed
===========  ============  ==============
M1           23            16
V1           23            16
M2           219           31
V2           133           9
M3           71            8
===========  ============  ==============

V3 and M4 to M9 are untouched, as sign-off's frozen check confirms (below): a respin of this change needs
the masks of M1, V1, M2, V2 and M3, five of the seventeen metal and via masks (M1 to M9, V1 to V8).

Timing
------

On the flow's own extraction (``build/eco_drill/layout/summary.txt``), in ps:

======================  ==========  ==========
Figure                  Released    Drill
======================  ==========  ==========
setup WNS, SS           +21.27      +21.27
hold WNS, SS            +15.58      +15.58
setup WNS, FF           +223.61     +223.61
hold WNS, FF            +3.33       +3.33
======================  ==========  ==========

Paths through the nets of the spares in service: worst setup +49.2 ps at SS (``u_expander.i4_diff[4]`` into
the new register), worst hold +46.1 ps at FF (the new register into ``i5_result[16]``); the TIMEOUT bits'
own hold path ends at +62.8 ps. No new cell was needed for either.

On sign-off's extraction both layouts give the same worst slacks in both modes at every corner (the drill's
paths are nowhere near the worst): func setup +34.9 / +176.1 / +234.2 ps at SS / TT / FF, hold +17.3 / +9.1 /
+1.3 ps; shift setup +3,596.5 ps and hold as func. Timed endpoints: 66,644 before and 66,646 after, the two
more at the new register's inputs.

Time
----

On an otherwise idle machine (15 cores, the flow's stages at 6 threads): the whole flow from the RTL to
the GDS, with ``build/`` empty, took 99 s; the drill's stage took 31.5 s from the released database to its
GDS (10.7 s for the edit, the holding of 60,095 nets and the routing of the 17 touched ones; 4.1 s for the
checks of the spliced layout; the rest extraction, writing and streaming). ``make eco-drill`` as a whole took
94 s, 60 of them in the synthesis of the patched RTL for the equivalence reference.

Sign-off
--------

``signoff run signoff/armavir_rte_drill.toml --only logic,timing,layout,decks`` (run on commit 5b75388's
change list) ended::

    SIGNOFF PARTIAL armavir_rte_drill (not signed off): 22 passed; not applicable: antenna; not run: lock,
    design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check that ran passed. From its report:

* frozen, 18 of 18: ports, base_layers, pins, pin_order, outline and clock_tree without a change, and no
  change on V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9; figures cells added, removed, resized and
  moved 0, nets rerouted 17.
* equiv, 6 of 6 against the patched RTL's synthesis: 586 outputs, 12,477 registers' next states, 12,443
  registers' clocks and resets, 2,606 macro inputs.
* rtl, 6 of 6 against the patched RTL: 12,471 of 12,477 next states proved, the other 6 (bits of
  ``u_completion.u_errors.cycle_sum``, as in every release) on 64 random runs of 20,000 cycles without a
  difference.
* slack 42 of 42, electrical 13 of 13, corners, parasitics, clocks, constrained, sdc, exceptions: pass.
* placement, grid, routing, macros, power (109.32 mW, as released), ir (0.97%), drc 0 and lvs: pass.
* structure and crossings: pass.

The function group (bench, gate simulation, coverage, mutants) did not run: the locked bench checks the
released behavior, and TIMEOUT's reset value and status item 5 bit 16 differ from it on purpose.

What the drill found
--------------------

* The first change list took the reset of the two TIMEOUT bits from a branch of the completion reset
  (reset-tree register ``rst[1]``, the nearest reset net with wiring on M1 to M3). Sign-off's rtl check
  failed: ``u_ingress.timeout_setting[12]`` and ``[13]`` had next states that differ from the RTL. Its
  equivalence check against the patched synthesis passed on the same netlist, so it alone did not catch the
  wrong reset register. The list now takes the segment reset (``rst[0]``), as the RTL does.
* The same run showed the released layout missing shift-mode hold by 12.2 ps at SS on ``scan_in[14]``;
  the ECO stage of the flow now puts the scan inputs' delay cells beside the far first flops (r14), and the
  release layout was rebuilt before this drill.
* The router joins a new pin to the nearest wire of its net on whatever layer. A branch of the timeout
  signal tapped into an M6 wire through M4 and M5 via stacks until the list used a cluster beside the
  signal's own M3 wiring; ``tools/README.rst`` has the other tool findings.
* After the drill, clusters c20 and c21 have no free flop or no free NOR2 left, so the spare report of the
  drill's layout finds 50 usable clusters and a register 29.75 um from the nearest (over the 25 um that the
  release layout meets at 21.01 um). The next fix near those clusters takes c12, c19 or c29.
* ``timeout_seen`` sits in a spare flop outside the scan chains: after such a fix the register has no scan
  access, and the scan checks of the release pass over it by name.
