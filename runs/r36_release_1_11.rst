r36: release 1.11, retire picks every cycle and the assertions keep quiet in scan test
======================================================================================

Release 1.11 mends two faults in retire and its neighbours, both shown by runs of the locked bench, and lays out
all four configurations again on the mended RTL. Every run below is the flow with six threads.

The faults
----------

R1 held one run register. A run whose newest tag was not in hand stayed there through its tag read (REQUEST and
DATA), and R1 picked only when that register was empty or being captured, so no other context was picked for two
cycles. A run with a tag read cost three cycles, one with its tag in hand one. ``+test=backpressure`` ends with
32 contexts of four children, every child window 1, acks 4 to 7 cycles after each descriptor, and
``up_ready`` held low for 200 cycles. Once the latest completions had moved on, every run needed a tag read, and
with window 1 no run could grow longer::

    backpressure: child window 1, 1000 segments per 1000 cycles before up_ready is held low, 333 after
    BENCH FAIL edge 18873 test backpressure: child window 1: 1000 segments per 1000 cycles before up_ready
      was held low and 333 after, expected 1000

The clock gates take ``scan_en`` as their test enable, so in a shift every gated register loads its next state,
and ``r1_ctx`` and ``r1_oldest`` changed under a run in DATA. ``+test=reset`` ends with a shift and capture under
traffic, then a reset while shifting. The retire's ``tag_read_returns`` assertion fired during the shift, and the
simulator exited with an error (``Scope: armavir_rte_tb.dut.u_completion.u_retire.tag_read_returns``). The
design's other assertions (``count_bank``, ``ack_port``) had the same disable condition, ``rst !== 1'b0``.

Both runs came with the locked bench and failed on the RTL of release 1.10, and stood in ``signoff/pending``
with the gate-level and mutant runs that they held back (commit 5801cbd) until the mend.

The mend
--------

A run now spends one cycle in R1. If the holding register does not take it there, it moves into one of three R2
entries, where it requests its tag in the R1 cycle when the tag is not in hand, gets it two cycles later, and
waits, with its tag, until the holding register takes it. R1 picks in every cycle in which the holding register
is free, and a per-context flag, set at the pick and cleared at the capture, keeps a context with a run in R1 or
R2 from being picked. The holding register takes the oldest waiting entry first and R1's run last, so no run
waits for ever. R1 picks at most one run a cycle and a run is captured in every cycle with the holding register
free and some run holding its tag, so at most three runs are past the pick. An assertion (``run_entry_free``)
checks that an entry is free whenever R1's run must move. A count bank already served a tag read in the cycle
after its request, so tag reads of one bank may now follow each other, and its ``one_tag_read_at_a_time``
assertion is gone. The entries keep only the slot bits of ``oldest`` and the newest sequence number. Every
assertion of the design is off while ``test_mode`` is high, which covers the capture cycles as well as the shift,
and in reset.

====================================================  =================  =================
Bench run (RTL, 1.0 GHz)                              release 1.10       release 1.11
====================================================  =================  =================
backpressure, child window 1, before / after stall    1000 / 333         1000 / 1000
reset, scan shift and capture under traffic           assertion fires    pass
workload, segments per 1000 cycles (4 / 8 children)   1000 / 500         1000 / 500
latency, ack to count / last ack to upstream          5 / 9 cycles       5 / 9 cycles
twelve bench runs at INFLIGHT 8 and 16                not run            12 of 12 pass
====================================================  =================  =================

On release 1.10's RTL only the backpressure and reset runs were run with the locked bench, and the workload and
latency runs with the bench before it; they give the first column.

The first form of the mend found a context in flight by comparing each of R1 and the three entries with all 64
contexts. Synthesized alone on generic gates, retire grew from 26,256 cells to 27,437 in that form and to 27,206
with the per-context flag and the slimmer entries. The first form's layouts are in the table below (form A).

``make model`` with the pipeline model brought to the mended rule (three R2 entries, oldest first, the in-hand
check and cut at R1, checks for a free entry and for one tag answer a cycle):

=========================================  ==========  ===========  ========  =======
Model                                      States      Rules fired  Run time  Result
=========================================  ==========  ===========  ========  =======
``count_pipeline``                         10,195,420  29,208,465   199 s     pass
``count_pipeline``, two contexts           12,927,202  40,100,117   374 s     pass
``ack_messages`` (unchanged)               3,081,998   21,328,678   76 s      pass
=========================================  ==========  ===========  ========  =======

The two-context variant, without disable and flush, holds two runs between R1 and R3 at once; with disable and
flush it reached 40.1 million states in 15 minutes without finishing. A pick that excludes only R1's run, not the
entries', fails the model after 1,394 states ("run does not start at oldest"), and reading the in-hand tag again
at R3 fails the two-context variant after 329,911 states.

Layouts
-------

Every configuration was laid out again. The flow's figures below are its final timing (setup at SS, hold at FF,
after the ECO) and the global route in tracks over the adjusted capacity at the stage, after the stage's repair,
and in the route stage's own run. Form B is the RTL of release 1.11.

=============  =============================================  ======  =============  ======  =====  ========
Configuration  Trial                                          Cells   Global route   Setup   Hold   Std-cell
                                                                                                    power
=============  =============================================  ======  =============  ======  =====  ========
1.0 GHz        form A, release 1.10's settings                51,076  3 / 0 / 1      +34.6   +4.6
1.0 GHz        form B, release 1.10's settings                51,395  1 / 0 / 0      +43.2   +5.4   13.36
1.0 GHz        form B, power priced at 3 (taken)                      0 / 0 / 1      +37.0   +4.8   13.28
1.0 GHz        form B, leaves of at most 20 registers                 0 / 0 / 2      +11.4   +4.8   13.27
1.1 GHz        form A, release 1.8's settings                 51,830  1* / 2         +7.1    +4.9
1.1 GHz        form B, release 1.8's settings                 51,096  1 / 0 / 1      +20.0   +3.7   15.55
1.1 GHz        form B, macro gates on their own tree                  1 / 0 / 2      +22.9   +5.6   15.11
1.1 GHz        form B, density 0.65, aim 0.85                         0 / 0 / 1      +28.5   +5.6   15.57
1.1 GHz        form B, both of the above                              0 / 0 / 1      +18.4   +4.8
1.1 GHz        form B, power priced at 3 (taken)                      0 / 0 / 4      +18.1   +5.0   14.96
inflight16     form A, release 1.4's settings                 63,567  1* / 1         +27.9   +4.1
inflight16     form B, release 1.4's settings                 63,393  5* / 4         +32.7   +4.6
inflight16     form B, the block's release 1.10 settings              2 / 0 / 1      n/a     n/a    n/a
inflight16     form B, aim 0.80                                       2 / 0 / 3      +18.0   +5.3
inflight16     form B, density 0.62 (taken)                           0 / 1 / 1      +27.5   +5.6   13.80
compact        form A, release 1.6's settings                 51,076  8 / 3 / 3      +46.5   +3.2
compact        form B, release 1.6's settings                 51,395  1* / 2         +34.3   +5.2
compact        form B, the block's release 1.10 settings              1 / 0 / 2      +39.6   +5.0
compact        form B, aim 0.85                                       5 / 2 / 4      +27.0   +3.1
compact        form B, the block's settings, spare keep-out           1 / 0 / 0      +35.5   +4.6   13.64
               between count banks 1 and 2 (taken)
compact        form B, also the strip under count bank 4              3 / 0 / 0      +47.8   +4.7
compact        form B, release 1.6's settings and that                4 / 1 / 4      +51.4   +3.0   13.33
               keep-out
compact        form B, the block's settings, that keep-out,           6 / 0 / 1      +47.9   +3.0   13.53
               power priced at 3
compact        form B, release 1.6's settings, the keep-out,          2 / 0 / 2      +34.3   +2.8   13.35
               power priced at 3 (1,023 hold-repair cells)
=============  =============================================  ======  =============  ======  =====  ========

The derivative with the block's release 1.10 settings stopped in the ECO stage (below), so it has no final
timing. Cells are after synthesis, where the trial's synthesis differs; the grade synthesizes at its own
clock. Standard-cell power is sign-off's power check at TT on the workload (``signoff run --only power`` in
the trial's copy, or the whole sign-off), in mW, split by ``make hold-census``. A starred figure is the
stage's last global route: for those four early runs the log was read for one figure, without telling the
first route from the repair's, and the builds were overwritten. The released layouts of release 1.10 were at 1
/ 0 / 2 (1.0 GHz) and 0 / 0 / 1 (grade, derivative and compact outline), and drew 12.97, 14.49, 13.41 and
12.80 mW.

The first build of the compact outline stopped in the clock tree stage, where the scan order found ``scan_out[2]``
driven by ``rebuffer533``, a ``CKINVDCx16`` that placement's repair had put at the chain's end, and accepted only
BUF, HB and INV cells there. ``flow/scan_order.tcl`` now walks through CKINV cells as through other inverters
(commit 5f3c330); no other configuration's chains held one.

In form B with release 1.4's settings the derivative's global route ended 5 tracks over, 3 of them in one spot
at x 72, y 87 um among the retire's 64 in-flight flags and pick registers, which the placer puts together beside
the pick. Placing at 0.62 in place of 0.65 spreads that spot: the stage's route is clean, and its repair leaves one
edge at (71.8, 96.3) um. With the block's release 1.10 settings the derivative's ECO stage stopped at the clock
slew repair, where the clock root buffer had no larger size (``BUFx12f``). The compact outline with the block's
settings ended one track over at (50.7, 31.9) um, beside spare cluster c10 at (49.1, 29.2) um in the channel
between count banks 1 and 2, the spot that the block keeps out since run r31. With that keep-out the route
stage's own run is clean, and the stage ends one track over at (99.2, 6.3) um, in the strip under count bank 4
beside the M5 strap and cluster c02. Keeping that strip out as well, as in the block, moved the overflow to three
other edges.

The first whole sign-off of the taken forms (run in place, ``make signoff SIGNOFF_FLAGS=--record``) passed in
every configuration, but the hold census with sign-off's power split put the standard-cell power over its
target in three of them: 13.36 mW in the block and 13.64 mW in the compact outline against 13.2, and 15.57 mW in
the grade against 15.0. Against release 1.10's layout on the same workload (``signoff run --only power`` on a
clean rebuild of commit c69996b, which gave release 1.10's final DEF byte for byte), the block's 0.39 mW came
from the repair buffers (+0.17 mW, 0.07 of it on the ingress data to the lanes), the retire's registers (+0.10 mW,
0.07 of it in the 64 in-flight flags), the clock trunk and leaves (+0.14 mW) and the rest of the logic. The
grade's density of 0.65 had grown its clock tree to 1,652 cells (5.11 mW). Placement and repair priced power at
3 in place of 2 (``area_per_power``), which release 1.8 had tried on the block's clock tree (run r31), brought the
grade to 14.96 mW with release 1.8's density and the block to 13.28 mW, both with a clean global route at the
stage. For the block a bound of 20 registers a leaf, run r33's d1, gave 13.27 mW at +11.4 ps of setup. None of
four compact layouts came under 13.2 mW; the one taken is the only one with no overflow after the stage's repair
and in the route stage's own run, and within the 1,000 hold-repair cells.

The overlays therefore set: the grade release 1.8's settings with power priced at 3, the derivative 0.62 with
the block's settings from before release 1.10, and the compact outline the block's settings with the keep-out
between count banks 1 and 2 and power priced at 2 (commits 545b462 and 6432c17). Their former reason, to build
the released layouts byte for byte, no longer holds. The block prices power at 3.

Sign-off
--------

Each taken layout was signed off in place with ``make signoff SIGNOFF_FLAGS=--record`` (commit 411258f records
the figures and the new Liberty views). Every configuration ended ``SIGNOFF PASS`` with 30 checks passed. Release
1.10's figures are beside them (runs r35, r31, r20, r27). Times in ps, power in mW at TT on the workload.

====================================  ==============  ==============  ==============  ==============
Figure                                1.0 GHz         1.1 GHz grade   inflight16      compact
====================================  ==============  ==============  ==============  ==============
setup at SS, before / r36             +40.3 / +45.6   +57.6 / +21.9   +39.0 / +34.8   +38.6 / +43.7
hold at FF                            +4.1 / +4.5     +3.5 / +2.8     +3.9 / +4.4     +2.5 / +3.7
flops' skew at SS (own check)         22.7 / 30.9     38.0 / 38.9     57.0 / 45.7     37.6 / 26.8
port registers from the mean (SS)     10.4 / 16.5     18.4 / 21.1     29.5 / 22.2     16.9 / 13.9
hold-repair cells                     519 / 838       913 / 619       378 / 361       540 / 475
standard-cell power (target)          12.97 / 13.28   14.49 / 14.96   13.41 / 13.80   12.80 / 13.64
                                      (13.2)          (15.0)          (16.8)          (13.2)
clock tree cells                      1,464 / 1,476   n/a / 1,667     n/a / 1,623     n/a / 1,495
global route, stage / repair / route  1/0/2 / 0/0/1   0/0/1 / 0/0/4   0/0/1 / 0/1/1   0/0/1 / 1/0/0
spares, largest distance (um)         21.1 / 20.6     21.1 / 21.1     19.6 / 19.6     21.0 / 21.8
hold margin derived, r36 (in use)     2.8 (4.6)       3.5 (4.3)       2.7 (2.6)       3.1 (4.6)
====================================  ==============  ==============  ==============  ==============

The worst setup path stays a count bank's read-modify-write loop or its macro read in every configuration; the
grade's, count bank 3's read into ``a4_data[63]``, is an estimate, since the macros have typical views only. The
block's worst hold is a scan path at FF (count bank 7's ``tag_pending_word[0]`` into bank 6's ``slot_data[63]``,
+4.5 ps). The sign-off of the block's first taken form (release 1.10's settings) gave +45.7 ps and +0.06 ps of
hold at ``scan_in[10]`` in the shift mode at FF; the layout priced at 3 replaced it. Equivalence of the RTL to
the routed netlist leaves 6 of 41,224 compare points to random cycles (7 of 47,465 in the derivative); in the
block's first form synthesis left 39.

Release runs
------------

Each configuration was built and signed off from a clean clone of commit 411258f with ``build/`` empty and the
release bars on (``make signoff SIGNOFF_FLAGS=--release``), two at a time. A first sign-off of the grade, run
beside the block's and the pipeline model, was ended by the machine running out of memory and is not counted.

=====================  ==================  ==========================  =========
Configuration          Final DEF SHA-256   Sign-off                    Time
=====================  ==================  ==========================  =========
1.0 GHz block          ``de23883d...92``   SIGNOFF PASS, 31 passed     26 min
1.1 GHz grade          ``6b0131f2...b1``   SIGNOFF PASS, 31 passed     30 min
derivative inflight16  ``bf4a7211...4e``   SIGNOFF PASS, 31 passed     28 min
compact outline        ``ede98e70...25``   SIGNOFF PASS, 31 passed     26 min
=====================  ==================  ==========================  =========

Every own check passed in each run, and sign-off compared the record, 20 of 20 items. Each clone built the same
final DEF as the record run in place.

CI
--

CI on a clean clone of commit 75b9430 with an empty ``HOME``, alone on the machine (``.ci/run``, which calls
``make ci``): the four configurations side by side passed in 7.1 min (release 1.10: 6.4 min), the lock, design
and bench groups, the placed layouts' early sign-off and the equivalence of each placed netlist among its steps.

What stays open
---------------

* The 1.0 GHz block's standard-cell power, 13.28 mW, and the compact outline's, 13.64 mW, lie over their
  13.2 mW target, after three and four layouts each (``signoff/pending``).
* The compact outline's global route ends one track over at the stage, and the derivative's one track over
  after the stage's repair; both are clean in detailed routing (``signoff/pending``).
* No layout fills three R2 entries in the pipeline model; the bound rests on the argument in the RTL and on
  ``run_entry_free``, which the bench runs never fired.
* No ECO drill was written for the new layouts; the drill of ``eco/`` belongs to release 1.10's layout.
