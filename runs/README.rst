Runs
====

One row for each run that decided something. Setup and hold are the worst slacks in func at the slow
corner (hold at the fast one), in ps; overflow is the global router's final count of tracks; area is the
standard-cell area of the final layout (placed area for runs that stopped earlier).

=====  ==========  ======================  =========  =====  =========  ========  =====  ==========  ===================================
Run    Commit      Stage reached           Setup      TNS    Hold       Overflow  DRC    Area um2    Record
=====  ==========  ======================  =========  =====  =========  ========  =====  ==========  ===================================
r01    9d5257d     synthesis               n/a        n/a    n/a        n/a       n/a    14,584 /    ``r01_first_synthesis.rst``
                                                                                         12,610
r02    db26021     routed, extracted       +33.9      0      +7.7       81        0      9,570       ``r02_first_layout.rst``
r03    db26021     whole sign-off          +27.5      0      +7.4       81        0      9,570       ``r03_first_signoff.rst``
r04    6a8ec3b     power and IR (diag.)    n/a        n/a    n/a        n/a       n/a    9,570       ``r04_power_ir.rst``
r05    af401f3     power and IR (diag.)    +49.7      0      +10.0      99        0      9,586       ``r05_power_grid.rst``
r06    af401f3     whole sign-off          +57.3      0      +9.2       99        0      9,586       ``r06_signoff_open.rst``
r07    5eab778     global route            +39.0      0      +10.0      0         n/a    9,626       ``r07_global_route.rst``
r08    8deca96     sign-off timing         +57.6      0      +9.5       0         n/a    9,515       ``r08_shift_mode.rst``
r09    8deca96     own clock-tree check    n/a        n/a    n/a        0         n/a    9,515       ``r09_clock_transition.rst``
r10    e3b74e5     whole sign-off,         +57.6      0      +9.5       0         0      9,515       ``r10_closing_signoff.rst``
                   release 1.0
r11    90d7852     census of r10's layout  n/a        n/a    n/a        0         n/a    9,515       ``r11_hold_census.rst``
r12    6c060bb     trial layouts, power    +32.6      0      +3.2       2         n/a    8,990       ``r12_hold_and_clock_power.rst``
                   (flow's figures)
r13    6c060bb     whole sign-off,         +38.8      0      +1.9       2         0      8,990       ``r13_release_1_1.rst``
                   release 1.1
r14    c6d9778     whole sign-off,         +34.9      0      +1.3       1         0      9,044       ``r14_release_1_2.rst``
                   release 1.2, spares
r15    5b75388     metal-only ECO drill,   +34.9      0      +1.3       n/a       0      9,044       ``r15_eco_drill.rst``
                   sign-off PARTIAL
r16    90811d0     trial layouts, macro    +9.2       0      +4.1       1         n/a    9,128       ``r16_macro_hold.rst``
                   clock advance (grade)
r17    90811d0     whole sign-off, 1.1     +9.2       0      +4.1       1         0      9,128       ``r17_grade_1100mhz.rst``
                   GHz grade
r18    3eecdea     release runs, both      +34.9,     0      +1.3,      1         0      9,044,      ``r18_release_1_3.rst``
                   configurations          +9.2              +4.1                         9,128
r19    see record  whole sign-off of the   +53.5      0      -0.3       6         0      11,026      ``r19_inflight16_layout.rst``
                   derivative's first
                   layout, FAIL on hold
r20    584e553     whole sign-off,         +39.0      0      +3.9       0         0      11,003      ``r20_inflight16_signoff.rst``
                   derivative inflight16
r21    584e553     release runs, three     +34.9,     0      +1.3,      1, 1, 0   0      9,044,      ``r21_release_1_4.rst``
                   configurations          +9.2,             +4.1,                        9,128,
                                           +39.0             +3.9                         11,003
r22    20fc0fc     global route, compact   +7.1       0      +3.1       3         n/a    9,180       ``r22_compact_global_route.rst``
                   outline at 64% and 62%
r23    70f4ecd     whole sign-off,         +30.0      0      +1.6       3         0      9,055       ``r23_compact_signoff.rst``
                   compact outline
r24    c33e2f8     release runs, four      +34.9,     0      +1.3,      1, 1, 0,  0      9,044,      ``r24_release_1_5.rst``
                   configurations          +9.2,             +4.1,      3                9,128,
                                           +39.0,            +3.9,                       11,003,
                                           +30.0             +1.6                        9,055
r25    cd2a213     global route, compact   +26.3      0      n/a        0         n/a    n/a         ``r25_compact_loop_at_banks.rst``
                   loop at its banks
                   (flow's figures)
r26    cd2a213     global route, compact   +3.0       0      n/a        5, 1      n/a    n/a         ``r26_compact_64.rst``
                   at 64%, three
                   attempts (best shown)
r27    cd2a213     whole sign-off,         +38.6      0      +2.5       0         0      9,001       ``r27_compact_signoff.rst``
                   compact outline
r28    039d246     release runs, four      +34.9,     0      +1.3,      1, 1, 0,  0      9,044,      ``r28_release_1_6.rst``
                   configurations          +9.2,             +4.1,      0                9,128,
                                           +39.0,            +3.9,                       11,003,
                                           +38.6             +2.5                        9,001
r29    929d915,    three attempts each     +25.0,     0      n/a,       4, 0      n/a,   n/a,        ``r29_block_grade_loop_at_banks.rst``
       ef6fcd3     for the block and the   +23.2             +4.0                 0      9,157
                   grade (best shown);
                   grade candidate
                   signed off, not taken
r30    ed12a26     release runs, four      +34.9,     0      +1.3,      1, 1, 0,  0      9,044,      ``r30_release_1_7.rst``
                   configurations; drill   +9.2,             +4.1,      0                9,128,
                   sign-off PARTIAL        +39.0,            +3.9,                       11,003,
                                           +38.6             +2.5                        9,001
r31    3f4015b,    read-data guide: four   +42.0,     0      +5.1,      0, 0      0,     9,064,      ``r31_table_read_guide.rst``
       b2b1c4e     block layouts (c2m      +57.6             +3.5                 0      9,203
                   signed off, not taken
                   for power) and the
                   grade (signed off,
                   taken)
r32    b2b1c4e     release runs, four      +34.9,     0      +1.3,      1, 0, 0,  0      9,044,      ``r32_release_1_8.rst``
                   configurations; drill   +57.6,            +3.5,      0                9,203,
                   sign-off PARTIAL        +39.0,            +3.9,                       11,003,
                                           +38.6             +2.5                        9,001
r33    9ba897d     clock tree of the       +40.3      0      +4.1       1         0      9,044       ``r33_macro_clock_tree.rst``
                   block: three layouts
                   on c2's placement (d3
                   signed off, not taken)
r34    9ba897d     release runs, four      +34.9,     0      +1.3,      1, 0, 0,  0      9,044,      ``r34_release_1_9.rst``
                   configurations; drill   +57.6,            +3.5,      0                9,203,
                   sign-off PARTIAL        +39.0,            +3.9,                       11,003,
                                           +38.6             +2.5                        9,001
r35    c6bbe35     release 1.10: the       +40.3,     0      +4.1,      1, 0, 0,  0      9,044,      ``r35_release_1_10.rst``
                   block takes d3; four    +57.6,            +3.5,      0                9,203,
                   release runs; drill     +39.0,            +3.9,                       11,003,
                   sign-off PARTIAL        +38.6             +2.5                        9,001
r36    411258f     release 1.11: retire    +45.6,     0      +4.5,      0, 0, 1,  0      9,252,      ``r36_release_1_11.rst``
                   picks every cycle;      +21.9,            +2.8,      1                9,314,
                   four new layouts,       +34.8,            +4.4,                       11,077,
                   release runs            +43.7             +3.7                        9,238
=====  ==========  ======================  =========  =====  =========  ========  =====  ==========  ===================================

Sign-off's figures of the last whole run of each configuration, which ``signoff run --record`` writes, are
in ``signoff.csv``. The layout picture of the 1.0 GHz block's last whole run is ``layout.png``, and the
derivative's and the compact outline's are ``layout_inflight16.png`` and ``layout_compact.png``. The placement
pictures by unit are ``placement.png`` (1.0 GHz), ``placement_1100mhz.png`` (the grade),
``placement_inflight16.png`` (the derivative) and ``placement_compact.png`` (the compact outline).
