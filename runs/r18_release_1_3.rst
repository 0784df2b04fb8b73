r18: release runs of both configurations, release 1.3
=====================================================

Release 1.3 is the 1.0 GHz block of release 1.2, unchanged, and the 1.1 GHz grade. Each was built and
signed off from a clean clone with ``build/`` empty and the release bars on.

1.0 GHz block
-------------

A clean clone of commit 45343b9 ran ``make signoff SIGNOFF_FLAGS=--release`` in 27 minutes. The final DEF is
byte for byte that of run r14 (SHA-256 ``1eedace0...6b``), every own check passed, and sign-off ended::

    figures: ... synth_cells=50185 ... cell_area_um2=9044.3 wire_length_um=5.3937e+05 power_mw=109.32
      period_ns=1 setup_slack_ns=0.034872 hold_slack_ns=0.001281 timed_endpoints=66644 ...
    SIGNOFF PASS armavir_rte: 31 passed; not applicable: frozen, antenna, levels

with the record compared (20 of 20 figures within their bounds of ``runs/signoff.csv``).

1.1 GHz grade
-------------

A clean clone of commit 3eecdea ran ``make signoff GRADE=1100mhz SIGNOFF_FLAGS=--release`` in 22 minutes. Its
final DEF is byte for byte that of run r17 (SHA-256 ``139d0257...3a``), every own check passed, and sign-off
ended::

    figures: ... synth_cells=50724 ... cell_area_um2=9128.2 wire_length_um=5.4814e+05 power_mw=120.13
      period_ns=0.909 setup_slack_ns=0.009246 hold_slack_ns=0.004114 timed_endpoints=66644 ...
    SIGNOFF PASS armavir_rte_1100mhz: 31 passed; not applicable: frozen, antenna, levels

with the record compared (20 of 20 figures within their bounds of ``runs/signoff.csv``). Neither release run
found anything open. The project's own row in ``signoff/pending`` (the global-route overflow) does not enter
sign-off's verdict.

CI (``.ci/run``) on a clean clone of commit 3eecdea passed in 12.1 minutes, the grade's part included.

What the release changed
------------------------

=================================================  ==================================================  ==========
Item                                               Done                                                Record
=================================================  ==================================================  ==========
the grade's constraints, settings, sign-off        ``constraints/armavir_rte_1100mhz_*.sdc``,          r17
                                                   ``flow/settings_1100mhz.tcl``,
                                                   ``signoff/armavir_rte_1100mhz.toml``
constraints check with a bad case                  ``make constraints-check`` and its bad case         r17
paths by class at placement and global route       ``make path-classes``                               r17
macro hold cells of release 1.2                    cause measured, fix in the flow, used by the grade   r16
hold margin on the 1.2 layout and the grade's      re-derived, both keep 2.6 ps                        r16
ECO procedure for the chip team                    ``doc/integration.rst``, Metal-only ECO             r15
placement pictures by unit, spare clusters         ``runs/placement.png``, ``placement_1100mhz.png``   r17
release runs with ``--release``                    both configurations, above                          r18
=================================================  ==================================================  ==========

Not run here: the metal-only ECO drill on the grade, which has its spares but no drill of its own.
