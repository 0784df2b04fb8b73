r30: release runs of the four configurations and the drill's sign-off, release 1.7
===================================================================================

Release 1.7 keeps every released layout: the respins of the 1.0 GHz block and the grade in run r29 did not
meet every target. Each configuration was built and signed off from a clean clone of commit ed12a26 with
``build/`` empty and the release bars on, one after the other (``make signoff SIGNOFF_FLAGS=--release``, with
``GRADE=1100mhz``, ``DERIVATIVE=inflight16`` and ``OUTLINE=compact`` for three of them). Commit ed12a26 differs
from release 1.6's 039d246 in the layout picture script and in records; later commits change records,
documents and the reason text of the ``signoff/pending`` row only.

=====================  ==================  =================  =========================  =========
Configuration          Final DEF SHA-256   Same DEF as        Sign-off                   Time
=====================  ==================  =================  =========================  =========
1.0 GHz block          ``1eedace0...6b``   run r14            SIGNOFF PASS, 31 passed    24 min
1.1 GHz grade          ``139d0257...3a``   run r17            SIGNOFF PASS, 31 passed    20 min
derivative inflight16  ``11bc1981...ad``   run r20            SIGNOFF PASS, 31 passed    22 min
compact outline        ``e6cd9746...6a``   run r27            SIGNOFF PASS, 31 passed    22 min
=====================  ==================  =================  =========================  =========

Every own check passed in each run. Sign-off compared the record in each run, and no figure moved from the rows
of ``runs/signoff.csv`` (20 of 20 in each), so none was recorded again. The figures are those of runs r21 and
r27.

The metal-only ECO drill
------------------------

The drill of run r15 was run again on the 1.0 GHz block's released layout, from the tree of commit ed12a26
(``make eco-drill``, 85 s, of which 29.6 s from the released layout to the drill's GDS; drill DEF sha256
``397a3500...``), and signed off with ``signoff run signoff/armavir_rte_drill.toml --only
logic,timing,layout,decks --out build/signoff/drill`` in 16 minutes, beside the block's release run::

    figures: synth_cells=50626 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9044.3 wire_length_um=5.3951e+05
      power_mw=109.32 period_ns=1 setup_slack_ns=0.034872 hold_slack_ns=0.001281 timed_endpoints=66646 ...
    SIGNOFF PARTIAL armavir_rte_drill (not signed off): 22 passed; not applicable: antenna; not run: lock,
    design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check that ran passed, with r15's figures: frozen 18 of 18 (ports, base layers, pins, pin order, outline,
clock tree and every layer from V3 up unchanged; cells added, removed, resized and moved 0, nets rerouted 17),
equiv 6 of 6 against the patched RTL's synthesis, rtl 7 of 7 against the patched RTL (r15's six items and the
random cycles for the six error-counter bits, now an item of their own), slack 42 of 42 (setup
+34.9 ps at SS, hold +1.3 ps at FF), DRC and LVS clean. The function group did not run, as in r15: the locked
bench checks the released behavior, which the drill changes on purpose.

CI
--

CI on a clean clone of commit d596014 with an empty ``HOME``, alone on the machine (``.ci/run``, which calls
``make ci``): the four configurations side by side passed in 7.5 min (release 1.6: 8.8 min). Its steps are
release 1.6's; no configuration's guides newly hold, so no read-modify-write distance was added.
