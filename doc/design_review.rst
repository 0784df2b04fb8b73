Design review
=============

The architecture plan was reviewed against the requirements in three passes by reviewers who had no part in
writing it, and a second set of cases was worked through the plan later. Each row is a fault that was shown
with a concrete case. The plan and the specification carry every fix. A bench run is named by its plusarg
(``test=flush`` is the run started with ``+test=flush``).

======  ==========================================================  ========  =====================================================  ===========================================
ID      Failing case                                                Severity  Fix                                                    Covered by
======  ==========================================================  ========  =====================================================  ===========================================
DR-1    Ready outputs stay high for one or two edges after           high      Every valid and ready output is gated by the            ``test=reset`` (no handshake while
        ``rst_n`` falls and transfers are lost; outputs are X at               synchronizer's asynchronously cleared output and by    ``rst_n`` is low or outputs are masked,
        power-up                                                               a port enable set after the tree releases the logic    minimum length, mid-traffic, first access);
                                                                                                                                      the four-state reset simulation
DR-2    A context with no valid child never retires and its          high      A childless segment completes when its issue write     ``test=fanout`` (zero children),
        window blocks every context                                            lands and retires in order                             ``test=random``
DR-3    Disabling a context with segments in flight drops their      high      Disable stops sending only; FLUSH marks armed slots    ``test=flush``
        acks; restarting its numbers lets a late ack complete a                done and aborted; numbers never restart
        new segment
DR-4    With ``up_ready`` low, a retired slot is reused and the       high      ``oldest`` moves only when the run is captured in the  ``test=backpressure``; Murphi retire model
        new segment's issue write overwrites the tag still to be               holding register; R1 picks only while it is free
        sent
DR-5    The same child's ack on two ports in one cycle lowers the    high      Acks merge by child bits; a repeated bit is one error  ``test=acks``; Murphi message model
        count by two
DR-6    Issue writes ahead of acks on the write port push an ack     high      Acks own the write port; issue writes are write-only   ``test=latency``, ``test=acks``;
        past the 6-cycle bound; holding acks deadlocks                         requests scheduled two cycles ahead                    Murphi retire model
DR-7    Bank = ``seq[2:0]`` puts interleaved contexts at equal        medium    Bank = ``(seq + ctx) mod 8``, word ``{ctx, seq[3]}``    ``test=workload`` (``ack_per_kcycle``)
        sequence numbers into one bank
DR-8    M6 and M8 both run east to west and meet only by chance,     high      Sparse vertical M7 straps join M6 to M8                sign-off grid and ir checks on the routed
        so the grid and IR fail                                                                                                       layout
DR-9    34 free-running macro clock pins draw about 91 mW            medium    Every macro clock pin is gated by its access           sign-off power check; power by group in
                                                                                                                                      ``runs/``
DR-10   Typical-only macro views and 50 ps macro hold over 1,500     medium    10% macro derate in the constraints; room for hold     placed and routed timing at FF with the
        to 2,600 pins                                                          buffers at the pin edges                               hold-buffer count in ``runs/``
DR-11   Soft blockages in front of pin edges; pins were placed on    medium    Guide regions at each bank's pin edge, no blockage     ``scripts/check_floorplan.py`` in CI; the
        the wrong edge                                                         in front of a pin edge                                 placement picture in ``runs/``
DR-12   With the context table in the north row the child-bank       medium    Context table below the north row on the east side,    global-route congestion of the placed
        channels shrink to about 8 um                                          channels of at least 12 um                             layout in ``runs/``
DR-13   Last ack to upstream ack took exactly 10 of 10 cycles        medium    The completion carries its tag; planned at 9 cycles    ``test=latency`` on RTL and on the routed
                                                                                                                                      netlist
DR-14   A flush cannot pass the segment stalled on the failed        high      Window timeout disables and flushes the stalled        ``test=timeout``
        child's window, so every context hangs                                 context without an ingress packet; its segments
                                                                               complete as aborted
DR-15   After a reset, acks from before it match new segments of     high      ENABLE with load sets the first sequence number; the   ``test=reset`` (old acks after reset)
        the same numbers                                                       engine picks one far from the old range
DR-16   An ack in the pipeline during a flush completes the slot     high      A completion sets ``done`` only in an armed slot;       ``test=flush`` (acks in flight during the
        after it is freed and reused                                           armed is set on landing and cleared at retire          flush); Murphi retire model
DR-17   Retire reads a childless segment's tag before its issue      high      Done is set only when the issue write lands; tag       ``test=fanout``, ``test=flush``; Murphi
        write lands                                                            reads are forwarded from A4 and A5                     retire model
======  ==========================================================  ========  =====================================================  ===========================================
