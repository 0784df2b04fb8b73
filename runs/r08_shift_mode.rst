r08: the shift mode timed with scan_en free
===========================================

In r06 the shift mode held ``scan_en`` at 1 by case analysis, as the func mode holds it at 0. The switch
between shift and capture, through the ``scan_en`` buffer tree to 12,440 scan flops and every clock gate's
test enable, was therefore timed in no mode, and neither were the functional paths of the capture cycle at
100 MHz. The scan ports had ``set_max_delay`` bounds with hold cut, and the functional ports one-period
bounds with hold cut.

The shift mode now keeps only ``test_mode`` as a constant. Every port but ``rst_n`` and ``test_mode`` is
timed against ``clk`` with the tester's budget from the specification (3,000 ps in and out of the 10 ns
cycle, minimum delays 0, so hold is checked at every port). ``rst_n`` keeps a 7,000 ps bound without hold.
The func mode is unchanged and keeps ``scan_en`` at 0. The sign-off configuration gives the tester budget
for the shift mode as a ``[[timing.port]]`` entry, since sign-off's constraint check asks for one on every
port with a delay.

The first layout with these constraints missed hold in the shift mode, only on the way from each scan input
to the first flop of its chain, through the port buffer alone::

    fail hold/shift/SS: -0.018884 ns (at least 0), scan_in[15] to u_tracker.i4_forward_seq[16]$_SDFFE_PP0P_/SI; 8 of 39107 endpoints miss
    fail hold/shift/FF: -0.014952 ns (at least 0), scan_in[15] to u_tracker.i4_forward_seq[16]$_SDFFE_PP0P_/SI; 9 of 39107 endpoints miss

The ECO stage now makes the 16 scan-input port buffers delay cells (``HB4xp67``). Done at placement
instead, the same change left one track of global-route overflow (r07), so it stays a routed-layout ECO.

Worst paths from the two test inputs in the shift mode, in ps (the flow's extraction of the final layout;
slack with the required and arrival times):

===========================  ====================================================  ====================================================
Path                         r06                                                   now
===========================  ====================================================  ====================================================
``scan_en``, setup, SS       not timed (held at 1)                                 +5,683.5 at ``u_ingress.u_head_gate.u_icg/SE``
``scan_en``, hold, SS / FF   not timed                                             +42.8 / +27.0 at ``u_tracker.g_flags[47].flag_q[1]/SE``
``scan_in``, setup, SS       +7,936 against an 8,000 ps bound                      +6,624.8 at ``u_completion.g_bank[2].u_bank.written[17]/SI``
``scan_in``, hold, SS / FF   not checked (hold cut)                                +60.2 / +25.1 at ``u_tracker.i4_forward_seq[16]/SI``
===========================  ====================================================  ====================================================

=================================  ========  ========
Exceptions, both modes             r06       now
=================================  ========  ========
exceptions                         18        11
excepted endpoints                 7,548     118
=================================  ========  ========

The figures of the exceptions are sign-off's (``exceptions`` and ``excepted_endpoints``). The remaining
exceptions are the case analyses (``scan_en`` and ``test_mode`` in func, ``test_mode`` in shift), the bound on
``rst_n`` in both modes, and the bounds on ``scan_in`` and ``scan_out`` in func, where the chains carry no
data.
