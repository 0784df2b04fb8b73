Protocol models
===============

The ack and retire protocol is checked with two small Murphi models in ``model/murphi/``, run with
the explicit-state checker Rumur. The message model follows segments, child acks and cumulative acks
as atomic messages and checks ordering, duplicates, flush and the window timeout. The pipeline model
steps the count banks and retire one clock edge at a time and checks the forwarding, the tag read,
the run entries and the holding register. Both models are written from :doc:`spec` and
:doc:`interface` and use their names. ``make model`` builds and runs both. It is not part of CI.

Running
-------

``make model`` translates each model with ``rumur --threads 2``, compiles the generated C with
``-O2 -mcx16`` and runs it with a time limit (``MODEL_TIMEOUT``, 300 s by default). A run passes
only when the checker prints its "No error found" summary. A violated check, a time-out or a crash
fails the target. Output goes to ``build/murphi/``.

The pipeline model has a variant with two contexts, selected with ``CONTEXTS: 2`` at the top of
``count_pipeline.m``. It needs ``MODEL_TIMEOUT=600``.

==================================  ==========  ===========  ========  =======
Model                               States      Rules fired  Run time  Result
==================================  ==========  ===========  ========  =======
``ack_messages``                    3,081,998   21,328,678   76 s      pass
``count_pipeline``                  10,195,420  29,208,465   199 s     pass
``count_pipeline``, two contexts    12,927,202  40,100,117   374 s     pass
==================================  ==========  ===========  ========  =======

The run times are for two threads and leave out the translation and compilation, which take 10 to
20 s for each model.

Message model
-------------

``ack_messages.m`` holds two contexts. Context 0 has two children and 3 segments, context 1 has
either no child or two children and 1 segment. INFLIGHT is 2, so segment 2 of context 0 reuses the
slot and count word of segment 0, and the child window W of context 0 runs over 1 and 2. Every start
combination is checked.

The engine sends SEGMENT, DISABLE, FLUSH and ENABLE packets in any order. A SEGMENT is admitted at I1
against the context window and waits in a two-entry queue that stands for I2 to I4. The head issues
against the child window and, in the same step, writes its count word and arms its slot. A
configuration packet acts only when that queue is empty. The window timeout may fire at any time
while its condition holds (a segment at the head of the stall, in I4 or in I1, and the context's
oldest segment not done), so every TIMEOUT value is covered.

Every lane descriptor that is sent leaves one pending ack. A pending ack can arrive at any later
time, also after its segment has retired or its slot has been reused. The network may lose one ack
and duplicate one, and two acks of one segment may arrive on two ports in the same cycle, where they
are merged (the same child twice included). An ack applies the match, clear and count of A4 and the
done rule of R0 as one step. Retire takes the run from ``oldest`` and sends the cumulative ack in the
same step.

Checks:

* every cumulative ack starts at the context's next unacked segment, so each segment is acked
  upstream exactly once and in order;
* a segment that completes without the aborted flag has had every child it was sent to ack it,
  which also means that a late ack never completes a newer segment;
* ``remaining`` always equals the number of bits set in ``outstanding``;
* a completion only reaches a segment in flight, and a second completion only a flushed one;
* a slot is never issued into while armed or done, and an ack never reads an unwritten word;
* the stream drains: every state in which no rule can fire is the drained state (no packet waiting,
  every admitted segment retired). The state graph has no cycle, so this covers deadlock.

Pipeline model
--------------

``count_pipeline.m`` has one context, INFLIGHT 2, two count banks of one word each and five segments,
so segments 0, 2 and 4 share the word of bank 0 and segments 1 and 3 that of bank 1. The segments
have two, none, one, two and two children. A segment issued while the context is disabled has none
and is aborted.

The two-context variant adds context 1 with a word of its own in each bank and two segments, of one
child and of none, in the other bank order (segment 0 in bank 1, segment 1 in bank 0). It leaves out
disable and flush, because with them the run does not finish within 15 minutes.

Each rule firing of ``clock edge`` is one rising edge. It contains these registers and rules:

* two ack ports with their crossbar register, merging of acks of one segment, one request per bank
  per cycle and round robin between the ports;
* per bank a two-entry ack queue, the issue slot, the arbiter (tag read, then issue, then queue; a
  tag read and an issue write share a slot), the A3 read with forwarding from A4 and A5, the A4
  modify and the A5 write two edges after scheduling;
* the bank memory, which returns a poisoned word when a word is read at the edge it is written;
* the latest completion of each bank, loaded at the edge at which the completion or a childless
  landing sets done;
* the done, aborted and armed bitmaps, ``oldest``, and R0 setting done only in an armed slot;
* the retire stages R1 to R4 in the table below, with ``up_ready`` free in every cycle;
* one disable, flush and re-enable, where the flush waits until no issue write is left in an issue
  slot or in A3 to A5.

=====  ====================================  ==============================================
Stage  Contents                              Leaves
=====  ====================================  ==============================================
R1     one picked run, valid for one cycle   into R3, or into a free R2 entry
R2     three entries (REQUEST, DATA, READY)  into R3, oldest entry first
R3     holding register                      into R4 when R4 is free or ``up_ready`` is high
R4     upstream register                     upstream when ``up_ready`` is high
=====  ====================================  ==============================================

At every edge with the holding register free, R1 picks in round robin a context whose oldest slot is
done and that has no run in R1 or in an R2 entry. In its R1 cycle the run compares its newest
segment, and then its oldest, with the latest completion of the banks. With the newest segment's
tag in hand the run stays whole, with only the oldest's it is cut to that segment, and in both cases
the tag is copied. A run without its tag requests a tag read and enters an entry in REQUEST. The
bank reads the word with its forwarding in the REQUEST cycle, and the tag arrives in the DATA cycle,
after which the entry keeps it in READY. A run with its tag in hand that is not captured enters an
entry in READY.

One run is captured per edge while the holding register is free. The oldest entry in DATA or READY
goes first, and R1's run only when no entry is in DATA or READY. At that edge ``oldest`` moves past
the run and its slots are freed. The model keeps the entries in load order rather than in fixed
places, which only removes their permutations.

Between edges a child may present an ack on a free port, for any descriptor sent at an earlier
edge. Once in a run, port 1 carries a copy of the ack on port 0 in the same cycle (review finding
DR-5). The count word is symbolic. Its tag is the segment number, plus 5 for context 1.

Checks:

* every word that a read returns (ack read or tag read, after forwarding) is not poisoned and equals
  a reference word kept in scheduling order, so no read relies on read-during-write and no read
  misses an earlier request's write;
* the cumulative ack carries the tag of its newest segment (review finding DR-4 and the childless
  case);
* cumulative acks are in order and name every segment once, and a completed segment has all its
  children's acks;
* a completion that reaches R0 in an armed slot belongs to the segment in flight in that slot;
* a run reaches R3 only with the holding register free, starts at ``oldest`` and retires only armed
  and done slots;
* a run that leaves R1 without capture finds a free R2 entry;
* every tag read answers in the DATA cycle of its entry and only then, and at most one bank answers
  in a cycle (the banks share the tag bus);
* drain: once every ack has been presented and ``up_ready`` stays high, every issued segment has
  retired within 20 cycles.

What the models leave out
-------------------------

The full sizes were tried first and cut down to stay under five minutes. The message model with
INFLIGHT 4, or 3 with two contexts, and the pipeline model with INFLIGHT 4 ran past ten million
states without finishing. The pipeline model with two contexts and disable and flush reached 40.1
million states in 15 minutes without finishing (37.6 million with one segment of context 1, and
31.1 million with four segments of context 0). So:

* INFLIGHT is 2 in both models, and the longest run is 2 segments, not 4. The run length limit and
  the aborted-flag split of a run are still exercised.
* The message model does not model cycles, so the timing races of flush against acks in flight are
  left to the pipeline model. It has no CTX_WRITE, no ENABLE with load, no configuration reads and
  no sequence wrap. One ack is lost at most, and one duplicated.
* With one context at most one run is between R1 and R3, and the holding register that is free at
  its pick is still free at its capture, so a run never waits in R2 for the holding register. The
  two-context variant covers runs of both contexts in flight at once, the round robin of R1,
  backpressure on the R2 entries and completions of the other context in the same bank, but not
  disable and flush. Neither variant fills a third entry, so the bound of three entries rests on
  the occupancy argument of the retire unit, in which R1 picks at most one run a cycle and a capture
  follows in every cycle with the holding register free.
* The upstream arbiter against configuration responses is not covered (a configuration response
  winning the ``up_*`` register looks like ``up_ready`` low). The pipeline model leaves out I1 to
  I4: a segment is issued straight into the issue slot when the window allows it, checked against
  the current ``oldest``, which admits a segment earlier than the design can. The children per
  segment are fixed in the order given above. No ack is lost, late duplicates are left to the
  message model, and the window timeout is not modeled.
* The first ack presented in a cycle always takes port 0. The ports are alike but for round robin,
  so this only removes mirror images.

Decisions
---------

The specification leaves some points open. The models settle them as below, and each is a proposed
addition to the specification.

R1 and a run in flight
  R1 must not pick a context while a run of that context is between R1 and R3, and it reads
  ``oldest`` and ``done`` of the context only after that run is captured. Other contexts are picked
  meanwhile. The model lets R1 pick at every edge with the holding register free, except a context
  with a run in R1 or in an R2 entry. The literal reading fails (see Findings), and so does a pick
  that excludes only a run in R1 (see Seeded fault).

Tag in hand
  When the tag is in hand, R1 copies it into the holding register or the R2 entry. The latest
  completion of a bank changes with every completion in that bank, also of other contexts, so it
  must not be read again at R3. With one context and INFLIGHT 2 no second segment is in flight in the
  same bank. The two-context variant fails when R3 reads the tag again (the switch
  ``TAG_FROM_LATEST_AT_CAPTURE``) with "cumulative ack carries another segment's tag" after 329,911
  states. In the trace the childless segment 1 of context 1 has its tag in hand at R1 while the
  holding and upstream registers are full and ``up_ready`` is low, so it waits in READY. Segment 2
  of context 0 then completes in bank 0, and the cumulative ack of context 1 carries tag 2.

Childless issue write
  An issue write with nothing to wait for updates its bank's latest completion when it lands, so
  its tag is in hand at R1.

Issue slot
  I5 may load a bank's issue slot at the edge at which the arbiter schedules the entry in it. The
  issue slot has priority over acks, so I5 never waits more than one cycle for it.

Child window of a disabled context
  The models keep the specification as written: the child window applies to every valid child, also
  of a disabled context. A segment of a disabled context sends nothing, so we propose that it needs
  only the context window. Otherwise, with TIMEOUT 0, the packets DISABLE, SEGMENT, FLUSH of one
  context hang the stream when an ack of an earlier segment is lost (the segment waits in I4 for a
  window that only the flush behind it can free).

Timeout and an idle context
  The timeout counts only while a segment waits. A lost ack of a context that sends no further
  segment never times out, and the engine recovers it with DISABLE and FLUSH, which then wait behind
  nothing. A first version of the message model, which bounded the configuration packets, stopped in
  this state.

Findings
--------

R1 picks a run twice
  With the pick rule read literally ("R1 picks only while the holding register is free"), R1 picks
  again at the edge at which the previous run moves from R1 into the holding register, and still
  sees the old ``oldest``. The pipeline model fails with "run does not start at oldest". Scenario: a
  disabled context gets one segment, which is issued childless and aborted and lands at edge 4.
  R1 picks it at edge 5 with its tag in hand. At edge 6 the run is captured and R1 picks segment 0 a
  second time, so the engine would get two cumulative acks for it. The bench test sends single
  segments of a childless or disabled context with ``up_ready`` high and checks that each segment is
  named once. Fix: the rule under "R1 and a run in flight".

Window timeout off
  With TIMEOUT 0 the message model finds the hang of a failed child: W = 1, child 1 of segment 0 never
  acks, segment 1 waits in I4, segment 2 and the next SEGMENT packet fill the stages behind it, and a
  DISABLE or FLUSH cannot enter. This is the case that the timeout was added for. The specification
  should say that with TIMEOUT 0 a child that never acks can hold the ingress stream of every context.

Every other check passes at the sizes above. In particular no read relies on read-during-write, no
late ack completes a newer segment (the armed check at R0 is enough, because a stale completion
reaches R0 at least one edge before the next issue write to its word lands), and tags are right with
``up_ready`` held low while the window is full.

Seeded fault
------------

To see the pipeline model fail, we moved ``oldest`` and freed the run's slots at the R1 pick instead
of at the capture, and let R1 pick and R2 wait while the holding register was full (the retire order
before review finding DR-4). The model failed after 1.5 million states and 16 s with "cumulative ack
carries another segment's tag". In the trace ``up_ready`` is low. Segment 0 waits in the upstream
register and segment 1 in the holding register. The context is disabled and flushed, which marks
segment 2 done and aborted. R1 picks segment 2, its tag is not in hand, and its slot is freed at once.
Segment 4 is issued into the same word of bank 0 and lands, and when ``up_ready`` rises the tag read
of segment 2 returns tag 4.

With four segments the fault did not show, because both registers must be full before a run waits
for its tag read, so the model was enlarged to five segments. Moving ``oldest`` at the pick alone,
with R1 still waiting for a free holding register, also passed, because the tag read then has the
read port before any new issue write can reach the word. The fault was then removed.

A second fault, the switch ``PICK_BESIDE_ENTRIES``, lets R1 pick a context whose run waits in an R2
entry. The model fails after 1,394 states with "run does not start at oldest". In the trace segment 0
is flushed while its last ack is in A3, so R1 picks it before its completion loads the latest
completion of bank 0, and the run enters an entry for a tag read. R1 then picks segment 0 again. The
first run is captured from DATA and moves ``oldest`` to 1, and the second, whose tag is in hand by
then, is captured at the next edge. The switch is off.
