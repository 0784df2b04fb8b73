r32: release runs of the four configurations and the drill's sign-off, release 1.8
===================================================================================

Release 1.8 gives the 1.1 GHz grade the layout of run r31 (h1) and keeps the other three layouts. Each
configuration was built and signed off from a clean clone of commit b2b1c4e with ``build/`` empty and the
release bars on (``make signoff SIGNOFF_FLAGS=--release``, with ``GRADE=1100mhz``, ``DERIVATIVE=inflight16`` and
``OUTLINE=compact`` for three of them), two at a time: the grade and then the 1.0 GHz block in one sequence, the
derivative and then the compact outline in another, started six minutes later. Commit b2b1c4e differs from
release 1.7's ed12a26 in the floorplan script (the read-data guide, off unless a configuration sets it), the
grade's settings overlay, views and record rows, and the grade's CI and own checks; later commits change records
and documents only.

=====================  ==================  =================  =========================  =========
Configuration          Final DEF SHA-256   Same DEF as        Sign-off                   Time
=====================  ==================  =================  =========================  =========
1.0 GHz block          ``1eedace0...6b``   run r14            SIGNOFF PASS, 31 passed    20 min
1.1 GHz grade          ``5ce56d2d...db``   run r31 (h1)       SIGNOFF PASS, 31 passed    28 min
derivative inflight16  ``11bc1981...ad``   run r20            SIGNOFF PASS, 31 passed    28 min
compact outline        ``e6cd9746...6a``   run r27            SIGNOFF PASS, 31 passed    23 min    
=====================  ==================  =================  =========================  =========

The times are longer than in run r30, where the runs went one at a time. Every own check passed in each run,
the grade's read-modify-write distance among them (0 of 2,176 registers beyond 12 um). Sign-off compared the
record in each run, 20 of 20 items: the grade's rows are those that run r31's sign-off of h1 wrote, and no other
row moved, so none was recorded again.

The metal-only ECO drill
------------------------

The drill of run r15 was run again on the 1.0 GHz block's released layout in the clone of the block's release
run (``make eco-drill``, 79 s, of which 28.6 s from the released layout to the drill's GDS; drill DEF sha256
``397a3500...``, as in r30), and signed off with ``signoff run signoff/armavir_rte_drill.toml --only
logic,timing,layout,decks --out build/signoff/drill`` in 12 minutes, after the block's release run::

    figures: synth_cells=50626 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9044.3 wire_length_um=5.3951e+05
      power_mw=109.32 period_ns=1 setup_slack_ns=0.034872 hold_slack_ns=0.001281 timed_endpoints=66646 ...
    SIGNOFF PARTIAL armavir_rte_drill (not signed off): 22 passed; not applicable: antenna; not run: lock,
    design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check that ran passed, with r15's figures: frozen 18 of 18 (ports, base layers, pins, pin order, outline,
clock tree and every layer from V3 up unchanged), equiv 6 of 6 against the patched RTL's synthesis, rtl 7 of 7
against the patched RTL, slack 42 of 42 (setup +34.9 ps at SS, hold +1.3 ps at FF), DRC and LVS clean. The
function group did not run, as in r15: the locked bench checks the released behavior, which the drill changes
on purpose.

CI
--

CI on a clean clone of commit a3203d6 with an empty ``HOME``, alone on the machine (``.ci/run``, which calls
``make ci``): the four configurations side by side passed in 6.9 min (release 1.7: 7.5 min). The grade's run now
includes ``make rmw-distance-placed GRADE=1100mhz``, which found 0 of 2,176 registers beyond 12 um on its placed
layout; the 1.0 GHz block's and the derivative's guides hold nothing, so their runs have no such step.
