r21: release runs of the three configurations, release 1.4
==========================================================

Release 1.4 is the 1.0 GHz block and the 1.1 GHz grade as released, and the derivative inflight16. Each was
built and signed off from a clean clone of commit 584e553 with ``build/`` empty and the release bars on, one
after the other (``make signoff SIGNOFF_FLAGS=--release``, with ``GRADE=1100mhz`` and
``DERIVATIVE=inflight16`` for the other two).

=====================  ==================  =================  =========================  =========
Configuration          Final DEF SHA-256   Same DEF as        Sign-off                   Time
=====================  ==================  =================  =========================  =========
1.0 GHz block          ``1eedace0...6b``   run r14            SIGNOFF PASS, 31 passed    23 min
1.1 GHz grade          ``139d0257...3a``   run r17            SIGNOFF PASS, 31 passed    24 min
derivative inflight16  ``11bc1981...ad``   run r20            SIGNOFF PASS, 31 passed    28 min
=====================  ==================  =================  =========================  =========

Every own check passed in each run: the floorplan and pin order, the constraints of both modes, scan shift
through every chain, four-state reset on the RTL and the routed netlist, Vt share, clock skew and the tree's
transition in both modes at three corners, the spare report with its bad cases, and the latency run on the
routed netlist at the configuration's clock. Sign-off compared the record in each run, and no figure moved
from the rows of ``runs/signoff.csv`` (20 of 20 for the 1.0 GHz block and the grade, 20 of 20 for the
derivative), so none was recorded again. The 1.0 GHz block ended::

    figures: ... synth_cells=50185 ... cell_area_um2=9044.3 wire_length_um=5.3937e+05 power_mw=109.32
      period_ns=1 setup_slack_ns=0.034872 hold_slack_ns=0.001281 ...
    SIGNOFF PASS armavir_rte: 31 passed; not applicable: frozen, antenna, levels

and the grade, whose bench now runs at its own clock::

    the workload test=workload runs clk at 0.91 ns, and the mode func signs it off at 0.909 ns
    figures: ... synth_cells=50724 ... cell_area_um2=9128.2 wire_length_um=5.4814e+05 power_mw=120.13
      period_ns=0.909 setup_slack_ns=0.009246 hold_slack_ns=0.004114 ...
    SIGNOFF PASS armavir_rte_1100mhz: 31 passed; not applicable: frozen, antenna, levels

The derivative::

    figures: ... synth_cells=63015 die_area_um2=27863 core_area_um2=26428 cell_area_um2=11003
      wire_length_um=6.699e+05 power_mw=109.8 period_ns=1 setup_slack_ns=0.03897 hold_slack_ns=0.003919 ...
    SIGNOFF PASS armavir_rte_inflight16: 31 passed; not applicable: frozen, antenna, levels

Grade at its own clock
----------------------

With the lock's register-file and RAM models, which count time in ps, the grade's design description gives the
bench 0.909 ns and the Makefile no longer keeps it at 1 ns. All fifteen bench items passed at 0.909 ns in
Verilator (``make signoff-bench GRADE=1100mhz``, then in the release run), where eight of twelve runs had failed
with the models of release 1.3. The workload's figures and power are those of run r17, which had taken the
workload at 0.909 ns already.

One LEF reader
--------------

The five Python scripts that read LEF files (floorplan check, floorplan tables, hold census, placement picture
and Vt share; the spare report and the pin spreader go through the floorplan check's reader) now share
``scripts/lef_macros.py``. Before the change and after it, each script ran with the command lines of
``scripts/*.mk`` on the final and placed layouts of the 1.0 GHz block and the grade, and its bad cases ran too:
79 outputs (reports, logs, exit codes and both placement pictures) were compared, and every one was equal byte
for byte, the output folder's name and the picture's run time aside. The old readers also took the fakeram
LEFs' property definitions (``MACRO width INTEGER``) for macros named ``width``, ``depth`` and ``banks``, which
nothing used; the new one skips them.

CI
--

CI (``.ci/run``) on a clean clone of commit 584e553, with the derivative's part added (its lock, design
description and bench, flow to placement, constraints, floorplan check and its bad case, spare report,
equivalence and early sign-off), passed in 19.5 minutes while a release run shared the machine. On a clean
clone of commit 91a3b87, alone on the machine, it passed in 14.8 minutes.
