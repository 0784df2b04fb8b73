Design review
=============

The architecture plan was reviewed against the requirements in three passes by reviewers who had no part in
writing it, and a second set of cases (DR-14 to DR-17) was worked through the plan later. DR-18 and DR-19 came
from the protocol models (:doc:`protocol_models`). Each row is a fault that was shown with a concrete case, and
the specification carries every fix. A bench run is named by its plusarg (``test=flush`` is the run started
with ``+test=flush``). A planted fault is named by its patch in ``tests/faults/``, and sign-off checks that
the run given beside it fails on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ready outputs stay high for one or two edges after ``rst_n`` falls and transfers are lost; outputs are X at power-up.
     - high
     - Every valid and ready output is gated by the synchronizer's asynchronously cleared output and by a port enable set after the tree releases the logic.
     - ``test=reset`` (no handshake while ``rst_n`` is low or outputs are masked, minimum length, mid-traffic, first access); the four-state reset simulation; fault ``ready_in_reset`` (``test=reset``)
   * - DR-2
     - A context with no valid child never retires and its window blocks every context.
     - high
     - A childless segment completes when its issue write lands and retires in order.
     - ``test=fanout`` (zero children), ``test=random``
   * - DR-3
     - Disabling a context with segments in flight drops their acks; restarting its numbers lets a late ack complete a new segment.
     - high
     - Disable stops sending only; FLUSH marks armed slots done and aborted; numbers never restart.
     - ``test=flush``
   * - DR-4
     - With ``up_ready`` low, a retired slot is reused and the new segment's issue write overwrites the tag still to be sent.
     - high
     - ``oldest`` moves only when the run is captured in the holding register; R1 picks only while it is free.
     - ``test=backpressure``; ``count_pipeline`` model
   * - DR-5
     - The same child's ack on two ports in one cycle lowers the count by two.
     - high
     - Acks merge by child bits; a repeated bit is one error.
     - ``test=acks``; ``ack_messages`` model
   * - DR-6
     - Issue writes ahead of acks on the write port push an ack past the 6-cycle bound; holding acks deadlocks.
     - high
     - Acks own the write port; issue writes are write-only requests scheduled two cycles ahead.
     - ``test=latency``, ``test=acks``; ``count_pipeline`` model
   * - DR-7
     - Bank = ``seq[2:0]`` puts interleaved contexts at equal sequence numbers into one bank.
     - medium
     - Bank = ``(seq + ctx) mod 8``.
     - ``test=workload`` (``ack_per_kcycle``)
   * - DR-8
     - M6 and M8 both run east to west and meet only by chance, so the grid and IR fail.
     - high
     - Sparse vertical M7 straps join M6 to M8.
     - sign-off grid and ir checks on the routed layout
   * - DR-9
     - 34 free-running macro clock pins draw about 91 mW.
     - medium
     - Every macro clock pin is gated by its access.
     - the testbench's macro port check in every run (no clock edge or enable without an access); sign-off power check; power in ``runs/``
   * - DR-10
     - Typical-only macro views and 50 ps of macro hold over 1,500 to 2,600 pins.
     - medium
     - 10% macro derate in the constraints; room for hold buffers at the pin edges.
     - routed timing at FF with the hold-buffer count in ``runs/``
   * - DR-11
     - Soft blockages in front of pin edges; pins placed on the wrong edge.
     - medium
     - Guide regions at each bank's pin edge, no blockage in front of a pin edge.
     - ``scripts/check_floorplan.py`` in CI; the placement picture in ``runs/``
   * - DR-12
     - With the context table in the north row the child-bank channels shrink to about 8 um.
     - medium
     - Context table below the north row on the east side, channels of at least 12 um.
     - global-route congestion of the layout in ``runs/``
   * - DR-13
     - Last ack to upstream ack took exactly 10 of 10 cycles.
     - medium
     - The completion carries its tag; planned at 9 cycles.
     - ``test=latency`` on the RTL and, through sign-off's gate simulation, on the routed netlist
   * - DR-14
     - A flush cannot pass the segment stalled on the failed child's window, so every context hangs.
     - high
     - The window timeout disables and flushes the stalled context without an ingress packet; its segments complete as aborted.
     - ``test=timeout``; ``ack_messages`` model; fault ``timeout_never`` (``test=timeout``)
   * - DR-15
     - After a reset, acks from before it match new segments of the same numbers.
     - high
     - ENABLE with load sets the first sequence number; the engine picks one far from the old range.
     - ``test=reset`` (old acks after reset)
   * - DR-16
     - An ack in the pipeline during a flush completes the slot after it is freed and reused.
     - high
     - A completion sets ``done`` only in an armed slot; armed is set on landing and cleared at retire.
     - ``test=flush`` (acks in flight during the flush); ``count_pipeline`` model; fault ``done_unarmed`` (``test=flush``)
   * - DR-17
     - Retire reads a childless segment's tag before its issue write lands.
     - high
     - Done is set only when the issue write lands; tag reads are forwarded from A4 and A5.
     - ``test=fanout``, ``test=flush``; ``count_pipeline`` model; faults ``early_tag_read`` (``test=fanout``) and ``no_forwarding`` (``test=acks``)
   * - DR-18
     - R1 picks a context again at the edge its run is captured, still sees the old ``oldest`` and acks the segment twice.
     - high
     - R1 never picks a context whose run is in R1 or R2.
     - ``count_pipeline`` model; ``test=fanout`` (each segment acked exactly once)
   * - DR-19
     - With TIMEOUT 0 a child that never acks holds the ingress stream of every context.
     - medium
     - None in the design: TIMEOUT 0 turns the timeout off by choice, and the specification states the engine's duty.
     - ``ack_messages`` model (shown with the timeout off); ``test=timeout``
