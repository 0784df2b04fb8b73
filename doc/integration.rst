armavir-rte integration notes
=============================

armavir-rte is one flat hard block, and the chip places two of them, one for each network port. Each
instance takes segment descriptors from its port's collective engine on the west edge, sends lane
descriptors east to the transmit scheduler across the die, takes child acks from the four receive pipelines
on the south edge and returns cumulative acks to the engine on the west edge. Clock, reset and test pins sit
on the north edge. Ports, packets and registers are in :doc:`interface`, the design and its budgets in
:doc:`spec`, and the floorplan in :doc:`floorplan`.

Every figure below names the run that gave it. Run r14 is the whole sign-off of the closing layout of
release 1.2 (``runs/r14_release_1_2.rst``). Figures that rest on the typical-only macro views are marked as
estimates.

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
signal running the other way too. Every input is registered in the block's first stage and every output
comes from a register, so the block keeps the rest of the cycle (the Block column) for its own part of each
port path. Ports are timed with a ``BUFx4_ASAP7_75t_L`` driving every input and loads of 5 fF on the west and south
outputs and 10 fF on the lanes. The stretch and layers of each pin group are in :doc:`floorplan`, and
``flow/pin_order.txt`` gives the place of every pin.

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
edge. The block's tree is balanced from that pin to every register and macro clock pin. The port budgets
count from the mean clock arrival at the block's registers, so for tree balancing the chip should treat the
``clk`` pin as a sink whose insertion delay is that mean.

Clock tree of run r14 at the registers on port paths (3,589 of them), func mode, in ps. The shift mode uses
the same tree and gives the same figures. Source: the project's skew check on run r14
(``build/checks/skew/func_*.rpt`` and ``shift_*.rpt`` of ``make clock-skew``).

==========================================  ======  ======  ======
Figure                                      SS      TT      FF
==========================================  ======  ======  ======
insertion delay, earliest port register     220.5   158.2   122.4
insertion delay, latest port register       262.2   187.8   146.2
insertion delay, mean of port registers     238.9   170.9   132.8
skew between port registers                 41.7    29.6    23.8
port register farthest from the flop mean   28.2    19.9    15.2
skew over all 12,494 flops (52 spares)      42.9    30.9    24.8
mean insertion delay, the 18 macros         219.5   157.7   123.0
worst transition at a clock tree pin        56.9    44.1    39.9
==========================================  ======  ======  ======

The macros are clocked ahead of the registers on purpose (:doc:`spec`, section Clocking). Sign-off's
timing run on the same layout (``report.json`` of run r14) puts the clock arrival that the budgets count
from at 232.8, 167.3 and 130.7 ps at SS, TT and FF. The constraints
hold every pin of the tree to a transition of 65 ps in both modes (``set_max_transition -clock_path``), and
sign-off's bar is 60 ps at the clock pins at TT, where run r14 has 36.0 ps. These figures assume ``clk``
driven by a ``BUFx4_ASAP7_75t_L``, like every input, and a slower edge at the pin adds to the insertion
delay.

Port budgets
------------

Every interface meets its budget. The table gives the worst slack of each interface's port paths in run
r14, func mode, in ps, with setup at SS and hold at FF, the worse of the two hold corners. Source:
``make port-slack``, a timer session on the final layout with sign-off's parasitics of run r14 and
``constraints/armavir_rte_func.sdc``, one search for the inputs and one for the outputs of each interface.

=============  ========  ============  ===========  =============================================
Interface      Budget    Setup, SS     Hold, FF     Worst setup path
=============  ========  ============  ===========  =============================================
west, in       400       +56.6         +9.0         ``up_ready`` to a retire clock gate
west, out      400       +132.0        +54.5        reset synchronizer to ``up_valid``
east, in       550       +72.4         +12.3        ``lane1_ready`` to a lane buffer clock gate
east, out      550       +91.0         +45.7        reset synchronizer to ``lane1_valid``
south, in      500       +156.2        +6.8         ``ack3_data[59]`` to an ack port register
south, out     500       +81.9         +77.0        reset synchronizer to ``ack3_ready``
=============  ========  ============  ===========  =============================================

Over the whole block, sign-off's timing in run r14 gives a worst setup slack of +34.9 ps at SS (a count
bank's read into its read-modify-write registers, an estimate, because it runs through a macro) and a worst
hold slack of +1.3 ps at FF in func mode. The hold repair works every end up to a margin of 2.6 ps beyond the constraints'
uncertainty and OCV, so several port inputs end a few ps above the limit (``ack1_data`` +6.8 ps at FF);
the constraints' 8 ps hold uncertainty is still behind them. The port registers sit within 28.2 ps of the
flops' mean clock arrival at SS (the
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
of run r14), and at 7,000 ps in the shift mode. There is no hold check on ``rst_n``.

A reset disables every context, clears every count, flag and counter and sets TIMEOUT to 4096. The SRAMs are
not reset, so the engine must configure each context again. It must also pick first sequence numbers far
from those used before the reset (:doc:`spec`, section "Sequence numbers after a reset"), so that no late
ack matches a new segment.

Scan
----

Every flop but the two synchronizer flops is a scan flop, stitched into 16 chains from ``scan_in[i]`` to
``scan_out[i]``. In run r14 the chains hold 12,440 flops, stitched after the clock tree in the order of
its leaves. The 52 spare flops (:doc:`spec`, section Spare cells) are in no chain; a register that a
metal-only fix builds in one has no scan access. Chains 0 to 7 have 778 flops and chains 8 to 15
have 777, and chains 8 to 15 invert the data once on the way, so their bits come out inverted. Loading a
pattern therefore takes 778 shift cycles, 7.78 us at 100 MHz. Source: ``scripts/scan_chains.py`` on the
routed netlist of run r14 (the chain table that ``make scan-shift`` writes). The scan shift check on that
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
Figure, shift mode, run r14            SS          TT          FF
====================================  ==========  ==========  ==========
setup slack, worst endpoint            +3,597 ps   +3,720 ps   +3,791 ps
hold slack, worst endpoint             +17.3 ps    +9.1 ps     +1.3 ps
====================================  ==========  ==========  ==========

Source: sign-off's timing in run r14 (``report.json``). The scan inputs reach the first flop of each chain
through a delay cell, because through a plain buffer that path missed hold by up to 19 ps
(``runs/r08_shift_mode.rst``): in place of the port buffer where the first flop is near, and beside the
first flop, behind the port buffer, where it is far (7 of the 16 chains in run r14).

Power
-----

The supply pins are the block's M9 straps, VDD and VSS alternating, running the full height of the core
(:doc:`floorplan`, table "Supply pins"). The drop figures below assume that the chip feeds every strap.

=================================  ===============================================
Figure, run r14                    Value
=================================  ===============================================
power on the workload, TT          109.3 mW (estimate)
of which macros                    96.4 mW, 52.0 of it the full-load allowance
standard cells                     12.95 mW, 3.78 of it the clock tree
static drop, VDD                   0.97% (6.81 mV), at child bank 4
static drop, VSS                   0.92% (6.44 mV), at child bank 3
limit, each rail                   2% of the supply
=================================  ===============================================

Both figures come from sign-off's power and IR checks in run r14. The power is an estimate because the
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

Against the routed layout at SS (``make views-ports``, run r14), the SS model's setup and hold figures agree
within 13.9 ps at each interface's worst pin (``ack3_data[46]`` setup, the model 13.9 ps optimistic; every
other interface within 4.3 ps), and within 16.7 ps at every input pin (``in_valid`` hold). Its
clock-to-output arcs carry no derate, since the chip's timer applies its own; with the 5% derates put on
them they lie within 5.7 ps of the layout's at every output. The timing models cover the func mode only. The constraints set the port budgets with ``at_mean_arrival``
from the sign-off helper (``/opt/signoff/sdc.tcl``), which the chip's timer needs as well, or the budgets
must be restated against the clock with the block's mean insertion delay added.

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
* Global routing of the closing layout ends with one gcell edge one track over the capacity it may use,
  with physical tracks free; detailed routing is clean. The tight places are the context table's east pin
  edge, the strip under the count banks beside the grid's M5 strap at x = 99.8 um and, in release 1.2, the
  pin edge of child bank 5 (``runs/r12_hold_and_clock_power.rst``, section Global route; usage per layer in
  ``runs/r14_release_1_2.rst``). A change ahead of global routing should be judged there first.
* The block carries 676 spare cells in 52 clusters for metal-only fixes (:doc:`spec`, section Spare cells;
  ``eco/README.rst``); a fix made with them leaves the base layers and the clock tree as they are, and a
  register built in a spare flop has no scan access.
* The GDS has empty SRAM cells, so the chip must merge the macro layouts from wherever it takes them.
