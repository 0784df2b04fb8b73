armavir-rte integration notes
=============================

armavir-rte is one flat hard block, and the chip places two of them, one for each network port. Each
instance takes segment descriptors from its port's collective engine on the west edge, sends lane
descriptors east to the transmit scheduler across the die, takes child acks from the four receive pipelines
on the south edge and returns cumulative acks to the engine on the west edge. Clock, reset and test pins sit
on the north edge. Ports, packets and registers are in :doc:`interface`, the design and its budgets in
:doc:`spec`, and the floorplan in :doc:`floorplan`.

Every figure below names the run that gave it. Run r36 is the whole sign-off of release 1.11's layouts of all
four configurations (``runs/r36_release_1_11.rst``). Figures that rest on the typical-only macro views are marked
as estimates.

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
every output comes from a register. ``up_ready`` reaches retire's clock gates and per-context registers
through the free signals of the upstream and holding registers and retire's capture and pick. The block keeps
the rest of the cycle (the Block column) for its own part of each port path. Ports are timed with a
``BUFx4_ASAP7_75t_L`` driving every input and loads of 5 fF on the west and south outputs and 10 fF on the
lanes. The stretch and layers of each pin group are in :doc:`floorplan`, and ``flow/pin_order.txt`` gives the
place of every pin.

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

Clock tree of run r36 at the registers on port paths (3,761 of them), func mode, in ps. The shift mode uses
the same tree and gives the same figures. Source: the project's skew check on run r36
(``build/checks/skew/func_*.rpt`` and ``shift_*.rpt`` of ``make clock-skew``).

==========================================  ======  ======  ======
Figure                                      SS      TT      FF
==========================================  ======  ======  ======
insertion delay, earliest port register     258.7   188.2   148.6
insertion delay, latest port register       289.6   208.3   164.8
insertion delay, mean of port registers     278.5   201.9   158.8
skew between port registers                 30.9    20.1    16.2
port register farthest from the flop mean   16.8    11.4    8.5
skew over all 12,719 flops (53 spares)      30.9    22.2    20.1
mean insertion delay, the 18 macros         208.1   150.4   118.1
worst transition at a clock tree pin        60.4    49.5    45.2
==========================================  ======  ======  ======

The macros are clocked ahead of the registers on purpose (:doc:`spec`, section Clocking). Sign-off's
timing run on the same layout (``report.json`` of run r36) puts the clock arrival that the budgets count
from at 274.6, 199.2 and 157.0 ps at SS, TT and FF. The constraints
hold every pin of the tree to a transition of 65 ps in both modes (``set_max_transition -clock_path``), and
sign-off's bar is 60 ps at the clock pins at TT, where run r36 has 35.9 ps. The worst pin at SS is the input
of a leaf buffer of the register tree, at 60.4 ps. These figures assume ``clk`` driven by a ``BUFx4_ASAP7_75t_L``,
like every input, and a slower edge at the pin adds to the insertion delay.

Macro clock tree
~~~~~~~~~~~~~~~~

The 34 macro clock pins (two for each register file, one for each table) hang behind their 34 clock gates on
a tree of their own, and the register tree's root starts behind BUFx12f delay cells, so that the macro pins are
clocked a set time ahead of the registers (:doc:`spec`, section Clocking). Figures of run r36's layout with
sign-off's parasitics, in ps (``make macro-clock``, a timer session at each corner):

==========================================  ================  ================
Figure                                      SS                FF
==========================================  ================  ================
registers (12,719), insertion min / mean    258.1 / 274.6     147.1 / 157.0
registers, insertion max                    287.9             168.1
macro clock pins (34), min / mean           190.7 / 209.9     106.7 / 119.6
macro clock pins, max                       225.4             129.3
macros' lead, mean to mean                  64.7              37.4
clock port load, pins / wire (fF)           3.4-4.5 / 6.1     4.4-5.4 / 6.1
worst setup slack at a macro gate's enable  +118.0            +503.8
==========================================  ================  ================

The clock port has two loads, the BUFx12f at the root of each tree (``clock_root_delay8398`` and
``macro_clock_root``), so the chip's clock net sees 9.5 to 10.6 fF at SS and 10.5 to 11.5 fF at FF (pins and
wire). The Liberty models carry this load on ``clk``. A macro clock gate's enable is launched by a register on
the register tree and captured at a gate clocked about 60 ps earlier at SS, so those paths lose that time. The
worst is child bank 7's read gate, from the I4 stage's ``i4_second`` register, with +118.0 ps at SS. The macro
clock pins spread over 34.7 ps at SS, and their inputs took 296 of the block's 838 hold-repair cells.

Port budgets
------------

Every interface meets its budget. The table gives the worst slack of each interface's port paths in run
r36, func mode, in ps, with setup at SS and hold at FF, the worse of the two hold corners. Source:
``make port-slack``, a timer session on the final layout with sign-off's parasitics of run r36 and
``constraints/armavir_rte_func.sdc``, one search for the inputs and one for the outputs of each interface.

=============  ========  ============  ===========  =============================================
Interface      Budget    Setup, SS     Hold, FF     Worst setup path
=============  ========  ============  ===========  =============================================
west, in       400       +68.2         +6.4         ``up_ready`` to a retire clock gate
west, out      400       +167.8        +60.1        reset synchronizer to ``up_valid``
east, in       550       +60.3         +11.1        ``lane1_ready`` to a lane buffer clock gate
east, out      550       +138.4        +52.8        lane 0 data register to ``lane0_data[120]``
south, in      500       +139.6        +4.5         ``ack3_valid`` to an ack port clock gate
south, out     500       +157.2        +84.0        reset synchronizer to ``ack3_ready``
=============  ========  ============  ===========  =============================================

Over the whole block, sign-off's timing in run r36 gives a worst setup slack of +45.6 ps at SS (count bank
3's forwarding select ``a4_write`` into its read-modify-write register ``a4_data[63]``) and a worst hold slack
of +4.5 ps at FF in func mode (count bank 7's ``tag_pending_word[0]`` into the scan input of a register of
count bank 6). The hold repair works every end up to a margin of 4.6 ps beyond the constraints' uncertainty and
OCV, so several port inputs end a few ps above the limit, with the constraints' 8 ps hold uncertainty still
behind them. The port registers sit within 16.8 ps of the flops' mean clock arrival at SS (the project's limit
is 50 ps), so a neighbour that times its side against that mean sees every port register close to it.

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
of run r36), and at 7,000 ps in the shift mode. There is no hold check on ``rst_n``.

A reset disables every context, clears every count, flag and counter and sets TIMEOUT to 4096. The SRAMs are
not reset, so the engine must configure each context again. It must also pick first sequence numbers far
from those used before the reset (:doc:`spec`, section "Sequence numbers after a reset"), so that no late
ack matches a new segment.

Scan
----

Every flop but the two synchronizer flops is a scan flop, stitched into 16 chains from ``scan_in[i]`` to
``scan_out[i]``. In run r36 the chains hold 12,664 flops, stitched after the clock tree in the order of
its leaves. The 53 spare flops (:doc:`spec`, section Spare cells) are in no chain, and a register that a
metal-only fix builds in one has no scan access. Chains 0 to 7 have 792 flops and chains 8 to 15
have 791. Chains 0, 1 and 8 to 15 invert the data once on the way, so their bits come out inverted. Loading a
pattern therefore takes 792 shift cycles, 7.92 us at 100 MHz. Source: ``scripts/scan_chains.py`` on the
routed netlist of run r36 (the chain table that ``make scan-shift`` writes). The scan shift check on that
netlist shifts 1,588 cycles and compares 12,744 bits, every bit that has passed through a whole chain
(16 x 1,588 less the 12,664 flops).

``test_mode`` must be high for the whole scan test. ``scan_en`` is high to shift and low to capture, and it
is also the test enable of every clock gate, so every register is clocked while shifting. Shift and capture
both run at 100 MHz.

``constraints/armavir_rte_shift.sdc`` times every port against ``clk`` for the tester, with 3,000 ps outside
the block at each end of the 10 ns cycle: ``scan_en``, ``scan_in`` and ``scan_out``, and, for the capture
cycle, every functional port. The minimum delays are 0, so hold is checked at every input and output. The
derivation is in :doc:`spec`, section "Port budgets".

====================================  ==========  ==========  ==========
Figure, shift mode, run r36            SS          TT          FF
====================================  ==========  ==========  ==========
setup slack, worst endpoint            +3,597 ps   +3,718 ps   +3,787 ps
hold slack, worst endpoint             +13.3 ps    +8.9 ps     +4.5 ps
====================================  ==========  ==========  ==========

Source: sign-off's timing in run r36 (``report.json``). The scan inputs reach the first flop of each chain
through a delay cell, because through a plain buffer that path missed hold by up to 19 ps
(``runs/r08_shift_mode.rst``). The delay cell takes the place of the port buffer where the first flop is near,
and stands beside the first flop, behind the port buffer, where it is far.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS alternating, running the full height of the core
(:doc:`floorplan`, table "Supply pins"). The drop figures below assume that the chip feeds every strap.

=================================  ===============================================
Figure, run r36                    Value
=================================  ===============================================
power on the workload, TT          109.6 mW (estimate)
of which macros                    96.3 mW, 52.0 of it the full-load allowance
standard cells                     13.28 mW, 3.79 of it the clock tree
static drop, VDD                   0.97% (6.81 mV), at child bank 4
static drop, VSS                   0.92% (6.45 mV), at child bank 3
limit, each rail                   2% of the supply
=================================  ===============================================

Both figures come from sign-off's power and IR checks in run r36. The power is an estimate because the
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
     - the layout tool's abstract writer with every occupied layer blocked, so every layer the block uses is
       blocked over the whole outline
   * - timing, SS, TT and FF
     - ``armavir_rte_SS.lib``, ``armavir_rte_TT.lib``, ``armavir_rte_FF.lib``
     - the timer's model writer in one session per corner, from the func constraints without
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

Against the routed layout at SS (``make views-ports``, run r36), the SS model's setup and hold figures agree
with the layout's within 14.9 ps at every input pin (``in_valid`` hold). Its clock-to-output arcs carry no
derate, since the chip's timer applies its own. With the 5% derates put on them they lie within 5.7 ps of the
layout's at every output (``up_valid``). The timing models cover the func mode only. The constraints set the
port budgets with ``at_mean_arrival`` from the sign-off helper (``/opt/signoff/sdc.tcl``), which the chip's
timer needs as well, or the budgets must be restated against the clock with the block's mean insertion delay
added.

1.1 GHz speed grade
-------------------

The grade ``armavir_rte_1100mhz`` has the pins, outline, macro places and abstract view of the 1.0 GHz block
(``views/armavir_rte.lef`` serves both), so it drops into the same place in the floorplan. It runs ``clk`` at
0.909 ns, and its neighbours keep their share of the shorter cycle (:doc:`spec`, section Speed grades). Its
views come from ``make views GRADE=1100mhz`` into ``build/armavir_rte_1100mhz/views/``, named
``armavir_rte_1100mhz*``, and its Liberty models are committed as ``views/armavir_rte_1100mhz_SS.lib``,
``_TT.lib`` and ``_FF.lib``. The cell in them is still ``armavir_rte``. Every figure below is from run r36
(``runs/r36_release_1_11.rst``), the grade's release 1.11 layout, beside the 1.0 GHz block's of the same run.

=============  ====================  ====================  =============================================
Interface      Budget, 1.0 / 1.1     Setup, SS / hold, FF  Worst setup path, grade
=============  ====================  ====================  =============================================
west, in       400 / 364             +38.4 / +2.8          ``up_ready`` to a retire ``oldest_q`` register
west, out      400 / 364             +139.7 / +51.6        reset synchronizer to ``up_valid``
east, in       550 / 500             +46.2 / +14.1         ``lane3_ready`` to a lane buffer clock gate
east, out      550 / 500             +81.3 / +46.7         reset synchronizer to ``lane1_valid``
south, in      500 / 455             +105.2 / +4.2         ``ack1_valid`` to an ack port clock gate
south, out     500 / 455             +95.2 / +65.0         reset synchronizer to ``ack0_ready``
=============  ====================  ====================  =============================================

Every interface of the grade meets its budget. The table gives the worst slack of each interface's port
paths in ps, setup at SS and hold at FF, from ``make port-slack GRADE=1100mhz`` on the grade's layout with
sign-off's parasitics of run r36. Over the whole grade, sign-off gives +21.9 ps of setup at SS (count bank
3's macro read into its read-modify-write register ``a4_data[63]``, an estimate because it runs through a
macro) and +2.8 ps of hold at FF (``in_data[81]`` into an ingress register), so its highest clock at SS is
1.127 GHz, against 1.048 GHz for the 1.0 GHz block. Against the routed layout at SS (``make views-ports
GRADE=1100mhz``), its SS model agrees within 7.6 ps at every input pin (``ack2_valid`` setup). Its
clock-to-output arcs, with the constraints' derates put on them, lie within 3.0 ps of the layout's at every
output.

==========================================  ===============  ===============  ===============
Clock tree, func mode, ps                   SS, 1.0 / 1.1    TT, 1.0 / 1.1    FF, 1.0 / 1.1
==========================================  ===============  ===============  ===============
insertion delay, mean of port registers     278.5 / 259.2    201.9 / 185.8    158.8 / 144.4
skew between port registers                 30.9 / 35.0      20.1 / 27.0      16.2 / 22.7
port register farthest from the flop mean   16.8 / 20.2      11.4 / 17.1      8.5 / 14.5
skew over all flops (spares included)       30.9 / 38.9      22.2 / 31.0      20.1 / 26.0
mean insertion delay, the 18 macros         208.1 / 224.4    150.4 / 161.2    118.1 / 125.6
worst transition at a clock tree pin        60.4 / 57.7      49.5 / 47.2      45.2 / 42.9
==========================================  ===============  ===============  ===============

Source: the project's skew check (``make clock-skew GRADE=1100mhz``). The grade keeps its macro clock gates on
the register tree, and its macro clock step is bounded by the registers' skew (40 ps on the placement's
estimate), so its macro clock pins lead the registers by 35.8 ps at SS and 19.3 ps at FF, mean to mean
(``make macro-clock GRADE=1100mhz``). The clock port has one load, the tree's
root buffer, and the chip's clock net sees 11.3 to 11.9 fF at SS. Sign-off's timing of run r36 puts the clock
arrival that the budgets count from at 259.9, 186.3 and 144.6 ps at SS, TT and FF, and the slew at the clock
pins at 37.7 ps at TT.

==========================================  ==========================  ==========================
Power and drop, TT                          1.0 GHz (r36)               1.1 GHz grade (r36)
==========================================  ==========================  ==========================
power on the workload (estimate)            109.6 mW                    120.7 mW
of which macros                             96.3 mW (52.0 allowance)    105.7 mW (57.2 allowance)
standard cells                              13.28 mW                    14.96 mW
of which clock tree / leakage               3.79 / 0.10 mW              4.52 / 0.10 mW
static drop, VDD                            0.97% (6.81 mV)             1.07% (7.48 mV)
static drop, VSS                            0.92% (6.45 mV)             1.01% (7.08 mV)
==========================================  ==========================  ==========================

The grade's macros are counted at 2.2 mW (single port) and 3.3 mW (1R1W) at full load, the 1.0 GHz figures
scaled with the clock. In scan test the grade is the 1.0 GHz block's: the same chains, the same 100 MHz shift
with the same tester budgets, and in run r36 +3,655 ps of setup and +2.8 ps of hold in the shift mode.

Derivative inflight16
---------------------

The derivative ``armavir_rte_inflight16`` keeps 16 segments in flight per context (:doc:`spec`, section
Derivative inflight16). Its ports, packets, registers, clock, modes and port budgets are the 1.0 GHz block's,
and so are its pin edges, layers and pin order. Its outline is larger, so it needs a place of its own in the
chip's floorplan and its own abstract view, ``views/armavir_rte_inflight16.lef``. Every figure below is from
run r36 (``runs/r36_release_1_11.rst``), the derivative's release 1.11 layout, beside the 1.0 GHz block's of the
same run.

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
from ``make port-slack DERIVATIVE=inflight16`` on the derivative's layout with sign-off's parasitics of run r36:

=============  ========  ====================  =============================================
Interface      Budget    Setup, SS / hold, FF  Worst setup path, derivative
=============  ========  ====================  =============================================
west, in       400       +56.9 / +23.0         ``up_ready`` to a retire ``oldest_q`` register
west, out      400       +176.5 / +51.4        reset synchronizer to ``up_valid``
east, in       550       +73.6 / +13.4         ``lane2_ready`` to a lane buffer clock gate
east, out      550       +79.4 / +47.9         reset synchronizer to ``lane2_valid``
south, in      500       +135.9 / +4.4         ``ack0_valid`` to an ack port clock gate
south, out     500       +76.5 / +77.4         reset synchronizer to ``ack1_ready``
=============  ========  ====================  =============================================

Over the whole derivative, sign-off gives +34.8 ps of setup at SS and +4.4 ps of hold at FF, so its highest
clock at SS is 1.036 GHz. Against the routed layout at SS (``make views-ports DERIVATIVE=inflight16``), its SS
model agrees within 15.1 ps at every input pin (``ack0_data[44]`` hold). Its clock-to-output arcs, with the
constraints' derates put on them, lie within 5.6 ps of the layout's at every output.

==========================================  ===============  ===============  ===============
Clock tree, func mode, ps                   SS, 1.0 / der.   TT, 1.0 / der.   FF, 1.0 / der.
==========================================  ===============  ===============  ===============
insertion delay, mean of port registers     278.5 / 268.7    201.9 / 193.0    158.8 / 150.4
skew between port registers                 30.9 / 45.4      20.1 / 32.2      16.2 / 26.5
port register farthest from the flop mean   16.8 / 23.8      11.4 / 17.2      8.5 / 14.3
skew over all flops (spares included)       30.9 / 45.7      22.2 / 32.5      20.1 / 27.5
mean insertion delay, the 18 macros         208.1 / 206.6    150.4 / 149.6    118.1 / 117.6
worst transition at a clock tree pin        60.4 / 57.4      49.5 / 44.9      45.2 / 40.9
==========================================  ===============  ===============  ===============

Source: the project's skew check on the derivative's layout (``make clock-skew DERIVATIVE=inflight16``),
14,819 flops of which 5,297 are on port paths. Sign-off puts the port registers within 22.2 ps of the mean
clock arrival at SS and the slew at the clock pins at 37.5 ps at TT. The derivative's tree is wider than the
1.0 GHz block's, because it clocks 2,075 more registers over a larger die. It keeps its macro clock gates on the
register tree and uses the macro clock advance with the driver upsizing of the 1.1 GHz grade (:doc:`spec`,
section Clocking), which clocks its macro pins 58.6 ps ahead of the registers at SS, mean to mean (``make
macro-clock DERIVATIVE=inflight16``).

==========================================  ==========================  ==========================
Power and drop, TT                          1.0 GHz (r36)               derivative (r36)
==========================================  ==========================  ==========================
power on the workload (estimate)            109.6 mW                    110.2 mW
of which macros                             96.3 mW (52.0 allowance)    96.4 mW (52.0 allowance)
standard cells                              13.28 mW                    13.80 mW
of which clock tree / leakage               3.79 / 0.10 mW              4.17 / 0.12 mW
static drop, VDD                            0.97% (6.81 mV)             1.02% (7.12 mV)
static drop, VSS                            0.92% (6.45 mV)             0.91% (6.38 mV)
==========================================  ==========================  ==========================

The views come from ``make views DERIVATIVE=inflight16`` into ``build/armavir_rte_inflight16/views/``, named
``armavir_rte_inflight16*``, built as the 1.0 GHz block's are (section Hand-off views). The abstract view and
the Liberty models are committed as ``views/armavir_rte_inflight16.lef`` and
``views/armavir_rte_inflight16_SS.lib``, ``_TT.lib`` and ``_FF.lib``; the cell in them is still ``armavir_rte``,
so a chip holds either the 1.0 GHz block or the derivative under that name, not both. In scan test the
derivative has 16 chains of 921 or 922 flops, shifted at 100 MHz with the 1.0 GHz block's tester budgets
(+3,633 ps of setup and +4.4 ps of hold in the shift mode). Its 78 spare clusters carry 1,014 cells.

Compact outline
---------------

The compact outline ``armavir_rte_compact`` is the 1.0 GHz block in a smaller die (:doc:`spec`, section Compact
outline). Its ports, packets, registers, clock, modes, port budgets, pin edges, layers and pin order are the
1.0 GHz block's, and its cell in the views is ``armavir_rte`` too, so a chip holds one of the two. Its outline is
smaller, so its pins stand at places of their own and it has its own abstract view,
``views/armavir_rte_compact.lef``. Every figure below is from run r36 (``runs/r36_release_1_11.rst``), the
compact outline's release 1.11 layout, beside the 1.0 GHz block's of the same run. The pins stand where release
1.5 put them.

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
from ``make port-slack OUTLINE=compact`` on the compact layout with sign-off's parasitics of run r36:

=============  ========  ====================  =============================================
Interface      Budget    Setup, SS / hold, FF  Worst setup path, compact
=============  ========  ====================  =============================================
west, in       400       +80.3 / +4.4          ``up_ready`` to a retire clock gate
west, out      400       +212.2 / +66.5        reset synchronizer to ``up_valid``
east, in       550       +68.2 / +8.7          ``lane3_ready`` to a lane buffer clock gate
east, out      550       +99.2 / +47.7         reset synchronizer to ``lane2_valid``
south, in      500       +129.6 / +4.8         ``ack3_valid`` to an ack port clock gate
south, out     500       +117.0 / +80.5        reset synchronizer to ``ack1_ready``
=============  ========  ====================  =============================================

Over the whole block, sign-off gives +43.7 ps of setup at SS and +3.7 ps of hold at FF, so its highest clock
at SS is 1.046 GHz. Against the routed layout at SS (``make views-ports OUTLINE=compact``), its SS model agrees
within 13.9 ps at every input pin (``in_valid`` hold). Its clock-to-output arcs, with the constraints' derates
put on them, lie within 2.4 ps of the layout's at every output.

==========================================  ===============  ===============  ===============
Clock tree, func mode, ps                   SS, 1.0 / cmp.   TT, 1.0 / cmp.   FF, 1.0 / cmp.
==========================================  ===============  ===============  ===============
insertion delay, mean of port registers     278.5 / 302.2    201.9 / 217.9    158.8 / 170.7
skew between port registers                 30.9 / 22.7      20.1 / 17.8      16.2 / 18.3
port register farthest from the flop mean   16.8 / 14.9      11.4 / 10.1      8.5 / 10.2
skew over all flops (spares included)       30.9 / 26.8      22.2 / 19.9      20.1 / 18.7
mean insertion delay, the 18 macros         208.1 / 236.1    150.4 / 169.5    118.1 / 132.2
worst transition at a clock tree pin        60.4 / 60.2      49.5 / 46.9      45.2 / 41.9
==========================================  ===============  ===============  ===============

Source: the project's skew check on the compact layout (``make clock-skew OUTLINE=compact``), 12,718 flops of
which 3,761 are on port paths. Sign-off puts the port registers within 13.9 ps of the mean clock arrival at SS
and the slew at the clock pins at 37.1 ps at TT. The compact outline gives its macro clock gates a tree of their
own, as the 1.0 GHz block does, so its macro clock pins lead the registers by 61.6 ps at SS and 36.3 ps at FF,
mean to mean, against 64.7 and 37.4 ps in the 1.0 GHz block (``make macro-clock OUTLINE=compact``). The clock
port drives the two roots over 10.2 fF of wire, 13.6 to 14.7 fF in all at SS, and the worst macro clock gate's
enable keeps +97.5 ps of setup at SS.

==========================================  ==========================  ==========================
Power and drop, TT                          1.0 GHz (r36)               compact (r36)
==========================================  ==========================  ==========================
power on the workload (estimate)            109.6 mW                    110.0 mW
of which macros                             96.3 mW (52.0 allowance)    96.4 mW (52.0 allowance)
standard cells                              13.28 mW                    13.64 mW
of which clock tree / leakage               3.79 / 0.10 mW              4.08 / 0.10 mW
static drop, VDD                            0.97% (6.81 mV)             0.92% (6.43 mV)
static drop, VSS                            0.92% (6.45 mV)             0.92% (6.47 mV)
==========================================  ==========================  ==========================

The views come from ``make views OUTLINE=compact`` into ``build/armavir_rte_compact/views/``, named
``armavir_rte_compact*``, built as the 1.0 GHz block's are (section Hand-off views); the abstract view and the
Liberty models are committed as ``views/armavir_rte_compact.lef`` and ``views/armavir_rte_compact_SS.lib``,
``_TT.lib`` and ``_FF.lib``. In scan test the compact outline is the 1.0 GHz block's: 16 chains of 791 or 792
flops, shifted at 100 MHz with the same tester budgets (+3,673 ps of setup and +3.7 ps of hold in the shift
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
* The 1.0 GHz block's global route is clean at the stage and after the stage's repair, and detailed routing is
  clean (run r36). The compact outline's global route ends one gcell edge one track over the capacity it may
  use at the stage, in the strip under count bank 4, and is clean after the stage's repair. The derivative's is
  clean at the stage, and the stage's repair leaves one edge beside the retire's pick registers one track over.
  Both have physical tracks free there, and detailed routing is clean (``signoff/pending``). A change ahead of
  global routing should be judged at that stage first.
* The block carries 689 spare cells in 53 clusters for metal-only fixes (:doc:`spec`, section Spare cells;
  ``eco/README.rst``); a fix made with them leaves the base layers and the clock tree as they are, and a
  register built in a spare flop has no scan access. ``build/armavir_rte/cts/spare_clocks.txt`` gives the
  clock leaf of each spare flop, so a fix can find those on the ungated clock.
* The GDS has empty SRAM cells, so the chip must merge the macro layouts from wherever it takes them.

Metal-only ECO
--------------

A fault found after the base masks are made can be mended in metal alone with the spare cells that the
release carries (:doc:`spec`, section Spare cells). Such a fix rewires spares that already sit in the layout,
so the cells, their places, the ports and the clock tree stay as released, and only M1 to M3 and their vias
change. The project's ECO drill is the worked example below. A change list names the routed netlist's nets and
spares, so the drill belongs to the layout that it was written for, release 1.10's 1.0 GHz layout. Its patch
and change list in ``eco/`` run at commit c6bbe35, which builds that layout, and no drill was written for
release 1.11's layouts. Every drill figure below is therefore run r35's, on release 1.10's layout
(``runs/r35_release_1_10.rst``, section "The metal-only ECO drill on the new layout"), and stands as the record
of that layout. The drill was first made on release 1.2's layout
(run r15, ``runs/r15_eco_drill.rst``). Its change makes TIMEOUT 8,192 after reset in place of 4,096, and adds a
sticky register ``timeout_seen``, set when the window timeout fires and cleared only by reset, which status
item 5 reads at bit [16].

1. Write the RTL change as a patch under ``eco/`` (the drill's is ``eco/drill.patch``). The released RTL and
   scripts are left as they are. ``make eco-drill`` copies ``rtl/`` to ``build/eco_drill/src/``, applies the
   patch there, points ``build/eco_drill/design.json`` at the copy and synthesizes it. That netlist is only
   the reference for the equivalence check (50,626 cells against 50,185 for the release), and the
   layout gains none of its cells.

2. Write the change list against the routed netlist of the released layout
   (``build/armavir_rte/final/final.v``, release 1.10's at commit c6bbe35), in the format of
   ``eco/drill_changes.txt``. It has one statement a line and ``#`` comments. ``layers`` gives the layers of
   the new wires (M2-M3), ``use`` takes a free spare into service, ``net`` declares a new net, and ``connect
   CELL PIN NET`` moves a pin onto a net. The part of the drill that makes bit 12 of TIMEOUT reset to 0
   reads::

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

The timing of the drill's layout is close to that of release 1.10's layout. On sign-off's extraction the worst setup at
SS is +40.3 ps in both and the worst hold at FF +4.2 ps against +4.1 ps. On the stage's own extraction
(``summary.txt``) the paths through the spares' nets have +33.0 ps of setup at SS and +58.2 ps of hold at FF.

The procedure has its limits. A register built in a spare flop is in no scan chain and has no scan access,
as ``timeout_seen`` is now, and the fix's record must say so. Spare flops are clocked like the registers
around them, and on the release 1.10 layout only three sit on the ungated clock, those of clusters c12, c49
and c51. The drill takes the one in c12. After the drill clusters c12, c20, c22, c30 and c35 are no longer
usable, so the spare report of the drill's layout finds 48 usable clusters and a register 28.57 um from the
nearest, over the reach of 25 um. The bench does not cover a patched behavior, so the new function is checked
only formally, by the rtl and equivalence checks.
