r28: release runs of the four configurations, release 1.6
=========================================================

Release 1.6 is the 1.0 GHz block, the 1.1 GHz grade and the derivative inflight16 as released, and the compact
outline's new layout. Each was built and signed off from a clean clone of commit 039d246 with ``build/`` empty
and the release bars on, one after the other (``make signoff SIGNOFF_FLAGS=--release``, with
``OUTLINE=compact``, ``GRADE=1100mhz`` and ``DERIVATIVE=inflight16`` for three of them). Later commits change
records, documents and ``tools/README.rst`` only.

=====================  ==================  =================  =========================  =========
Configuration          Final DEF SHA-256   Same DEF as        Sign-off                   Time
=====================  ==================  =================  =========================  =========
compact outline        ``e6cd9746...6a``   run r27            SIGNOFF PASS, 31 passed    26 min
1.0 GHz block          ``1eedace0...6b``   run r14            SIGNOFF PASS, 31 passed    21 min
1.1 GHz grade          ``139d0257...3a``   run r17            SIGNOFF PASS, 31 passed    23 min
derivative inflight16  ``11bc1981...ad``   run r20            SIGNOFF PASS, 31 passed    27 min
=====================  ==================  =================  =========================  =========

Every own check passed in each run, the compact outline's read-modify-write distance and its bad case
included. Sign-off compared the record in each run, and no figure moved from the rows of ``runs/signoff.csv``
(20 of 20 in each), so none was recorded again. The released configurations' figures are those of run r21,
and the compact outline's those of run r27::

    figures: ... die_area_um2=21936 core_area_um2=20665 cell_area_um2=9000.9 wire_length_um=5.3227e+05
      power_mw=109.16 period_ns=1 setup_slack_ns=0.038628 hold_slack_ns=0.002491 ...

Before these runs, each released configuration was rebuilt to its final DEF from the working scripts after
every shared change of this release (the scan swap's groups, the guides' rise and the east strip's density, the
route stage's report, the bounded macro clock step and the skew report by step), and each time gave the same
DEF. r23's compact settings with the final scripts give r23's DEF byte for byte as well.

CI
--

CI on a clean clone of commit b3e72b5 with an empty ``HOME``, alone on the machine (``.ci/run``, which calls
``make ci``): the four configurations side by side took 8.8 min, against 7.5 min in release 1.5. The compact
outline's run now adds the read-modify-write distance on its placed layout with its bad case, and the
congestion picture's bad case.

Not run: the metal-only ECO drill's sign-off (run r15), whose inputs did not change.
