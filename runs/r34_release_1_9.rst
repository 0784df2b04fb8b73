r34: release runs of the four configurations and the drill's sign-off, release 1.9
===================================================================================

Release 1.9 keeps all four released layouts. Each configuration was built and signed off from a clean clone of
commit 9ba897d with ``build/`` empty and the release bars on (``make signoff SIGNOFF_FLAGS=--release``, with
``GRADE=1100mhz``, ``DERIVATIVE=inflight16`` and ``OUTLINE=compact`` for three of them), two at a time: the grade
and then the 1.0 GHz block in one sequence, the derivative and then the compact outline in another, which began
once the sign-off of run r33's d3 had ended. Commit 9ba897d differs from release 1.8's b2b1c4e in the clock tree
stage (``flow/cts.tcl``, ``flow/macro_tree.tcl`` and the settings of the macro clock tree, off unless a
configuration sets it); later commits change records, documents and a picture script only.

=====================  ==================  =================  =========================  =========
Configuration          Final DEF SHA-256   Same DEF as        Sign-off                   Time
=====================  ==================  =================  =========================  =========
1.0 GHz block          ``1eedace0...6b``   run r14            SIGNOFF PASS, 31 passed    19 min
1.1 GHz grade          ``5ce56d2d...db``   run r31 (h1)       SIGNOFF PASS, 31 passed    26 min
derivative inflight16  ``11bc1981...ad``   run r20            SIGNOFF PASS, 31 passed    23 min
compact outline        ``e6cd9746...6a``   run r27            SIGNOFF PASS, 31 passed    27 min
=====================  ==================  =================  =========================  =========

Every own check passed in each run, the grade's and the compact outline's read-modify-write distance among them.
Sign-off compared the record in each run, 20 of 20 items; no configuration's figures moved, so no row was recorded
again.

The metal-only ECO drill
------------------------

The drill of run r15 was run again on the 1.0 GHz block's released layout in the clone of the block's release
run (``make eco-drill``, 77 s, of which 26.9 s from the released layout to the drill's GDS; drill DEF sha256
``397a3500...``, as in runs r30 and r32), and signed off with ``signoff run signoff/armavir_rte_drill.toml
--only logic,timing,layout,decks --out build/signoff/drill`` in 15 minutes, after the block's release run::

    figures: synth_cells=50626 die_area_um2=24202 core_area_um2=22865 cell_area_um2=9044.3 wire_length_um=5.3951e+05
      power_mw=109.32 period_ns=1 setup_slack_ns=0.034872 hold_slack_ns=0.001281 timed_endpoints=66646 ...
    SIGNOFF PARTIAL armavir_rte_drill (not signed off): 22 passed; not applicable: antenna; not run: lock,
    design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check that ran passed, with r15's figures: frozen 18 of 18, equiv 6 of 6 against the patched RTL's
synthesis, rtl 7 of 7 against the patched RTL, slack 42 of 42 (setup +34.9 ps at SS, hold +1.3 ps at FF), DRC
and LVS clean. The function group did not run, as in r15: the locked bench checks the released behavior, which
the drill changes on purpose. No drill was written for r33's layouts, since none was taken.

CI
--

CI on a clean clone of commit 5aefce3 with an empty ``HOME``, alone on the machine (``.ci/run``, which calls
``make ci``): the four configurations side by side passed in 6.5 min (release 1.8: 6.9 min).
