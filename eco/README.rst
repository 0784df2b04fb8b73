Metal-only ECO drill
====================

The drill shows that a late fix can be made in metal alone with the spare cells of the released layout
(``doc/spec.rst``, section Spare cells). Its records are ``runs/r15_eco_drill.rst`` on release 1.2's layout and
``runs/r35_release_1_10.rst`` on release 1.10's, the one that ``drill_changes.txt`` is written for. A list names
the routed netlist's nets and spares, so it applies only to the layout that it was written for: the patch and
the list run at commit c6bbe35, which builds release 1.10's layout. Release 1.11 laid every configuration out
again on new RTL, and no drill was written for its layouts.

``drill.patch``
    The change, as a patch to ``rtl/`` that the released RTL does not carry: TIMEOUT is 8,192 after reset in
    place of 4,096 (a reset value), and status item 5 bit [16] reads a sticky flag, set when the window
    timeout fires and cleared only by reset (a new register and its read path).

``drill_changes.txt``
    The change list that ``flow/eco_drill.tcl`` applies to the released layout: the spares it puts into
    service and each pin it moves, written from the patched RTL against the routed netlist's names. The
    stage refuses a list that names a cell which is not a spare or needs a new one
    (``tests/cases/eco_drill_bad``, ``make eco-drill-bad``).

``make eco-drill`` applies the patch to a copy of the RTL and synthesizes it (the equivalence reference),
then changes the released layout's final database through the list, routes only the touched nets on M2
and M3 with every other net held, takes their wiring into the released DEF, checks and writes the drill's
database, DEF, netlist and SPEF, and streams its GDS, all under ``build/eco_drill/``. Sign-off judges it
with ``signoff/armavir_rte_drill.toml``::

    signoff run signoff/armavir_rte_drill.toml --only logic,timing,layout,decks --out build/signoff/drill

The function group is left out, since the locked bench checks the released behavior; the verdict is
therefore PARTIAL. ``make signoff`` builds and signs off the release layout without any of this.
