r10: closing sign-off and release 1.0
=====================================

Commit e3b74e5 was cloned beside the locked folder, with ``build/`` empty, and built and signed off with
``make signoff SIGNOFF_FLAGS=--record`` (synthesis to GDS, the views, the project's own checks, the latency
run on the routed netlist, then the whole sign-off), in 24 minutes. ``make views`` then found every view
current, and ``signoff run --release`` judged the same layout once more. The layout repeats the one that
the runs r07 to r09 describe, and ``runs/signoff.csv`` came out equal to the one committed with e3b74e5::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        42 of 42 items passed, 214 s
    PASS  drc          3 of 3 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 554 s
    PASS  power        3 of 3 items passed, 584 s
    PASS  ir           2 of 2 items passed, 653 s
            pass drop/VDD : 0.97329 % (at most 2), 6.81 mV at u_tracker.g_bank[4].u_bank.u_macro (103.138, 120.624)
            pass drop/VSS : 0.92143 % (at most 2), 6.45 mV at u_tracker.g_bank[3].u_bank.u_macro (73.658, 120.624)
    PASS  faults       5 of 5 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS armavir_rte: 30 passed; not applicable: frozen, antenna, levels, record

Not applicable: frozen (no ECO configuration), antenna (the kit has no antenna rules), levels (the block is
flat) and record (this run wrote the figures). The release run that followed, in 18 minutes, found nothing
open and every recorded figure within its margin::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 70 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS armavir_rte: 31 passed; not applicable: frozen, antenna, levels

=====================================  ====================  ====================
Figure                                 r06                   r10
=====================================  ====================  ====================
verdict                                OPEN (power, ir)      PASS
setup slack, func, SS                  +57.3 ps              +57.6 ps
hold slack, FF                         +9.2 ps               +9.5 ps
setup / hold slack, shift              scan_en not timed     +3,603 / +9.5 ps
port-register skew, func, SS           13.8 ps               13.5 ps
clock-pin slew, TT                     24.7 ps               34.4 ps
worst clock-tree pin, SS               72.1 ps               56.6 ps
global-route overflow                  99                    0
router violations, DRC markers         0, 0                  0, 0
placed cells, cell area                64,205, 9,586 um2     64,157, 9,515 um2
wire length                            554.6 mm              545.8 mm
power on the workload (estimate)       not measured          110.8 mW
static drop VDD / VSS                  not measured          0.97% / 0.92%
exceptions, excepted endpoints         18, 7,548             11, 118
mutants caught (all, control)          29 of 30, 20 of 20    30 of 30, 20 of 20
=====================================  ====================  ====================

The project's own checks in the same run all passed, each with its bad case failing as it should: scan
shift through the 16 chains (12,520 bits after 1,560 shifts), the four-state reset on the RTL and the
routed netlist, SLVT 1.7% of 64,157 cells, clock skew and the tree transition in both modes at SS, TT and
FF (worst 56.6 ps against 65 ps), and the floorplan and pin order check.

Latency on the routed netlist
-----------------------------

``make sim-latency-routed`` ran the latency run on the routed netlist of this run (``final.v``, sha256
d595f94914cd), from every ack port into every count bank. All 32 pairs gave the same figures; the pairs
across the whole count row are among them::

    latency without contention: ack to count 5 cycles, last ack to upstream 9 cycles
    latency with issue writes in the same bank: ack to count 5 cycles
    latency ack0 to bank 7: ack to count 5 cycles, last ack to upstream 9 cycles
    latency ack3 to bank 0: ack to count 5 cycles, last ack to upstream 9 cycles
    latency worst pairs: ack to count 5 cycles at ack0 to bank 0 (32 pairs at 5), last ack to upstream 9 cycles at ack0 to bank 0 (32 pairs at 9)
    sim-latency-routed: BENCH PASS

The bounds are 6 and 10 cycles.

Timing model against the layout
-------------------------------

``make views-ports`` reads each interface's worst pin in the SS Liberty model and measures the same figure
on the routed layout (port delays of 0, clock uncertainty taken out), in ps. Setup and hold agree within
0.3 ps at these pins. The clock-to-output arcs differ by 15 to 28 ps, because the model's arcs carry no
derate and the layout's figure has the 5% OCV in it; with the derates put on the model's figures the largest
difference over all 586 outputs is 6.2 ps (``lane3_valid``, model pessimistic). Over all input pins the
largest difference is 20.4 ps (``in_valid`` hold, model pessimistic). The model covers the func mode only.
An excerpt::

    interface  pin             figure               Liberty  layout  difference
    in_        in_valid        setup                183.9    183.9   +0.0
    in_        in_data[18]     hold                 148.7    148.8   +0.1
    in_        in_ready        clock_to_output_max  626.1    654.6   +28.5
    up_        up_ready        setup                263.5    263.4   -0.1
    lane1_     lane1_valid     clock_to_output_max  524.7    544.7   +20.0
    lane3_     lane3_data[93]  clock_to_output_min  305.8    290.8   -15.0
    ack2_      ack2_valid      setup                76.6     76.3    -0.3
    ack3_      ack3_data[59]   hold                 155.0    155.2   +0.2
