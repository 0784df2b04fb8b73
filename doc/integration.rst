armavir-rte integration notes
=============================

armavir-rte is one flat hard block, and the chip places two of them, one for each network port. Each
instance takes segment descriptors from its port's collective engine on the west edge, sends lane
descriptors east to the transmit scheduler across the die, takes child acks from the four receive pipelines
on the south edge and returns cumulative acks to the engine on the west edge. Clock, reset and test pins sit
on the north edge. Ports, packets and registers are in :doc:`interface`, the design and its budgets in
:doc:`spec`, and the floorplan in :doc:`floorplan`.

Every figure below names the run that gave it. Run r35 is the whole sign-off of the 1.0 GHz block's layout
of release 1.10 (``runs/r35_release_1_10.rst``); run r14 was that of release 1.2's layout, which it replaces.
Figures that rest on the typical-only macro views are marked as estimates.

Neighbours and pins
-------------------

=================================  ======  ==============================  ===========  ===========
Interface                          Edge    Neighbour                       Budget       Block
=================================  ======  ==============================  ===========  ===========
``in_*``, ``up_*``                 west    collective engine, beside it    400 ps       600 ps
``laneN_*``                        east    transmit scheduler, across die  550 ps       450 ps
``ackN_*``                         south   receive pipelines               500 ps       500 ps
``clk``, ``rst_n``                 north   chip clock and reset
``scan_*``, ``scan_en``,           north   chip test access                3,000 ps     7,000 ps
``test_mode``                                                              (shift)      (shift)
=================================  ======  ==============================  ===========  ===========

The budget is the time outside the block, in the neighbour and the wire, and it applies to the handshake
signal running the other way too. Every input but ``up_ready`` is registered in the block's first stage, and
every output comes from a register. ``up_ready`` reaches retire's clock gates through the free signals of the
upstream and holding registers and retire's capture and pick. The block keeps the rest of the cycle (the
Block column) for its own part of each port path. Ports are timed with a ``BUFx4_ASAP7_75t_L`` driving every
input and loads of 5 fF on the west and south outputs and 10 fF on the lanes. The stretch and layers of each
pin group are in :doc:`floorplan`, and ``flow/pin_order.txt`` gives the place of every pin.

The chip's wires cannot cross the block. Its abstract view blocks M1 to M9 over the whole outline, because
the block uses every one of them (cells and signals on M1 to M7, the grid up to M9).

Mirrored instance
~~~~~~~~~~~~~~~~~

The budgets are given per interface and assume the neighbours on the sides that :doc:`spec` names. A
mirrored copy moves the pins with it. Mirrored about the vertical axis (MY), its ``in_*`` and ``up_*`` pins
face east and its lanes face west, and the bit order along the north and south edges is reversed. Mirrored
about the horizontal axis (MX), its acks face north, its clock, reset and scan pins face south, and the bit
order along the west and east edges is reversed. The block itself does not change, so its own share of each
port path, its timing views and its macro orientations (R0, MY, MX and R180 all stay legal) are the same.

The budgets therefore hold for a mirrored copy only when its neighbours are mirrored with it, for example
the second port's engine to the east of an MY copy. If a neighbour stays on its original side, its wires
must go around the block, and that delay comes out of the neighbour's budget. Such a placement needs
new budgets, agreed per interface, or a copy of the block laid out with its pins on the other side, which
is a new layout and not a mirror.

Clock
-----

There is one clock, ``clk``, at 1 GHz in normal operation and 100 MHz in scan test. Its pin is on the north
edge. The block's register tree is balanced from that pin to every register, and the macro clock pins have a
tree of their own from the same pin, built to lead the registers (below). The port budgets count from the mean
clock arrival at the block's registers, so for tree balancing the chip should treat the ``clk`` pin as a sink
whose insertion delay is that mean.

Clock tree of run r35 at the registers on port paths (3,589 of them), func mode, in ps. The shift mode uses
the same tree and gives the same figures. Source: the project's skew check on run r35
(``build/checks/skew/func_*.rpt`` and ``shift_*.rpt`` of ``make clock-skew``).

==========================================  ======  ======  ======
Figure                                      SS      TT      FF
==========================================  ======  ======  ======
insertion delay, earliest port register     273.9   195.7   152.4
insertion delay, latest port register       291.1   210.2   165.4
insertion delay, mean of port registers     282.6   203.3   159.3
skew between port registers                 17.2    14.5    13.0
port register farthest from the flop mean   10.5    7.7     6.6
skew over all 12,495 flops (53 spares)      22.7    18.4    18.3
mean insertion delay, the 18 macros         219.4   159.1   125.3
worst transition at a clock tree pin        60.1    49.4    45.3
==========================================  ======  ======  ======

The macros are clocked ahead of the registers on purpose (:doc:`spec`, section Clocking). Sign-off's
timing run on the same layout (``report.json`` of run r35) puts the clock arrival that the budgets count
from at 279.1, 201.7 and 158.6 ps at SS, TT and FF. The constraints
hold every pin of the tree to a transition of 65 ps in both modes (``set_max_transition -clock_path``), and
sign-off's bar is 60 ps at the clock pins at TT, where run r35 has 37.7 ps. The worst pin at SS is the input
of the macro tree's root buffer, at 60.1 ps. These figures assume ``clk`` driven by a ``BUFx4_ASAP7_75t_L``,
like every input, and a slower edge at the pin adds to the insertion delay.

Macro clock tree
~~~~~~~~~~~~~~~~

Since release 1.10 the 34 macro clock pins (two for each register file, one for each table) hang behind
their 34 clock gates on a tree of their own, and the register tree's root starts behind two BUFx12f delay
cells, so that the macro pins are clocked a set time ahead of the registers (:doc:`spec`, section Clocking).
Figures of run r35's layout with sign-off's parasitics, in ps (``make macro-clock``, a timer session at each
corner):

==========================================  ================  ================
Figure                                      SS                FF
==========================================  ================  ================
registers (12,495), insertion min / mean    268.7 / 279.1     150.3 / 158.6
registers, insertion max                    289.1             168.6
macro clock pins (34), min / mean           205.4 / 219.6     116.8 / 125.7
macro clock pins, max                       230.1             133.0
macros' lead, mean to mean                  59.5              32.9
clock port load, pins / wire (fF)           3.4-4.5 / 10.1    4.4-5.4 / 10.1
worst setup slack at a macro gate's enable  +133.1            +514.0
==========================================  ================  ================

The clock port has two loads, the BUFx12f at the root of each tree (``clock_root_delay9448`` and
``macro_clock_root``), about 72 um below the pin near the core's middle, so the chip's clock net sees some
14.5 fF at SS (pins and wire). The Liberty models carry it: 14.46 fF at SS and 15.37 fF at FF on ``clk``,
where release 1.2's layout, with one root, had 10.10 fF at SS. A macro clock gate's enable is launched by a register on the
register tree and captured at a gate clocked about 60 ps earlier at SS, so those paths lose that time; the
worst is the parent table's gate, from the I4 stage's ``i4_diff`` register, with +133.1 ps at SS. The macro
clock pins spread over 24.7 ps at SS, and their inputs took 356 of the block's 519 hold-repair cells.

Port budgets
------------

Every interface meets its budget. The table gives the worst slack of each interface's port paths in run
r35, func mode, in ps, with setup at SS and hold at FF, the worse of the two hold corners. Source:
``make port-slack``, a timer session on the final layout with sign-off's parasitics of run r35 and
``constraints/armavir_rte_func.sdc``, one search for the inputs and one for the outputs of each interface.

=============  ========  ============  ===========  =============================================
Interface      Budget    Setup, SS     Hold, FF     Worst setup path
=============  ========  ============  ===========  =============================================
west, in       400       +64.9         +6.4         ``up_ready`` to a retire clock gate
west, out      400       +148.9        +54.6        reset synchronizer to ``up_valid``
east, in       550       +70.5         +17.1        ``lane2_ready`` to a lane buffer clock gate
east, out      550       +114.7        +47.8        reset synchronizer to ``lane2_valid``
south, in      500       +129.3        +4.1         ``ack0_valid`` to an ack port clock gate
south, out     500       +104.0        +82.4        reset synchronizer to ``ack1_ready``
=============  ========  ============  ===========  =============================================

Over the whole block, sign-off's timing in run r35 gives a worst setup slack of +40.3 ps at SS (count bank
3's macro read into its read-modify-write register ``a4_data[63]``, an estimate because it runs through a
macro) and a worst hold slack of +4.1 ps at FF in func mode (``ack3_data[63]`` into an ack port register). The
hold repair works every end up to a margin of 4.6 ps beyond the constraints' uncertainty and OCV, so several
port inputs end a few ps above the limit; the constraints' 8 ps hold uncertainty is still behind them. The port
registers sit within 10.5 ps of the flops' mean clock arrival at SS (the
project's limit is 50 ps), so a neighbour that times its side against that mean sees every port register
close to it.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a two-flop synchronizer, after
which a registered tree of two stages resets the rest of the block synchronously. It must stay low for at
least 8 rising edges of ``clk`` with the clock running. ``test_mode`` high bypasses the synchronizer, so the
tester drives the reset directly during scan test.

========================================  ==================================================================
Port                                      In reset
========================================  ==================================================================
``in_ready``, ``ackN_ready``              low from the moment ``rst_n`` falls, and at power-up before the
                                          clock runs; high again after the fifth edge that follows the
                                          release, so the first transfer can happen at the sixth
``up_valid``, ``laneN_valid``             low from the moment ``rst_n`` falls, and at power-up
``up_data``, ``laneN_data``               not defined while the valid is low
every input                               no transfer, since every valid and ready output is low
========================================  ==================================================================

``rst_n`` reaches the valid and ready outputs through gates, without a clock edge, so a glitch on
``rst_n`` drops them at once. A valid that is high when ``rst_n`` falls goes low without a transfer, so the
neighbours should be reset together with the block. The constraints bound every path from ``rst_n`` at
1,000 ps in func mode, the neighbour's budget included for a path to an output (met in sign-off's timing
of run r35), and at 7,000 ps in the shift mode. There is no hold check on ``rst_n``.

A reset disables every context, clears every count, flag and counter and sets TIMEOUT to 4096. The SRAMs are
not reset, so the engine must configure each context again. It must also pick first sequence numbers far
from those used before the reset (:doc:`spec`, section "Sequence numbers after a reset"), so that no late
ack matches a new segment.

Scan
----

Every flop but the two synchronizer flops is a scan flop, stitched into 16 chains from ``scan_in[i]`` to
``scan_out[i]``. In run r35 the chains hold 12,440 flops, stitched after the clock tree in the order of
its leaves. The 53 spare flops (:doc:`spec`, section Spare cells) are in no chain; a register that a
metal-only fix builds in one has no scan access. Chains 0 to 7 have 778 flops and chains 8 to 15
have 777, and chains 8 to 15 invert the data once on the way, so their bits come out inverted. Loading a
pattern therefore takes 778 shift cycles, 7.78 us at 100 MHz. Source: ``scripts/scan_chains.py`` on the
routed netlist of run r35 (the chain table that ``make scan-shift`` writes). The scan shift check on that
netlist shifts 1,560 cycles and compares 12,520 bits, every bit that has passed through a whole chain
(16 x 1,560 less the 12,440 flops).

``test_mode`` must be high for the whole scan test. ``scan_en`` is high to shift and low to capture, and it
is also the test enable of every clock gate, so every register is clocked while shifting. Shift and capture
both run at 100 MHz.

``constraints/armavir_rte_shift.sdc`` times every port against ``clk`` for the tester, with 3,000 ps outside
the block at each end of the 10 ns cycle: ``scan_en``, ``scan_in`` and ``scan_out``, and, for the capture
cycle, every functional port. The minimum delays are 0, so hold is checked at every input and output. The
derivation is in :doc:`spec`, section "Port budgets".

====================================  ==========  ==========  ==========
Figure, shift mode, run r35            SS          TT          FF
====================================  ==========  ==========  ==========
setup slack, worst endpoint            +3,588 ps   +3,713 ps   +3,785 ps
hold slack, worst endpoint             +18.4 ps    +10.6 ps    +4.1 ps
====================================  ==========  ==========  ==========

Source: sign-off's timing in run r35 (``report.json``). The scan inputs reach the first flop of each chain
through a delay cell, because through a plain buffer that path missed hold by up to 19 ps
(``runs/r08_shift_mode.rst``): in place of the port buffer where the first flop is near, and beside the
first flop, behind the port buffer, where it is far (6 of the 16 chains in run r35).

Power
-----

The supply pins are the block's M9 straps, VDD and VSS alternating, running the full height of the core
(:doc:`floorplan`, table "Supply pins"). The drop figures below assume that the chip feeds every strap.

=================================  ===============================================
Figure, run r35                    Value
=================================  ===============================================
power on the workload, TT          109.3 mW (estimate)
of which macros                    96.3 mW, 52.0 of it the full-load allowance
standard cells                     12.97 mW, 3.74 of it the clock tree
static drop, VDD                   0.97% (6.81 mV), at child bank 4
static drop, VSS                   0.92% (6.44 mV), at child bank 3
limit, each rail                   2% of the supply
=================================  ===============================================

Both figures come from sign-off's power and IR checks in run r35. The power is an estimate because the
macro views are typical only. The drop is the block's own, fed at all of its M9 straps. The chip adds its
own grid, bump and package drop on top, so the block's share of the chip's 2% is still to be agreed.

Hand-off views
--------------

``make views`` builds every view from the final layout (``make final``) into ``build/armavir_rte/views/``.
``flow/views.tcl`` writes the abstract view and the timing models. The rest are copies.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - File
     - Built by
   * - layout
     - ``armavir_rte.gds``
     - the final DEF streamed by KLayout with the cells' layouts; the SRAM cells are empty, because the
       kit's fakeram views ship no layout
   * - abstract
     - ``armavir_rte.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, so every layer the block uses is blocked over the whole
       outline
   * - timing, SS, TT and FF
     - ``armavir_rte_SS.lib``, ``armavir_rte_TT.lib``, ``armavir_rte_FF.lib``
     - ``write_timing_model`` in one session per corner, from the func constraints without
       ``set_driving_cell``, on the propagated tree and the corner's SPEF (estimates)
   * - netlist
     - ``armavir_rte.v``
     - copy of the routed netlist, scan chains and hold buffers included
   * - parasitics, SS, TT and FF
     - ``armavir_rte_SS.spef``, ``armavir_rte_TT.spef``, ``armavir_rte_FF.spef``
     - extraction with the kit's rules; ASAP7 has one rule set, so the three files differ only in name
   * - constraints, func and shift
     - ``armavir_rte_func.sdc``, ``armavir_rte_shift.sdc``
     - copies of ``constraints/``

Against the routed layout at SS (``make views-ports``, run r35), the SS model's setup and hold figures agree
within 0.7 ps at each interface's worst pin (``lane2_ready`` setup), and within 15.4 ps at every input pin
(``in_valid`` hold). Its clock-to-output arcs carry no derate, since the chip's timer applies its own; with the
5% derates put on them they lie within 5.8 ps of the layout's at every output (``lane1_valid``). The timing models cover the func mode only. The constraints set the port budgets with ``at_mean_arrival``
from the sign-off helper (``/opt/signoff/sdc.tcl``), which the chip's timer needs as well, or the budgets
must be restated against the clock with the block's mean insertion delay added.

1.1 GHz speed grade
-------------------

The grade ``armavir_rte_1100mhz`` has the pins, outline, macro places and abstract view of the 1.0 GHz block
(``views/armavir_rte.lef`` serves both), so it drops into the same place in the floorplan. It runs ``clk`` at
0.909 ns, and its neighbours keep their share of the shorter cycle (:doc:`spec`, section Speed grades). Its
views come from ``make views GRADE=1100mhz`` into ``build/armavir_rte_1100mhz/views/``, named
``armavir_rte_1100mhz*``, and its Liberty models are committed as ``views/armavir_rte_1100mhz_SS.lib``,
``_TT.lib`` and ``_FF.lib``. The cell in them is still ``armavir_rte``. Every figure below is from run r31
(``runs/r31_table_read_guide.rst``), the grade's release 1.8 layout, beside run r35 of the 1.0 GHz block.

=============  ====================  ====================  =============================================
Interface      Budget, 1.0 / 1.1     Setup, SS / hold, FF  Worst setup path, grade
=============  ====================  ====================  =============================================
west, in       400 / 364             +61.5 / +3.5          ``up_ready`` to a retire clock gate
west, out      400 / 364             +147.4 / +55.4        reset synchronizer to ``in_ready``
east, in       550 / 500             +59.4 / +11.7         ``lane1_ready`` to a lane buffer clock gate
east, out      550 / 500             +102.5 / +46.5        reset synchronizer to ``lane3_valid``
south, in      500 / 455             +85.7 / +5.9          ``ack1_valid`` to an ack port clock gate
south, out     500 / 455             +121.7 / +76.4        reset synchronizer to ``ack1_ready``
=============  ====================  ====================  =============================================

Every interface of the grade meets its budget. The table gives the worst slack of each interface's port
paths in ps, setup at SS and hold at FF, from ``make port-slack GRADE=1100mhz`` on the grade's layout with
sign-off's parasitics of run r31. Over the whole grade, sign-off gives +57.6 ps of setup at SS (count bank
7's macro read into its ``miss_count`` registers) and +3.5 ps of hold at FF (``in_data[119]`` into an ingress
register), so its highest clock at SS is 1.174 GHz, against 1.042 GHz for the 1.0 GHz block
(``runs/r31_table_read_guide.rst``). Against the routed layout at SS (``make views-ports GRADE=1100mhz``), its SS
model agrees within 1.0 ps at each interface's worst setup and hold pin and within 14.6 ps at every input pin
(``in_valid`` hold); its clock-to-output arcs, with the constraints' derates put on them, lie within 2.4 ps of the
layout's at every output.

==========================================  ===============  ===============  ===============
Clock tree, func mode, ps                   SS, 1.0 / 1.1    TT, 1.0 / 1.1    FF, 1.0 / 1.1
==========================================  ===============  ===============  ===============
insertion delay, mean of port registers     282.6 / 255.1    203.3 / 183.1    159.3 / 142.6
skew between port registers                 17.2 / 38.0      14.5 / 24.1      13.0 / 19.6
port register farthest from the flop mean   10.5 / 19.2      7.7 / 12.1       6.6 / 10.7
skew over all flops (spares included)       22.7 / 38.0      18.4 / 25.5      18.3 / 22.0
mean insertion delay, the 18 macros         219.4 / 222.5    159.1 / 160.3    125.3 / 125.4
worst transition at a clock tree pin        60.1 / 59.7      49.4 / 45.1      45.3 / 40.5
==========================================  ===============  ===============  ===============

Source: the project's skew check (``make clock-skew GRADE=1100mhz``). The grade's macro clock step is bounded
by the registers' skew (40 ps on the placement's estimate), so its macros are clocked 30.8 ps (SS) ahead of the
flops' mean, less far than in release 1.3's grade (:doc:`spec`, section Clocking). Sign-off's timing of run r31
puts the clock arrival that the budgets count from at 252.4, 181.6 and 142.0 ps at SS, TT and FF, and the slew
at the clock pins at 35.4 ps at TT.

==========================================  ==========================  ==========================
Power and drop, TT                          1.0 GHz (r35)               1.1 GHz grade (r31)
==========================================  ==========================  ==========================
power on the workload (estimate)            109.3 mW                    120.2 mW
of which macros                             96.3 mW (52.0 allowance)    105.7 mW (57.2 allowance)
standard cells                              12.97 mW                    14.49 mW
of which clock tree / leakage               3.74 / 0.10 mW              4.11 / 0.10 mW
static drop, VDD                            0.97% (6.81 mV)             1.07% (7.49 mV)
static drop, VSS                            0.92% (6.44 mV)             1.02% (7.11 mV)
==========================================  ==========================  ==========================

The grade's macros are counted at 2.2 mW (single port) and 3.3 mW (1R1W) at full load, the 1.0 GHz figures
scaled with the clock. In scan test the grade is the 1.0 GHz block's: the same chains, the same 100 MHz shift
with the same tester budgets, and in run r31 +3,646 ps of setup and +3.5 ps of hold in the shift mode.
Derivative inflight16
---------------------

The derivative ``armavir_rte_inflight16`` keeps 16 segments in flight per context (:doc:`spec`, section
Derivative inflight16). Its ports, packets, registers, clock, modes and port budgets are the 1.0 GHz block's,
and so are its pin edges, layers and pin order. Its outline is larger, so it needs a place of its own in the
chip's floorplan and its own abstract view, ``views/armavir_rte_inflight16.lef``. Every figure below is from
run r20 (``runs/r20_inflight16_signoff.rst``), beside run r35 of the 1.0 GHz block.

==================  ==========================  ==========================
Outline             1.0 GHz block               derivative
==================  ==========================  ==========================
die                 176.796 x 136.890 um        189.702 x 146.880 um
core                172.476 x 132.570 um        185.382 x 142.560 um
core inside die     2.16 um on every side       2.16 um on every side
==================  ==========================  ==========================

Each interface keeps its edge and layers, and its pins are spread over the stretch that the floorplan rule
gives on the larger die. Centres of the first and last pin along the edge, in um from the die's lower left
corner (y on the west and east edges, x on the south and north edges); ``flow/pin_order_inflight16.txt`` gives
every pin:

==============  ======  =======================  =======================
Pins            Edge    1.0 GHz block            derivative
==============  ======  =======================  =======================
``up_*``        west    41.388 to 73.232         47.004 to 80.976
``in_*``        west    73.548 to 105.616        81.372 to 115.600
``lane3_*``     east    47.964 to 61.584         57.996 to 71.568
``lane2_*``     east    61.692 to 75.280         71.676 to 85.264
``lane1_*``     east    75.372 to 88.976         85.356 to 98.960
``lane0_*``     east    89.100 to 102.672        99.084 to 112.656
``ack0_*``      south   2.508 to 44.944          2.508 to 48.144
``ack1_*``      south   45.612 to 88.080         48.876 to 94.480
``ack2_*``      south   88.716 to 131.216        95.196 to 140.816
``ack3_*``      south   131.868 to 174.288       141.564 to 187.216
clock, test     north   78.156 to 98.640         83.340 to 106.384
==============  ======  =======================  =======================

Every interface meets its budget. Worst slack of each interface's port paths in ps, setup at SS and hold at FF,
from ``make port-slack DERIVATIVE=inflight16`` on the derivative's layout with sign-off's parasitics of run r20:

=============  ========  ====================  =============================================
Interface      Budget    Setup, SS / hold, FF  Worst setup path, derivative
=============  ========  ====================  =============================================
west, in       400       +81.0 / +20.2         ``up_ready`` to a retire clock gate
west, out      400       +161.2 / +61.2        reset synchronizer to ``up_valid``
east, in       550       +89.2 / +8.3          ``lane2_ready`` to a lane buffer clock gate
east, out      550       +105.0 / +54.2        a lane buffer register to ``lane3_data[29]``
south, in      500       +178.2 / +4.3         ``ack2_valid`` to an ack port clock gate
south, out     500       +158.3 / +62.4        reset synchronizer to ``ack1_ready``
=============  ========  ====================  =============================================

Over the whole derivative, sign-off gives +39.0 ps of setup at SS and +3.9 ps of hold at FF, so its highest
clock at SS is 1.041 GHz. Against the routed layout at SS (``make views-ports DERIVATIVE=inflight16``), its SS
model agrees within 0.2 ps at each interface's worst setup and hold pin and within 15.5 ps at every input pin
(``ack1_data[58]`` hold); its clock-to-output arcs, with the constraints' derates put on them, lie within 5.4 ps
of the layout's at every output.

==========================================  ===============  ===============  ===============
Clock tree, func mode, ps                   SS, 1.0 / der.   TT, 1.0 / der.   FF, 1.0 / der.
==========================================  ===============  ===============  ===============
insertion delay, mean of port registers     282.6 / 250.7    203.3 / 181.2    159.3 / 142.4
skew between port registers                 17.2 / 56.2      14.5 / 47.6      13.0 / 43.1
port register farthest from the flop mean   10.5 / 28.4      7.7 / 24.6       6.6 / 22.7
skew over all flops (spares included)       22.7 / 57.0      18.4 / 47.9      18.3 / 43.7
mean insertion delay, the 18 macros         219.4 / 188.9    159.1 / 137.5    125.3 / 109.0
worst transition at a clock tree pin        60.1 / 59.1      49.4 / 49.3      45.3 / 45.5
==========================================  ===============  ===============  ===============

Source: the project's skew check on the derivative's layout (``make clock-skew DERIVATIVE=inflight16``),
14,592 flops of which 5,125 are on port paths. Sign-off puts the port registers within 29.5 ps of the mean
clock arrival at SS and the slew at the clock pins at 36.0 ps at TT. The derivative's tree is wider than the
1.0 GHz block's, because it clocks 2,098 more registers over a larger die; it uses the macro clock advance
with the driver upsizing of the 1.1 GHz grade (:doc:`spec`, section Clocking).

==========================================  ==========================  ==========================
Power and drop, TT                          1.0 GHz (r35)               derivative (r20)
==========================================  ==========================  ==========================
power on the workload (estimate)            109.3 mW                    109.8 mW
of which macros                             96.3 mW (52.0 allowance)    96.4 mW (52.0 allowance)
standard cells                              12.97 mW                    13.41 mW
of which clock tree / leakage               3.74 / 0.10 mW              4.00 / 0.12 mW
static drop, VDD                            0.97% (6.81 mV)             1.02% (7.12 mV)
static drop, VSS                            0.92% (6.44 mV)             0.91% (6.39 mV)
==========================================  ==========================  ==========================

The views come from ``make views DERIVATIVE=inflight16`` into ``build/armavir_rte_inflight16/views/``, named
``armavir_rte_inflight16*``, built as the 1.0 GHz block's are (section Hand-off views). The abstract view and
the Liberty models are committed as ``views/armavir_rte_inflight16.lef`` and
``views/armavir_rte_inflight16_SS.lib``, ``_TT.lib`` and ``_FF.lib``; the cell in them is still ``armavir_rte``,
so a chip holds either the 1.0 GHz block or the derivative under that name, not both. In scan test the
derivative has 16 chains of 907 flops each, shifted at 100 MHz with the 1.0 GHz block's tester budgets
(+3,557 ps of setup and +3.9 ps of hold in the shift mode). Its 78 spare clusters carry 1,014 cells.

Compact outline
---------------

The compact outline ``armavir_rte_compact`` is the 1.0 GHz block in a smaller die (:doc:`spec`, section Compact
outline). Its ports, packets, registers, clock, modes, port budgets, pin edges, layers and pin order are the
1.0 GHz block's, and its cell in the views is ``armavir_rte`` too, so a chip holds one of the two. Its outline is
smaller, so its pins stand at places of their own and it has its own abstract view,
``views/armavir_rte_compact.lef``. Every figure below is from run r27 (``runs/r27_compact_signoff.rst``), beside
run r35 of the 1.0 GHz block. The pins stand where release 1.5 put them.

==================  ==========================  ==========================
Outline             1.0 GHz block               compact
==================  ==========================  ==========================
die                 176.796 x 136.890 um        168.210 x 130.410 um
die area            24,202 um2                  21,936 um2 (9.4% less)
core                172.476 x 132.570 um        163.890 x 126.090 um
core inside die     2.16 um on every side       2.16 um on every side
==================  ==========================  ==========================

Each interface keeps its edge and layers, and its pins are spread over the stretch that the floorplan rule
gives on the smaller die; the lanes keep the 1.0 GHz block's 54.8 um. Centres of the first and last pin along
the edge, in um from the die's lower left corner; ``flow/pin_order_compact.txt`` gives every pin:

==============  ======  =======================  =======================
Pins            Edge    1.0 GHz block            compact
==============  ======  =======================  =======================
``up_*``        west    41.388 to 73.232         41.388 to 69.968
``in_*``        west    73.548 to 105.616        70.332 to 99.152
``lane3_*``     east    47.964 to 61.584         41.484 to 55.120
``lane2_*``     east    61.692 to 75.280         55.212 to 68.816
``lane1_*``     east    75.372 to 88.976         68.892 to 82.512
``lane0_*``     east    89.100 to 102.672        82.620 to 96.208
``ack0_*``      south   2.508 to 44.944          2.460 to 42.832
``ack1_*``      south   45.612 to 88.080         43.452 to 83.792
``ack2_*``      south   88.716 to 131.216        84.396 to 124.752
``ack3_*``      south   131.868 to 174.288       125.388 to 165.712
clock, test     north   78.156 to 98.640         74.652 to 93.520
==============  ======  =======================  =======================

Every interface meets its budget. Worst slack of each interface's port paths in ps, setup at SS and hold at FF,
from ``make port-slack OUTLINE=compact`` on the compact layout with sign-off's parasitics of run r27:

=============  ========  ====================  =============================================
Interface      Budget    Setup, SS / hold, FF  Worst setup path, compact
=============  ========  ====================  =============================================
west, in       400       +76.7 / +2.5          ``up_ready`` to a retire clock gate
west, out      400       +185.2 / +56.8        reset synchronizer to ``up_valid``
east, in       550       +77.1 / +16.0         ``lane2_ready`` to a lane buffer clock gate
east, out      550       +95.6 / +50.4         lane 3 data register to ``lane3_data[22]``
south, in      500       +118.2 / +3.8         ``ack3_valid`` to an ack port clock gate
south, out     500       +129.9 / +68.0        reset synchronizer to ``ack1_ready``
=============  ========  ====================  =============================================

Over the whole block, sign-off gives +38.6 ps of setup at SS and +2.5 ps of hold at FF, so its highest clock
at SS is 1.040 GHz. Against the routed layout at SS (``make views-ports OUTLINE=compact``), its SS model agrees
within 10.3 ps at each interface's worst setup and hold pin (``ack3_data[49]`` hold) and within 15.1 ps at
every input pin (``in_valid`` hold); its clock-to-output arcs, with the constraints' derates put on them, lie
within 5.5 ps of the layout's at every output.

==========================================  ===============  ===============  ===============
Clock tree, func mode, ps                   SS, 1.0 / cmp.   TT, 1.0 / cmp.   FF, 1.0 / cmp.
==========================================  ===============  ===============  ===============
insertion delay, mean of port registers     282.6 / 244.5    203.3 / 176.7    159.3 / 138.9
skew between port registers                 17.2 / 32.7      14.5 / 24.2      13.0 / 22.1
port register farthest from the flop mean   10.5 / 17.6      7.7 / 12.8       6.6 / 12.6
skew over all flops (spares included)       22.7 / 37.6      18.4 / 28.4      18.3 / 25.7
mean insertion delay, the 18 macros         219.4 / 201.4    159.1 / 145.8    125.3 / 114.7
worst transition at a clock tree pin        60.1 / 60.6      49.4 / 48.6      45.3 / 45.3
==========================================  ===============  ===============  ===============

Source: the project's skew check on the compact layout (``make clock-skew OUTLINE=compact``), 12,494 flops of
which 3,589 are on port paths. Sign-off puts the port registers within 16.9 ps of the mean clock arrival at SS
and the slew at the clock pins at 36.8 ps at TT. The compact tree uses the macro clock advance with driver
upsizing, bounded so that the flops stay within 40 ps of each other on the placement's estimate, so its macros
are clocked 40.3 ps ahead of the flops' mean at SS, against 61.2 ps in the 1.0 GHz block on its macro tree.

==========================================  ==========================  ==========================
Power and drop, TT                          1.0 GHz (r35)               compact (r27)
==========================================  ==========================  ==========================
power on the workload (estimate)            109.3 mW                    109.2 mW
of which macros                             96.3 mW (52.0 allowance)    96.4 mW (52.0 allowance)
standard cells                              12.97 mW                    12.80 mW
of which clock tree / leakage               3.74 / 0.10 mW              3.64 / 0.11 mW
static drop, VDD                            0.97% (6.81 mV)             0.92% (6.43 mV)
static drop, VSS                            0.92% (6.44 mV)             0.93% (6.48 mV)
==========================================  ==========================  ==========================

The views come from ``make views OUTLINE=compact`` into ``build/armavir_rte_compact/views/``, named
``armavir_rte_compact*``, built as the 1.0 GHz block's are (section Hand-off views); the abstract view and the
Liberty models are committed as ``views/armavir_rte_compact.lef`` and ``views/armavir_rte_compact_SS.lib``,
``_TT.lib`` and ``_FF.lib``. In scan test the compact outline is the 1.0 GHz block's: 16 chains of 777 or 778
flops, shifted at 100 MHz with the same tester budgets (+3,620 ps of setup and +2.5 ps of hold in the shift
mode). Its 52 spare clusters carry 676 cells.

Known limits
------------

* Every macro timing and power figure is an estimate, because the macros have typical views only (0.7 V,
  25 C). The constraints derate the macros by 10% to cover this.
* The static drop is the block's own, and its share of the chip's 2% is to be agreed.
* With TIMEOUT 0 a child that never acks holds the ingress stream of every context, together with the
  DISABLE and FLUSH that would clear it (DR-19 in :doc:`design_review`). The engine must then never let a
  child fail silently. TIMEOUT is 4096 cycles after reset.
* The ack latency bound of 6 cycles holds only when a bank's acks do not compete with issue writes in every
  cycle (:doc:`interface`, section "Requests that meet").
* The global route of the released layout ends with one gcell edge one track over the capacity it may use at
  the stage, with physical tracks free, on the context table's pin edge, and clean after the stage's repair;
  detailed routing is clean (``runs/r35_release_1_10.rst``). The placement is at the edge of routing
  capacity: of 32 probes of the clock tree step on it, 17 ended one or two tracks over at the stage, at 18
  places (``runs/r33_macro_clock_tree.rst``). A change ahead of global routing should be judged there first.
* The block carries 689 spare cells in 53 clusters for metal-only fixes (:doc:`spec`, section Spare cells;
  ``eco/README.rst``); a fix made with them leaves the base layers and the clock tree as they are, and a
  register built in a spare flop has no scan access. Three spare flops sit on the ungated clock (clusters
  c12, c49 and c51).
* The GDS has empty SRAM cells, so the chip must merge the macro layouts from wherever it takes them.

Metal-only ECO
--------------

A fault found after the base masks are made can be mended in metal alone with the spare cells that the
release carries (:doc:`spec`, section Spare cells). Such a fix rewires spares that already sit in the layout,
so the cells, their places, the ports and the clock tree stay as released, and only M1 to M3 and their vias
change. The project's ECO drill is the worked example below. It was first made on release 1.2's layout (run
r15, ``runs/r15_eco_drill.rst``) and written anew for release 1.10's (run r35, ``runs/r35_release_1_10.rst``,
section "The metal-only ECO drill on the new layout"); the figures below are run r35's. The drill's change
makes TIMEOUT 8,192 after reset in place of 4,096, and adds a sticky register ``timeout_seen``, set when the
window timeout fires and cleared only by reset, which status item 5 reads at bit [16].

1. Write the RTL change as a patch under ``eco/`` (the drill's is ``eco/drill.patch``). The released RTL and
   scripts are left as they are. ``make eco-drill`` copies ``rtl/`` to ``build/eco_drill/src/``, applies the
   patch there, points ``build/eco_drill/design.json`` at the copy and synthesizes it. That netlist is only
   the reference for the equivalence check (50,626 cells against 50,185 for the release), and the
   layout gains none of its cells.

2. Write the change list against the routed netlist of the release (``build/armavir_rte/final/final.v``),
   in the format of ``eco/drill_changes.txt``. It has one statement a line and ``#`` comments. ``layers``
   gives the layers of the new wires (M2-M3), ``use`` takes a free spare into service, ``net`` declares a
   new net, and ``connect CELL PIN NET`` moves a pin onto a net. The part of the drill that makes bit 12 of
   TIMEOUT reset to 0 reads::

       layers M2-M3
       use spare_c30_nor2_0
       net drill_ts12_d
       connect spare_c30_nor2_0 A _029024_
       connect spare_c30_nor2_0 B net3728
       connect spare_c30_nor2_0 Y drill_ts12_d
       connect u_ingress.timeout_setting[12]$_SDFFE_PP1P_ D drill_ts12_d

   Take each spare from the nearest usable cluster that still has a free cell of the kind needed.
   ``make spare-report`` lists the clusters with their places and free cells
   (``build/checks/spares/spare_report.rpt``), and ``build/armavir_rte/cts/spare_clocks.txt`` gives the
   clock leaf of each spare flop, which must match the clock of the new register. The drill puts ten spares
   into service: two NOR2 and an inverter for the TIMEOUT bits in cluster c30, the flop of c12 (one of the
   three on the ungated clock), the buffer of c35 that takes the timeout beside its own wiring, an inverter,
   two NOR2 and the OA21 of the next state and read path in c22, and the buffer of c20 that takes the item 5
   select. Keep a register's next-state loop beside its flop: the first list that routed on M1 to M3 ran its
   loop through three clusters, 265 um of wire, and missed setup by 39.7 ps. Note that the spare flop
   (``SDFHx1``) has only QN, so it holds the complement of the register.

   The nets of the routed netlist carry generated names, so each one is found by tracing from a named
   register through the repair buffers. A reset must be traced back to its reset-tree register. The drill's
   resets are ``net3728`` and ``net8957``, branches that lead through buffers and an inverter to the QN of
   ``u_reset_tree.rst[0]`` (the segment reset), which feeds ``u_ingress`` and ``u_expander``. Branches of
   ``u_reset_tree.rst[1]`` (the completion reset) must not be taken, although in r15 one of them was the
   nearest reset net with wiring on M1 to M3. Tap each net where its own wiring runs on M1 to M3, and expect
   trials: the router joins a new pin to its net along the net's global route on any layer, and in run r35
   four lists whose taps lay 2.9 to 8.3 um from the net's own M2 or M3 wiring were joined through M4 or above,
   which the frozen check refuses.

   Only spares may be used. The stage refuses the whole list, before anything changes, when it puts a cell
   that is not a spare into service, drives a net from a cell that is not a spare, or needs a cell that the
   layout does not hold. ``make eco-drill-bad`` runs the two bad lists of ``tests/cases/eco_drill_bad``
   (``not_spare.txt`` and ``new_cell.txt``) and expects both refusals.

3. Run the stage, which starts from the released layout of ``make final``::

       make eco-drill

   After the synthesis of step 1, ``flow/eco_drill.tcl`` reads the released final database, checks and
   applies the list, holds every untouched net as fixed wiring and routes the touched nets on M2 and M3.
   ``scripts/def_splice.py`` copies the touched nets into the released DEF and keeps the rest of it byte for
   byte. ``flow/eco_drill_finish.tcl`` checks the spliced layout (router DRC, wiring and supplies) and writes
   ``drill.odb``, ``drill.def``, ``drill.v`` and ``drill.spef`` with a timing summary, and the DEF is then
   streamed to ``drill.gds``, all in ``build/eco_drill/layout/``. The stage stops if any cell, fill and taps
   included, has changed its master, place or orientation. In r35 the stage took 43.9 s from the released
   database to the GDS (31.5 s in r15).

4. Sign off the drill with its own configuration::

       signoff run signoff/armavir_rte_drill.toml --only logic,timing,layout,decks --out build/signoff/drill

   Its ``[frozen]`` table compares the layout with the released final DEF. It keeps the ports, base layers,
   pins, pin order, outline and clock tree, and the layers V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9.
   The expected verdict is SIGNOFF PARTIAL with nothing failed (22 passed in r15 and r35). The function group is
   left out because the locked bench checks the released behavior, and the patched TIMEOUT reset value and
   status bit differ from it on purpose.

   The rtl check against the patched RTL is a required part of this step, and a change list is accepted only
   when it passes. The equivalence check compares the layout only with the patched synthesis. In r15 the first
   change list took the reset of the two TIMEOUT bits from the completion reset (``rst[1]``) in place of the
   segment reset (``rst[0]``). The equivalence check passed that netlist, and only the rtl check failed it, on
   the next states of ``u_ingress.timeout_setting[12]`` and ``[13]``.

5. Read the masks off ``build/eco_drill/layout/layout_diff.txt``, which the stage writes with
   ``scripts/layout_diff.py`` against the released DEF. It gives the cells added, removed, moved or of
   another master (none of 129,174 in r35), the new nets and those with other pins (10 and 13), and the wire
   pieces and vias added and removed on each layer. The vias are listed under the kit's names, VIA12 for V1
   and VIA23 for V2. A layer that is not listed is unchanged, and sign-off's frozen check confirms it.

   =============================  ============  ==============  ===============
   Layer, run r35                 Pieces added  Pieces removed  Mask
   =============================  ============  ==============  ===============
   M1                             26            17              new
   V1                             26            17              new
   M2                             427           29              new
   V2                             264           7               new
   M3                             137           6               new
   V3 to M9                       0             0               as released
   =============================  ============  ==============  ===============

   A respin of the drill therefore needs five new masks (M1, V1, M2, V2 and M3). The base layers and the
   twelve metal and via layers above M3 keep their masks.

The timing of the drill's layout is close to that of the release. On sign-off's extraction the worst setup at
SS is +40.3 ps in both and the worst hold at FF +4.2 ps against +4.1 ps. On the stage's own extraction
(``summary.txt``) the paths through the spares' nets have +33.0 ps of setup at SS and +58.2 ps of hold at FF.

The procedure has its limits. A register built in a spare flop is in no scan chain and has no scan access,
as ``timeout_seen`` is now, and the fix's record must say so. Spare flops are clocked like the registers
around them, and on the release 1.10 layout only three sit on the ungated clock, those of clusters c12, c49
and c51. The drill takes the one in c12. After the drill clusters c12, c20, c22, c30 and c35 are no longer
usable, so the spare report of the drill's layout finds 48 usable clusters and a register 28.57 um from the
nearest, over the reach of 25 um. The bench does not cover a patched behavior, so the new function is checked
only formally, by the rtl and equivalence checks.
