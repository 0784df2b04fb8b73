r24: release runs of the four configurations, release 1.5
=========================================================

Release 1.5 is the 1.0 GHz block, the 1.1 GHz grade and the derivative inflight16 as released, and the compact
outline. Each was built and signed off from a clean clone of commit c33e2f8 with ``build/`` empty and the
release bars on, one after the other (``make signoff SIGNOFF_FLAGS=--release``, with ``GRADE=1100mhz``,
``DERIVATIVE=inflight16`` and ``OUTLINE=compact`` for the other three).

=====================  ==================  =================  =========================  =========
Configuration          Final DEF SHA-256   Same DEF as        Sign-off                   Time
=====================  ==================  =================  =========================  =========
1.0 GHz block          ``1eedace0...6b``   run r14            SIGNOFF PASS, 31 passed    17 min
1.1 GHz grade          ``139d0257...3a``   run r17            SIGNOFF PASS, 31 passed    19 min
derivative inflight16  ``11bc1981...ad``   run r20            SIGNOFF PASS, 31 passed    21 min
compact outline        ``b7351403...42``   run r23            SIGNOFF PASS, 31 passed    16 min
=====================  ==================  =================  =========================  =========

Every own check passed in each run: the floorplan and pin order, the constraints of both modes, scan shift
through every chain, four-state reset on the RTL and the routed netlist, Vt share, clock skew and the tree's
transition in both modes at three corners, the spare report with its three bad cases, and the latency run on
the routed netlist at the configuration's clock. Sign-off compared the record in each run, and no figure moved
from the rows of ``runs/signoff.csv`` (20 of 20 in each), so none was recorded again. The released
configurations' figures are those of run r21, and the compact outline's those of run r23::

    figures: ... die_area_um2=21936 core_area_um2=20665 cell_area_um2=9054.6 wire_length_um=5.2847e+05
      power_mw=109.53 period_ns=1 setup_slack_ns=0.030036 hold_slack_ns=0.001619 ...

The three released configurations had also been run the same way from commit 20fc0fc, the first with the
compact outline's flow changes in the shared scripts (the parent table's side, the count guides' kind, the spare
keep-outs that follow the context table, the clock-gate split by a copy), with the same DEFs and verdicts. The
compact outline had been run from commit 70f4ecd, with the same DEF and ``SIGNOFF PASS``, 31 passed.

CI
--

CI on a clean clone with an empty ``HOME``, alone on the machine (``.ci/run``, which calls ``make ci``):

================================================================  ==========  =========
CI                                                                Commit      Time
================================================================  ==========  =========
four configurations in turn                                       92c2584     19.5 min
four configurations side by side                                  6caefaa     7.0 min
side by side, with the compact outline's equivalence              c33e2f8     7.5 min
================================================================  ==========  =========

In turn, the four early sign-offs (about 3 min each) and the block's mutants (4.3 min) ran one after the other,
28 s under the 20 min aim. Each configuration has its own build folder, so ``make ci`` now starts the four runs
side by side and prints their logs, under ``build/ci/``, when all have ended; it fails if any run fails, as a
run with a missing target showed (``make ci CI_RUNS="ci-missing model-test"``, exit 2). Every configuration's
lock, constraints check of both modes, flow to placement and early sign-off run, and the compact outline's
floorplan check with its bad case, spare report and equivalence.

Not run: the metal-only ECO drill's sign-off (run r15), whose inputs did not change.
