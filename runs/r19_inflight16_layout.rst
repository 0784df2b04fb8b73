r19: the derivative inflight16, first layouts
=============================================

The derivative ``armavir_rte_inflight16`` is the RTL of the 1.0 GHz block elaborated at INFLIGHT = 16, in its
own outline (``doc/spec.rst``, section Derivative inflight16). This record covers its synthesis, outline and the
first layouts up to the one that run r20 signs off, built with ``make final DERIVATIVE=inflight16`` under
``build/armavir_rte_inflight16/``. Every stage runs with six threads.

Synthesis and outline
---------------------

Synthesis at 16 with the derivative's constraints::

    Note: [FLOW-040] 63033 cells, 14514 of them registers, area 14671.2; the clock of 1000 ps is missed by 27 ps,
    by an estimate of the layout (wires, clock tree, buffers at the ports)

The earlier synthesis at 16 (release 1.0) gave 63,172 cells. By the LEF the standard cells take 9,042 um2, so
the core is (9,042 + 5,764) / 0.56 = 26,439 um2 at 1.3 to 1, rounded to 185.382 by 142.560 um (26,428 um2,
56.0% at start) and a die of 189.702 by 146.880 um (27,863 um2, under the 28,500 um2 limit).

The pin order ``flow/pin_order_inflight16.txt`` comes from ``make pin-order DERIVATIVE=inflight16``. On the 1.0
GHz outline the same script puts 1,004 of the 1,016 pins where ``flow/pin_order.txt`` has them and the other
12 one track away, so it follows the rule that placed the released pins.

Paths by class at placement (``make path-classes DERIVATIVE=inflight16 CLASS_STAGE=placed``, first layout,
spare grid 9 by 7) were all at least 66 ps clear, the retire bitmap at +83.0 ps.

Count-bank pins
---------------

The first route ended with violations left::

    Violations left: 503 Metal Spacing on M4, 163 Short on M4, 158 Lef58EolKeepOut on M4, 128
      Lef58SpacingEndOfLine on M4, 58 Corner Spacing on M4, 32 Lef58EolKeepOut on M2, 32 Lef58EolKeepOut on M5, ...
    [WARNING DRT-9910] 1157 violations are left after 5 rounds; this layout does not close.
      29 at ( 163.74 37.49 ) - ( 163.91 38.81 ): pins or wires hemmed in by obstructions or supply wires

Nearly all of them sat on the pin edges of the count banks (x = 163.8 um, the east edge of bank 7, with 453;
147.1 um, bank 6, with 304; 106.7 um, bank 4, with 230), and most named a bank's own ``VDD`` or ``VSS``. The
router had reached those pins with a via at the pin's centre::

    - _014517_ ( u_completion.g_bank\[7\]...u_macro rdata_out[2] ) ( _067950_ A ) + USE SIGNAL
      + ROUTED M4 ( 163836 12540 ) RECT ( 11 -12 61 12 )
      ...
      NEW M4 ( 163836 12540 ) VIA45

The 128x64 register file's M4 supply rails run from 0.048 um inside its pin edge (0.096 um in the 64x64), at a
pitch of 0.384 um (0.768 um), so a via's M4 cover on a pin lands within the spacing of the rails' ends. Banks 0
and 5, with less traffic in front of them, had no violation: there the router took each pin along its M4 track
and dropped the via in the halo. We tried the router's via-in-pin options first (``-via_in_pin_bottom_layer M4
-via_in_pin_top_layer M4``), which left the same 1,157. An M5 keep-out 0.06 um to either side of each 128x64
pin edge, which bars the via at the pin, took the route to none:

==================================================  =================  ===============
Route from the same global route                    violations left    router time
==================================================  =================  ===============
as the 1.0 GHz block                                1,157              28.6 s
via-in-pin options on M4                            1,157              27.1 s
M5 keep-out on the 128x64 pin edges                 0                  10.1 s
==================================================  =================  ===============

The keep-out is set in the floorplan for the masters that ``pin_edge_keepout_masters`` names, the 128x64
register file in the derivative and none in the released configurations.

Clock gate at its largest size
------------------------------

The next layout stopped in the ECO::

    Error: eco.tcl, 148 clock slew: no larger size for u_completion.u_retire.g_ctx[0].u_gate.u_icg (ICGx5_ASAP7_75t_SL)

Context 0's retire gate drove eleven leaf buffers: eight under its bitmaps near (44, 62) um and three under its
``oldest_q`` near (85, 103) um, which the ingress window check pulls there. On the placement's estimate its
loads saw 55.5 ps, and after routing more than the 62 ps that the ECO allows below the 65 ps limit. At 16 slots
each context's retire registers number 64 in place of 32. Three more retire gates (contexts 28, 30 and 31) were
at the largest size above 50 ps. The clock tree stage now hands the farther group of such a gate's loads to a
``BUFx4`` beside the gate (``flow/clock_gates.tcl``, ``clock_gate_split_slew`` of 50 ps in the derivative, off
in the released configurations):

========================================  ==============  ===============  ===============
Gate                                      loads moved     slew before      slew after
========================================  ==============  ===============  ===============
``u_retire.g_ctx[0].u_gate.u_icg``        3 of 11         55.5 ps          34.5 ps
``u_retire.g_ctx[28].u_gate.u_icg``       2 of 4          54.5 ps          31.2 ps
``u_retire.g_ctx[30].u_gate.u_icg``       2 of 4          52.8 ps          33.5 ps
``u_retire.g_ctx[31].u_gate.u_icg``       1 of 4          50.9 ps          36.2 ps
========================================  ==============  ===============  ===============

The loads behind the buffer come later than the tree balanced them: context 28's ``done_q[6]`` is the port
register farthest from the flops' mean at SS, 47.8 ps in sign-off (limit 50 ps). We tried the tree builder's
``-clone_clock_gates`` instead, which copied 739 gates and took 325 s for the tree alone; that run was stopped.

Port delays in the ECO
----------------------

The layout after both fixes, built from the working tree that commit 82a88d4 then took in with the change
below, signed off with every check passing but hold at FF (setup +53.5 ps at SS)::

    fail hold/func/FF: -0.000253 ns (at least 0), ack3_data[60] to u_completion.g_port[3].u_port.entry1[21]$_SDFF_PP0_/D;
      1 of 30472 endpoints miss, by 0.000253 ns in all

The ECO had reported +3.97 ps of hold at FF on its own extraction. The port delays count from the register
nearest the mean clock arrival (``at_mean_arrival``), which is picked when the constraints are read. The ECO
read them before its extraction, so the reference register was the one nearest the mean on the placement's
estimate. Read after the extraction, in a timer session of the same layout and SPEF, the same end showed
-0.30 ps with both corners loaded and -0.49 ps with FF alone. With ``eco_reference_extracted`` (set in the
derivative only, the released configurations keeping their order) the ECO reads the constraints after the
extraction, found the end at -0.29 ps and repaired it:

================================  ===============  ===============
ECO, FF hold on its extraction    before repair    after repair
================================  ===============  ===============
constraints before extraction     +3.97 ps         +3.96 ps
constraints after extraction      -0.29 ps         +3.26 ps
================================  ===============  ===============

Global route
------------

The flow's global route ends with 6 gcell edges one track each over the capacity it may use, with physical
tracks free, at scattered places (the strip under the count banks, the ingress area near the ``in_data`` pins,
the context table's east pin edge). Judged at global route (``make grt``), each from the same synthesis:

================================  ===================  ===============
Change                            over the capacity    setup at grt
================================  ===================  ===============
settings of the 1.0 GHz block     6 tracks, 6 edges    +44.3 ps
placement density 0.65            2 tracks, 2 edges    +18.2 ps
routability aim 0.85              1 track, 1 edge      +31.0 ps
routability aim 0.80               1 track, 1 edge      +30.0 ps
density 0.65, routability 0.85    none                 +20.1 ps
================================  ===================  ===============

A lower density leaves the router more room between the cells, and a lower routability aim has the placer
spread the crowded places further; each alone left one or two tracks over, and together none. The derivative
takes both (``flow/settings_inflight16.tcl``), for 24 ps of setup at global route. Its route stage, which
routes globally once more before the detailed route, ends with one edge one track over and detailed routing
with no violation. The spread also changed which gates the clock tree splits: in the signed-off layout they are
ack port 1's first gate (6 of 26 loads) and the crossbar's gate of bank 5 (20 of 32), and the port register
farthest from the flops' mean is 28.4 ps from it at SS by the project's skew check, against 48.4 ps at a
density of 0.70.

The layout with all of these changes is signed off in run r20.
