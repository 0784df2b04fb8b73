armavir-rte specification
=========================

armavir-rte is the replication tree expander of one network port's collective offload engine. The engine
hands it broadcast segment descriptors. For every segment the block looks up the context's spanning tree,
sends one descriptor to each valid child on four 128-bit lanes, counts the children's acks in eight count
banks, and retires finished segments in sequence order as cumulative acks to the engine. It is one flat
level, ``armavir_rte``, in ASAP7 at 1.0 GHz with 18 SRAM macros.

Ports and software-visible registers are listed in :doc:`interface`. This document describes how the block
works, its pipelines and budgets, and the derivations behind the floorplan and the constraints.

Parameters
----------

=============  =======  ===============================================================
Name           Value    Meaning
=============  =======  ===============================================================
``CONTEXTS``   64       collective contexts
``CHILDREN``   8        child slots per context (entries of a context table row)
``LANES``      4        output lanes
``BANKS``      8        count banks
``INFLIGHT``   8        in-flight segments per context (16 is the only other legal value)
=============  =======  ===============================================================

INFLIGHT sets the count-bank depth (``CONTEXTS * INFLIGHT / BANKS`` words, so 64 at 8 and 128 at 16),
the done bitmaps and the largest child window. The plan set 16 and allowed 8 after the first synthesis,
keeping the value whose cell count lies nearer 50,000. The first synthesis gave 62,201 cells at 16 and
49,484 at 8 (``runs/``), so INFLIGHT is 8 and all sizes below are given for 8.
The derivative ``armavir_rte_inflight16`` elaborates the same RTL at 16 (section `Derivative inflight16`_).

Normal operation
----------------

Configuration
~~~~~~~~~~~~~

Software configures a context with packets on the ingress stream. Two tables hold the tree:

* The context table (one ``fakeram7_64x256``) has one 256-bit row per context holding eight 32-bit child
  entries. Entry ``k`` is at bits ``[32k+31:32k]``.
* The parent table (one ``fakeram7_64x28``) has one 28-bit entry per context. It identifies this node to the
  children, so every lane descriptor carries it.

A child entry contains a valid bit, the child's window and its route:

=========  ==========  ===========================================================
Bits       Field       Meaning
=========  ==========  ===========================================================
[31]       valid       the child slot is in use
[30:27]    window_m1   child window W minus one; W runs from 1 to INFLIGHT
[26:0]     route       opaque to the block, copied to the lane descriptor
=========  ==========  ===========================================================

A window above INFLIGHT acts as INFLIGHT.

A row is written whole, because the context table has no bit mask. Software first loads a 256-bit staging
register with four STAGE packets (64 bits each) and then sends CTX_WRITE, which writes the staging register
to the context's row and the packet's 28-bit parent entry to the parent table in the same cycle. CTX_WRITE
also clears the context's eight child-sequence valid flags, so the next segment sent to each child carries
child sequence number 0.

A context is unusable until ENABLE. ENABLE may load the context's first sequence number (see
`Sequence numbers after a reset`_). DISABLE and FLUSH are described under `Disable, flush and the window
timeout`_.

Segments
~~~~~~~~

A segment descriptor names a context, a 32-bit upstream tag and a 32-bit payload. The block gives it the
context's next 16-bit sequence number ``s``. The segment occupies slot ``s mod 8`` of the context until it
retires, and its count entry lives in count bank ``(s + ctx) mod 8`` at word ``ctx``. (At INFLIGHT = 16 the
slot is ``s mod 16`` and the word ``{ctx, s[3]}``.) Each bank therefore holds exactly one slot of every context,
and consecutive segments of one context, as well as contexts that the engine interleaves at the same sequence
number, spread over all eight banks.

The block sends one lane descriptor to every child whose entry is valid. Children are packed onto the
lanes in slot order: with ``n`` valid children, the first four go out together on lanes 0 to ``min(n,4)-1``
and, when ``n > 4``, the rest follow one cycle later on lanes 0 to ``n-5``. So a context with up to four
children issues one segment per cycle and one with five to eight children one segment every two cycles.

Each lane descriptor carries the child's per-child sequence number, which counts the segments sent to that
child of that context. It is kept in the child window tracker, one ``fakeregfile_64x64`` bank per child
slot with one word per context (bits [15:0] hold the next child sequence number, bits [63:16] are written
as zero). The word is read at lookup and written at issue only. A per-context, per-child valid flag in
flops says whether the word holds a number yet. CTX_WRITE and reset clear the flags, and a cleared flag
makes the child start at 0.

Windows
~~~~~~~

Two windows bound a context's segments in flight. ``oldest`` is the sequence number of the context's
oldest segment that has not retired, and ``next`` the number that the next admitted segment gets.

* The context window is INFLIGHT: a segment is admitted only while ``next - oldest < 8`` (modulo ``2**16``).
  Otherwise it waits in I1.
* A child window W applies to each valid child: segment ``s`` is issued only while ``s - oldest < W`` for
  every valid child. Otherwise the segment waits in I4.

Both stalls hold the whole segment pipeline in order, because segments leave in stream order. The context
window makes sure that a slot and a count word are never reused before their segment has retired.

Acks and counting
~~~~~~~~~~~~~~~~~

A child acknowledges each descriptor on one of the four ack ports with the context, the context sequence
number and its child slot. Any port can carry any child. At issue the segment's count entry is written with
the count of children sent, the bitmap of their slots, the full sequence number and the upstream tag:

=========  ==============  =====================================================
Bits       Field           Meaning
=========  ==============  =====================================================
[63:60]    remaining       children that have not acked, 0 to 8
[59:52]    outstanding     bitmap of child slots that have not acked
[51:36]    seq             full context sequence number of the segment
[35:32]    zero            written as zero
[31:0]     tag             upstream tag from the segment descriptor
=========  ==============  =====================================================

An ack is applied by one read-modify-write of its count word. The ack matches only when the word's ``seq``
equals the ack's sequence number and its child's bit is set in ``outstanding``. A matching ack clears the
bit and lowers ``remaining`` by one, and the segment completes when ``outstanding`` reaches zero. Every
other ack (stale, from the future, for a child that was not sent, or a duplicate) is dropped, increments
the ack error counter and leaves the word unchanged.

Acks that name the same context and sequence number in one cycle are merged first. Each child bit counts
once, and each copy of a child bit after the first in one cycle counts one error. So two ports carrying
the same child's ack for one segment in one cycle lower the count by one and raise the error counter by one.

Retire
~~~~~~

Retire keeps two flop bitmaps per context, ``done`` and ``aborted``, one bit per slot, and an ``armed``
bitmap that says the slot's issue write has landed in its count bank. Every cycle it picks one context
whose oldest slot is done (round robin over the 64 contexts) and takes the run of consecutive done slots
from ``oldest``, at most four and all with the same aborted flag. It sends one cumulative ack upstream that
names the newest segment of the run, its tag, the run length and the aborted flag, and it moves ``oldest``
past the run. Up to four segments therefore retire per cycle, in sequence order, the way a processor's
completion buffer retires finished instructions ("Evaluation of the PowerPC 620 microprocessor", section
"The PowerPC 620 Microprocessor", complete stage).

The tag of the newest segment comes with its completion when the run ends on the segment that has just
completed. Otherwise retire reads the tag from the count bank. When the newest tag of the run is not in
hand but the oldest segment's is, the run is cut to that one segment, so a segment that completes after
its younger neighbours never waits for a tag read. (Example: segments 1 and 2 complete, their banks then
complete segments of other contexts, and the last ack of segment 0 arrives. Segment 0 retires alone with
its own tag and segments 1 and 2 follow with a tag read.)

Pipelines
---------

Cycle numbers count rising edges of ``clk``. An event "at edge n" is registered by that edge.

Segment pipeline
~~~~~~~~~~~~~~~~

=====  =======================  =============================================================
Stage  Name                     Work
=====  =======================  =============================================================
I0     skid                     two-entry skid buffer on ``in_*``; ``in_ready`` is registered
I1     decode and admission     opcode and context decode; context window check; ``next`` read
                                and incremented (back-to-back segments of one context forward it)
I2     table address            read address to the context table, the parent table and all
                                eight child banks (word = context); a CTX_WRITE writes here instead
I3     table read               macro read (218 ps, 240 ps with the 10% derate); data registered
I4     window check, packing    child windows against ``oldest``; valid children packed onto lanes;
                                child sequence numbers taken from the bank word, from the flag, or
                                forwarded from I5 and the write in flight
I5     issue                    lane buffers loaded; child-bank writes; count-bank issue write queued
=====  =======================  =============================================================

Each lane has a two-entry output buffer, so ``laneN_ready`` only reaches the buffer and never the
pipeline's stall logic in the same cycle. A half of a segment leaves I5, loading the lane buffers, only
when every lane it needs has a free entry. The child-bank writes and the count-bank issue write go with the
first half, and the second half keeps the child sequence numbers of the first. I5 also waits while the
target count bank's issue slot is taken. The slot always drains in the cycle after it fills, because the
issue write outranks queued acks and can share a slot with a tag read, so in practice I5 never waits on
it.

The child banks are read at I2 and written at I5, so a segment of the same context that is up to three
segments behind in the pipeline takes the child sequence numbers from the later stages.

Configuration packets pass through the same pipeline. A packet enters I2 only when I2 to I5 are empty and
the next packet enters I2 only after it has left I5. Configuration is rare, so the few cycles lost do not
matter, and every configuration packet takes effect exactly between the segments before and after it in
the stream. A table write therefore never races a lookup.

Ack pipeline
~~~~~~~~~~~~

=====  =======================  =============================================================
Stage  Name                     Work
=====  =======================  =============================================================
A0     port skid                two-entry skid buffer per ack port; ``ackN_ready`` is registered
A1     crossbar                 bank ``(seq + ctx) mod 8`` and word ``{ctx, seq[3]}``; acks of one
                                segment merged; one request per bank per cycle, ports in round robin
A2     transport                request register at the bank (head of its two-entry queue)
A3     bank read                read port address launched at the end of A2; data back 240 ps
                                after the edge; forwarding from A4 and A5
A4     modify                   match, clear, count; new word and completion registered
A5     bank write               write port writes the new word
=====  =======================  =============================================================

An ack accepted at edge n has its count word written at edge n + 5, so the bound of 6 cycles is met with
one cycle spare. No stage may be added to cover distance, so the floorplan keeps the crossbar between the
ack pins and the count banks.

The write port of a count bank belongs to the requests scheduled two cycles earlier. A request scheduled
into A3 at edge e writes at edge e + 2. An issue write is a write-only request in the bank's single issue
slot, scheduled by the same arbiter: it takes a pipeline slot but not the read port. The arbiter of each
bank takes, in this order: a retire tag read for the read port, then the issue slot, then the head of the
ack queue. A tag read and an issue write may share one slot. When the queue is empty a request goes from
A2 straight into A3, so the queue adds no cycle.

Every count word has a written flag in flops, set by its first issue write and cleared by reset. An ack
to a word that has not been written since reset is a mismatch, so the undefined contents of a fresh SRAM
never reach a count.

Forwarding: a read of a word at edge e sees the result of every request to that word scheduled before it.
The words written at edges e + 1 (from A4) and e (from A5) are taken from the pipeline, because the bank
itself returns an undefined word when a word is read in the cycle it is written. Ack requests whose match
fails do not write.

Retire pipeline
~~~~~~~~~~~~~~~

=====  =======================  =============================================================
Stage  Name                     Work
=====  =======================  =============================================================
R0     done set                 completions from A4 set ``done``; an issue write with nothing to
                                wait for sets ``done`` when it lands
R1     pick                     one context with its oldest slot done; run length; tag in hand?
R2     run entries              three entries; a tag read when the run's newest tag is not in
                                hand (two cycles); a run waits here for the holding register
R3     hold                     cumulative ack captured in the holding register; ``oldest`` moves
                                and the run's slots are freed in this cycle
R4     upstream                 ``up_*`` output register, shared with configuration read data
=====  =======================  =============================================================

Each count bank keeps its latest completion (context, sequence number, tag). The tag is in hand when the
run's newest segment is that bank's latest completion.

R1 picks in every cycle in which the holding register is free, and never a context whose run is in R1 or
R2, so it always sees ``oldest`` and ``done`` after the previous run of that context has been captured. A run
spends one cycle in R1. If the holding register does not take it there, it moves to a free R2 entry, where it
reads its tag in two cycles when the tag is not in hand and then waits until the holding register takes it.
Meanwhile R1 goes on picking other contexts, so a tag read costs latency but no throughput. The holding
register takes the oldest waiting entry first and the run in R1 last. R1 picks at most one run a cycle, and a
run is captured in every cycle in which the holding register is free and some run has its tag, so at most
three runs are past the pick and three entries are enough. Tag reads of one bank may come in consecutive
cycles, one a cycle.

R1 copies a tag that is in hand into the run's entry, because the bank's latest completion can change before
R3. An issue write that completes a segment at landing (no child, or aborted) also becomes its bank's latest
completion. ``oldest`` moves, and the slots become reusable, in the cycle in which the run is captured in the
holding register. Backpressure on ``up_*`` therefore never lets a new segment overwrite the count word of a
tag that is still to be sent.

Latency without contention, with ``up_ready`` high:

* last child ack accepted at edge n, completion at n + 4, done at n + 5, pick at n + 6, hold at n + 7,
  ``up_valid`` from n + 8 and the upstream ack accepted at edge n + 9. That is 9 cycles against the bound
  of 10. A run that needs a tag read takes 2 cycles more, and only happens for segments whose older
  segments had not retired when their last ack arrived, to which the bound does not apply.

Upstream arbiter
~~~~~~~~~~~~~~~~

The ``up_*`` register takes either the retire holding register or the one-entry configuration response
register. The configuration response wins, because at most one is outstanding and it is rare; a
cumulative ack then waits one cycle. The order between a configuration read response and the cumulative
ack of a segment that was sent before the read packet is free.

Special cases
-------------

Contexts without children
~~~~~~~~~~~~~~~~~~~~~~~~~

A segment of a context with no valid child sends nothing. Its issue write still goes to the count bank
with ``remaining`` 0, and the segment is marked done when that write lands, so it retires in order with
its tag from the write. A segment is never marked done before its issue write has landed, because retire
may read the tag from the word.

Disable, flush and the window timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Disable stops sending, not counting. A segment of a disabled (or never enabled) context is still admitted
and numbered, needs a context-window slot like any other, sends nothing, and completes at issue with the
aborted flag, so the engine gets a cumulative ack for it. Child windows apply only to enabled contexts, so
such a segment never waits in I4. Acks of segments that were issued before the
disable still count, and those segments retire normally.

FLUSH on a disabled context marks each of its armed (issued, landed and not retired) slots done and sets
the aborted flag of those that were not done already. Before it acts, the flush waits in I5 until no issue
write is left in any count bank's issue slot or pipeline, so every issued segment is armed. FLUSH on an
enabled context is refused and counted as a configuration error. Late acks for flushed segments are
handled as in `Late and stale acks`_.

A context whose child never acks would otherwise hold the segment pipeline for ever, and the DISABLE and
FLUSH packets that clear it would queue behind the stalled segment. The window timeout prevents this. It
counts the cycles in which the segment at the head of the stall (in I4 on a child window, or in I1 on the
context window) waits while its context's oldest segment is not done. When it reaches the TIMEOUT setting
the block disables that context and flushes it as above, and the timeout counter increments. The count
starts again from zero whenever the waiting segment moves or another segment becomes the head of the stall,
it pauses while the context's oldest segment is done, and it does not run while a timeout flush is pending
or, for a wait in I1, while a configuration packet is in I2 to I5. A segment whose first half has already
left I4 finishes normally. The waiting
segment and every later segment of that context then complete as aborted without being sent, so the
stream always drains. Waiting on the upstream channel (oldest segment done but not yet retired) does not
count. TIMEOUT 0 turns the timeout off. The engine must then never let a child fail silently, because a segment
waiting on that child's window holds the ingress stream of every context, and the DISABLE and FLUSH that
would clear it queue behind it.

Late and stale acks
~~~~~~~~~~~~~~~~~~~

Sequence numbers run on and are never restarted by the block, so a late ack always names a number that is
no longer in flight, or a count word that holds another number. Three checks drop it:

* at A4, the word's ``seq`` differs or the child bit is clear (error counted, no write);
* at R0, a completion sets ``done`` only in a slot that is armed. The slot's armed bit is set when the
  issue write lands and cleared at retire. A completion read before the next segment's issue write was
  scheduled therefore never reaches that segment;
* a completion of a flushed slot that is still waiting to retire finds ``done`` set and changes nothing.

The ack error counter counts one for each child bit of an ack that does not lower the count of a live
segment. That covers a mismatched word, a bit that is already clear, each further copy of a bit in the
cycle, and every ack to a segment that is no longer live because it was flushed or has retired: an ack
that matched its word at A4 counts when R0 finds its slot not armed or already done, whether or not it
completed the word. Such an ack may still update the stale word, which nothing reads again before the next
issue write. So four late acks to a flushed segment count four errors. A completion that lands at the same
edge as a flush of its context is taken by the flush, so the segment retires as aborted and the ack is not an
error.

Sequence numbers after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset clears ``next`` and ``oldest`` of every context to 0, so old acks from before the reset could match
new segments. ENABLE with its load bit set therefore loads ``next`` and ``oldest`` with the packet's first
sequence number. After a reset the engine must pick first sequence numbers far enough from the old range
that no outstanding ack can match (for example, 32768 away from any number that it used before). The load
is refused, and counted as a configuration error, while the context has segments that have not retired.

Configuration against traffic
-----------------------------

=================================================  =========================================================
Requests that meet                                 Outcome
=================================================  =========================================================
CTX_WRITE and segments of the same context          segments before the packet use the old row, segments
                                                    after it the new row; child sequence numbers restart at 0
DISABLE and segments                                segments after the packet complete as aborted
FLUSH and acks in flight                            acks that land before the flush count; the rest find the
                                                    slot done or free and are dropped
CTX_READ or STATUS_READ and segments                the read sees the state after every earlier packet
ENABLE with load and segments in flight             refused, configuration error
Configuration response and cumulative ack           response first; order against acks of earlier segments
                                                    is free
=================================================  =========================================================

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer with asynchronous clear.
A registered distribution tree of two stages carries the synchronized reset to every other flop, which
resets synchronously. While the tree output is high every flop is held in reset. Every valid and ready
output is gated by the synchronizer's output, which clears at once when ``rst_n`` falls, and by a port
enable flop that is set one cycle after the tree releases the logic. So:

* no port accepts a transfer from the moment ``rst_n`` falls,
* every valid and ready output is low at power-up, before the clock runs, while ``rst_n`` is low,
* outputs stay low until the logic behind them has left reset. With ``rst_n`` rising between edges 0 and
  1, ``in_ready`` and ``ackN_ready`` rise after edge 5 and the first transfer can happen at edge 6.

The minimum reset length is 8 rising edges of ``clk`` with ``rst_n`` low. The tree reaches every flop by the
third edge, so 8 leaves margin. A reset clears every flop: contexts are disabled, ``next`` and ``oldest`` are
0, the done, aborted and armed bitmaps, child valid flags, count-word written flags, queues, lane buffers and
counters are clear. The SRAMs are not reset; their contents are unusable until configuration writes them and
the flags and armed bits make stale words harmless.

In ``test_mode`` the synchronizer is bypassed, so that scan controls the reset.

Modes
-----

=========  ===========  =============================================================
Mode       Clock        Use
=========  ===========  =============================================================
func       1.0 ns       normal operation, ``test_mode`` and ``scan_en`` low
shift      10 ns        scan test at 100 MHz, ``test_mode`` high, ``scan_en`` high to shift and low to capture
=========  ===========  =============================================================

Every flop but the two synchronizer flops is a scan flop, in 16 chains balanced within one flop, from
``scan_in[i]`` to ``scan_out[i]``. The scan ports exist in the RTL with ``scan_out`` tied low. The chains
are first stitched by place after the first global placement, and stitched again along the clock tree once
it is built: the tree is walked depth first from the clock pin, the flops of one leaf follow each other,
and a chain passes to a sibling leaf under the same parent before it moves further up the tree. A shift
path then joins two flops of one leaf, whose clocks share everything but the last wire, so it meets hold
on the flop's own clock-to-output delay, without hold cells. Clock gates take ``scan_en`` as their test
enable, so every register is clocked during shift.

The tester runs both shift and capture at 100 MHz, so the shift mode times every path at 10 ns with
``scan_en`` free: the shift paths into the scan inputs, the switch of ``scan_en`` through its buffer tree
to about 12,500 scan flops and every clock gate's test enable, and the functional paths of the capture
cycle. Only ``test_mode`` is held, at 1.

Clocking
--------

There is one clock, ``clk``. Clock gates are ASAP7 integrated clock gates behind the ``clock_gate``
wrapper. They gate every macro clock pin by that pin's access (the macros' Liberty charges every clock
edge, so 34 free-running macro clock pins would draw about 91 mW), the pipeline stage registers, the
per-context state groups, the done bitmaps and the lane buffers.

Each macro port has one access signal in its wrapper (``access`` for a table, ``read_enable`` and
``write_enable`` for a register file), and the port is accessed in a cycle when that signal is high at the
rising edge of ``clk`` that ends the cycle. The signal drives both the port's clock gate and its enable pin
(``ce_in``, ``ren_in`` or ``wen_in``). In func mode the port's clock pin therefore rises once in a cycle with an
access and not at all in a cycle without one, and the enable pin is high exactly in the cycles with an access.
The testbench checks both pins of every macro port in every cycle after the reset has reached every flop.

The clock tree is held to a transition of 65 ps at every pin (buffers, gates, register and macro clock
pins) at every corner in both modes. Sign-off's bar is 60 ps at the clock pins at TT. On this tree the
transitions at SS are about 1.25 times those at TT, so 65 ps at SS keeps every pin near 52 ps at TT, with
8 ps left for what extraction of the routed tree adds. A pin at 65 ps is also well inside the range of the
flops' timing tables (up to 320 ps), and it keeps the tree's own insertion delay low. The
constraints set the limit with ``set_max_transition -clock_path``, the tree builder aims at it at SS, and
the project's skew check reads the transition at every pin of the tree at SS, TT and FF in both modes.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup is closed at SS (0.63 V, 100 C)
and hold at SS and FF, with 5% OCV on cells and nets. The macro Liberty views are typical only (0.7 V,
25 C), so the constraints derate the macros by 10% and every macro timing or power figure is an
estimate. Every macro input needs 50 ps of hold at every corner.

The uncertainty and the OCV stand for the silicon; the layout's hold repair needs a margin of its own
only for its wire estimate. The repair runs on the estimate after the clock tree and after global
routing, and once more on extracted parasitics after routing, where it repairs only the endpoints that
miss. Its margin is therefore how much worse extraction finds the endpoints that the repair works on:
on the release 1.0 layout (run r11), of the 2,048 endpoints within 15 ps of the hold limit at FF on the
global route's estimate, extraction found 99% within 2.56 ps of the estimate or better, the worst
5.33 ps worse. The margin is 2.6 ps, that 99th percentile rounded up to 0.1 ps (``make hold-margin``
derives it afresh on any layout); the 1% beyond it is left to the repair on extracted parasitics.

The figure moves from layout to layout, so we take it again on each release's layout and keep 2.6 ps while
the repair on extracted parasitics leaves every end met:

=====================================  ==============  ===============  ===========  ===================
Layout                                 ends in 15 ps   99th percentile  worst        sign-off hold, FF
=====================================  ==============  ===============  ===========  ===================
release 1.0 (r11)                      2,048           2.56 ps          5.33 ps      +9.5 ps
release 1.1 (r13)                      1,425           5.23 ps          6.17 ps      +1.9 ps
release 1.2, 1.0 GHz (r16)             1,900           4.07 ps          5.32 ps      +1.3 ps
1.1 GHz grade (r16, r17)               1,272           1.19 ps          4.01 ps      +4.1 ps
compact outline (r23)                  1,559           5.16 ps          8.05 ps      +1.6 ps
release 1.11, 1.0 GHz (r36)            1,347           2.74 ps          5.79 ps      +4.5 ps
release 1.11, 1.1 GHz grade (r36)      1,568           3.41 ps          7.42 ps      +2.8 ps
release 1.11, derivative (r36)         1,006           2.63 ps          4.19 ps      +4.4 ps
release 1.11, compact outline (r36)    1,397           3.01 ps          11.68 ps     +3.7 ps
=====================================  ==============  ===============  ===========  ===================

The derivative uses 2.6 ps, and its release 1.11 layout derives 2.7 ps (run r36). The grade uses 4.3 ps,
derived on release 1.7's candidate layout (run r29), and its release 1.11 layout, built with it, derives 3.5 ps
(run r36). The 1.0 GHz block uses 4.6 ps, derived on the placement of release 1.8's candidate (run r31), and so
does the compact outline. Their release 1.11 layouts, built with it, derive 2.8 ps and 3.1 ps (run r36).
Release 1.3's grade layout needed 1.2 ps, the derivative's 3.0 ps and the compact outline's 2.9 ps (5.2 ps in
r23). Release 1.2's 1.0 GHz layout would take 4.1 ps,
but a higher margin buys little there: a trial with 5.3 ps on release 1.1 (run r12) put in 860 hold cells
in place of 607 for 14 ps less setup slack, and one with 3.9 ps on the grade (run r16) put in 1,231 in
place of 1,105 for 1.4 ps more hold slack at FF.

Each macro clock pin sits behind its own clock gate. In the grade and the derivative, as in the 1.0 GHz
block's layouts before release 1.10, the gate's clock input is taken two levels up the clock tree from where
the tree builder balanced it, so the macros are clocked ahead of the registers: on the release 1.1 layout (run
r13) their mean clock arrival is 27.8 ps (SS), 20.0 ps (TT) and 15.6 ps (FF) before the flops' mean, and up to
58.6 ps (SS) for the gates moved furthest. A gate is not moved where its clock pin would take more than 50 ps
of slew, so that the tree keeps its 65 ps limit. Their inputs' 50 ps of hold then costs few delay cells, and
their read paths, which limit the clock, gain the same time; the write and address paths into the macros have
the most setup slack of any paths in the block and pay it. A macro input that still misses hold gets one delay
cell beside its pin, the smallest that meets the margin.

The slew bound on a move is the tree builder's own aim, so a gate can stay where the tree put it for a
few ps of slew on one net, and its macro's inputs then need hold cells, about one a bit (run r16). Where a
move misses the bound, the driver of the gate's new net may take up to ``macro_clock_upsize`` larger sizes
to carry it. The 1.1 GHz grade and the derivative use two. On release 1.2's layouts two took the grade's macro
hold cells from 694 to 74 and the 1.0 GHz block's from 571 to 79, with 20 ps more setup slack (run r16).

In place of those moves the flow can give the macro clock gates a tree of their own (``macro_clock_tree``,
``flow/macro_tree.tcl``): the gates stay off the register tree while it is built, then take a tree from the
clock port built for the least spread, and the register tree's root takes BUFx12f delay cells until the macro
pins' mean arrival leads the registers' mean by the given time. The macros' lead then no longer depends on the
nets that the register tree puts above their gates, and the tree builder no longer balances the gates' 60 ps
from gate to macro pin against the registers. On release 1.8's block placement, with a lead of 60 ps, it gave
1,125 clock buffers in place of 1,232, the flops 22.7 ps apart at SS and 519 hold-repair cells (run r33).

The 1.0 GHz block and the compact outline use it, with a lead of 60 ps (``macro_clock_tree 60``). The block's
routed layout gives, with sign-off's parasitics (``make macro-clock``, run r36):

==========================================  ==================  ==================
Clock arrival, ps                           SS                  FF
==========================================  ==================  ==================
12,719 registers (53 spare flops)           258.1 to 287.9      147.1 to 168.1
registers' mean                             274.6               157.0
34 macro clock pins                         190.7 to 225.4      106.7 to 129.3
macro pins' mean                            209.9               119.6
macros' lead, mean to mean                  64.7                37.4
==========================================  ==================  ==================

The clock port drives the two roots, the register tree's first delay cell and the macro tree's root buffer,
both BUFx12f, over some 6.1 fF of wire, 9.5 to 10.6 fF in all at SS, and the Liberty view's ``clk`` pin
carries that load. A macro clock gate's enable is launched from the register tree and captured on the gate's
own clock, some 60 ps earlier at SS. The worst of the 34 enables keeps +118.0 ps of setup at SS (child bank 7's
read gate, from the I4 stage) and +503.8 ps at FF, against +45.6 ps for the block's worst path. In the compact
outline the macros lead the registers by 61.6 ps at SS and 36.3 ps at FF (``make macro-clock OUTLINE=compact``,
run r36).

Port budgets
~~~~~~~~~~~~

==============  ======  ===========  ======================================================
Interface       Edge    Delay        Reason
==============  ======  ===========  ======================================================
``in_*``        west    400 ps       collective engine beside the block; ``in_ready`` too
``up_*``        west    400 ps       same engine; ``up_ready`` too
``laneN_*``     east    550 ps       transmit scheduler across the die; ``laneN_ready`` too
``ackN_*``      south   500 ps       receive pipelines; ``ackN_ready`` too
``scan_*``      north   shift only   tester, 3,000 ps in and out at 10 ns; hold kept
==============  ======  ===========  ======================================================

The statement gives one delay per interface, and we apply it to the handshake signal running the other way as
well, because that wire crosses the same distance. Every input but ``up_ready`` is registered in its first
stage. ``up_ready`` reaches retire's clock gates and per-context registers through the free signals of the
upstream and holding registers and retire's capture and pick. Every output comes from a register, and each
port path has the clock period less its budget: 600 ps for the west edge, 450 ps for the lanes and 500 ps for
the acks. Ports are driven by ``BUFx4_ASAP7_75t_L``; the west and south ports and ``scan_out`` carry 5 fF and
the lanes 10 fF.

In the shift mode every port but ``rst_n`` and ``test_mode`` is timed against ``clk`` for the tester: the
scan ports, ``scan_en`` and, for the capture cycle, the functional ports. We give the tester 3,000 ps of the
10 ns cycle at each end. That covers the tester's own skew (up to 1 ns), the chip's pad buffers and the
wiring from the pads to the block at SS (up to 1.5 ns), and the part of the chip's clock tree ahead of
the block, which the mean arrival at the registers does not include (up to 0.5 ns). Inputs change no earlier
than the clock edge at the registers, so the minimum input delay is 0 and hold is checked at every input,
as it is for outputs with a minimum output delay of 0. The block keeps 7,000 ps for each port path, far
more than the longest of them (the ``scan_en`` tree) needs. ``rst_n`` keeps its 7,000 ps bound without a
hold check, as an asynchronous input held steady by the tester through a shift or capture.

Cycle budgets
~~~~~~~~~~~~~

============================  ========  ========  =====================================================
Path                          Bound     Planned   Stages
============================  ========  ========  =====================================================
ack to count written          6         5         A0 to A5
last ack to upstream ack      10        9         A0 to A4, R0, R1, R3, R4 (R2 only for a tag read)
============================  ========  ========  =====================================================

Speed grades
------------

The block has a second configuration, ``armavir_rte_1100mhz``, for a faster bin of the NIC. It is the same
RTL, bench, die (176.796 x 136.890 um), pin order, macro places and abstract LEF, closed at 1.1 GHz with its
own constraints, flow settings, placement and clock tree. Its figures differ from the 1.0 GHz block's in
three ways only.

===================================  ====================  ====================  ==============================
Figure                               1.0 GHz               1.1 GHz grade         Reason
===================================  ====================  ====================  ==============================
``clk`` period in func               1.000 ns              0.909 ns              the bin
``in_*`` and ``up_*`` budget         400 ps                364 ps                40% of the period
``laneN_*`` budget                   550 ps                500 ps                55% of the period
``ackN_*`` budget                    500 ps                455 ps                50% of the period
macro full-load power, single port   2.0 mW                2.2 mW                scales with the clock
macro full-load power, 1R1W          3.0 mW                3.3 mW                scales with the clock
===================================  ====================  ====================  ==============================

The neighbours on each edge close at the same clock as the block, so each keeps its share of the period
and the port budgets scale with it. The macros' power scales with their access rate, which is the clock's,
and the power and IR-drop figures take it. Everything else is the 1.0 GHz block's: the uncertainties (30 ps
setup, 8 ps hold), the 5% OCV and the 10% derate of the typical-only macro views, the corners, the shift
mode at 100 MHz with its 3,000 ps tester budgets, the 65 ps clock-path transition, the layers, the 2% IR
limit, the throughput and latency goals in cycles, and the outline. The grade's constraints are
``constraints/armavir_rte_1100mhz_func.sdc`` and ``constraints/armavir_rte_1100mhz_shift.sdc``, and its flow
settings are those of ``flow/settings.tcl`` with the overlay ``flow/settings_1100mhz.tcl``, which sets only what
the grade changes.

Derivative inflight16
---------------------

The derivative ``armavir_rte_inflight16`` keeps the planned 16 segments in flight per context, for NICs whose
receive paths keep more segments outstanding. It is the RTL of the 1.0 GHz block elaborated at INFLIGHT = 16,
with the 1.0 GHz block's bench, constraints, clock, modes and port budgets, in an outline, floorplan and layout
of its own. Its sign-off level carries the same name (``make signoff DERIVATIVE=inflight16``).

====================================  ==========================  ==========================
Item                                  1.0 GHz block               derivative
====================================  ==========================  ==========================
count banks                           8 ``fakeregfile_64x64``     8 ``fakeregfile_128x64``
count-bank words per context          one                         two (word ``{ctx, seq[3]}``)
done, aborted and armed bitmaps       64 x 8                      64 x 16
retire window and run mask            8 slots                     16 slots
largest child window                  8                           16
macro area                            5,385 um2                   5,764 um2
====================================  ==========================  ==========================

Elaboration. The top's ``INFLIGHT`` parameter takes its default from the macro ``ARMAVIR_RTE_INFLIGHT``, which
is 8 unless the compile defines it. Sign-off elaborates the top from the design description, which carries no
parameters, and the locked bench instantiates ``armavir_rte`` as written, so a thin top of another name would
need a bench of its own. The derivative's design description (made by the Makefile in
``build/armavir_rte_inflight16/design.json``) defines the macro as 16 and lists the 128x64 register file among
the macros, and the flow passes ``INFLIGHT=16`` to synthesis. Without the define the elaboration is the 1.0
GHz block's, which run r21 showed by building the final DEFs of the 1.0 GHz block and the grade of that time
byte for byte as released.

Outline. Synthesis at 16 gave 63,033 cells (against the estimate of about 63,000) and 9,042 um2 of standard
cells by the LEF. By the floorplan rule the core is (9,042 + 5,764) / 0.56 = 26,439 um2, 185.39 um wide at
1.3 to 1, rounded to 3,433 sites and 528 rows:

============  ===========  ============  ===========
Outline       Width (um)   Height (um)   Area (um2)
============  ===========  ============  ===========
Core          185.382      142.560       26,428
Die           189.702      146.880       27,863
============  ===========  ============  ===========

The starting utilization is 56.0% and the die stays under the 28,500 um2 that the derivative's limits allow.
The outline is frozen with the derivative's settings (``flow/settings_inflight16.tcl``).

Floorplan. The macro rows, pin edges, pin layers and pin order are the 1.0 GHz block's, and every channel
width follows from the same rule on the wider die: both rows' channels are 23.70 um (21.12 um in the 1.0 GHz
block), and the count row, 33.6 um tall, still fits under the tables, 10 um above the south edge. Each
interface's pins are spread over its stretch of the longer edges (:doc:`floorplan`, section Pins). The grid
keeps its pitches. A 128x64 bank draws the same 3 mW as a 64x64 one over a taller macro, whose M4 supply
rails stand twice as close, so the M5 macro straps at 2.16 um cross 88 rails in place of 37, and the M7 straps
over each bank keep their 4.32 um pitch for the same current. The spare grid is 10 by 8 where the 1.0 GHz pitch
gave 9 by 7 and 52 clusters, under 1% of the derivative's placed cells, and the context table's keep-out
band moves with the table (x 174.5 to 179.5, y 65.0 to 113.8 um).

Two settings exist for the derivative alone. The 128x64 register file's M4 supply rails end 48 nm inside its
pin edge, half as far in as the 64x64's, so a via dropped onto one of its pins breaks the M4 spacing rules to
them. An M5 keep-out 0.06 um to either side of each 128x64 pin edge makes the router reach those pins along
M4 (run r19). At 16 slots each context's retire registers number 64, and the tree builder hangs a gated
branch's leaf buffers straight on its gate, so where a context's registers stand in two places the gate
drives both wires. A clock gate already at the largest size whose loads see more than 50 ps on the
placement's estimate hands its farther group of loads to a ``BUFx4`` beside it (four gates, run r19).

Constraints. ``constraints/armavir_rte_inflight16_func.sdc`` and ``_shift.sdc`` are the 1.0 GHz block's, with
the 128x64 register file among the typical-only macros that get the 10% derate.

Results, from the whole sign-off of run r36:

=====================================  ======================  ======================  =========================
Figure                                 1.0 GHz block (r36)     derivative (r36)        derivative's target
=====================================  ======================  ======================  =========================
setup slack, func, SS                  +45.6 ps                +34.8 ps                at least 0
highest clock at SS                    1.048 GHz               1.036 GHz               reported
hold slack, func, SS / FF              +13.3 / +4.5 ps         +20.5 / +4.4 ps         at least 0
shift, setup / hold                    +3,597 / +4.5 ps        +3,633 / +4.4 ps        at least 0
port registers from the mean, SS       16.5 ps                 22.2 ps                 at most 50 ps
clock-pin slew, TT                     35.9 ps                 37.5 ps                 at most 60 ps
worst clock-tree pin, SS               60.4 ps                 57.4 ps                 at most 65 ps
standard-cell power, TT                13.28 mW                13.80 mW                at most 16.8 mW
of which clock tree / leakage          3.79 / 0.10 mW          4.17 / 0.12 mW          reported
static drop, VDD / VSS                 0.97% / 0.92%           1.02% / 0.91%           at most 2%
SLVT share                             1.4%                    1.5%                    at most 28%
hold-repair cells                      838                     361                     at most 2,000
spare cells, share of final cells      689, 1.1%               1,014, 1.4%             1.0 to 1.5%
largest register-to-cluster distance   20.6 um                 19.6 um                 at most 25 um
cells in the final layout              59,960                  73,469                  reported
=====================================  ======================  ======================  =========================

The highest clock is the period less the worst setup slack at SS: 1 / (1.000 - 0.0348) ns. Both
configurations are set by a count bank's forwarding select ``a4_write`` into its read-modify-write register
``a4_data[63]`` (bank 3 in the 1.0 GHz block, bank 7 in the derivative). The derivative is placed at a density
of 0.62 with the 1.0 GHz block's settings from before release 1.10, and with the hold margin of 2.6 ps: on the
derivative's layout the 99th percentile of the estimate against extraction is 2.63 ps (1,006 ends within
15 ps, run r36), and the repair on extracted parasitics leaves sign-off's hold at FF at +4.4 ps. At 0.65 its
global route ended 5 tracks over at the stage, 3 of them among the retire's in-flight flags and pick registers
(run r36).

Compact outline
---------------

The compact outline ``armavir_rte_compact`` recovers die area, since die cost sets the NIC's area budget. It is
the 1.0 GHz block as it stands, the same RTL at INFLIGHT = 8, macros, constraints, pin edges, pin layers, pin
order and port budgets, in a smaller outline with a floorplan and layout of its own. Its sign-off level carries
the same name (``make signoff OUTLINE=compact``), and its settings are ``flow/settings.tcl`` with the overlay
``flow/settings_compact.tcl``.

Outline. The floorplan rule at 1.3 to 1 on the frozen synthesis (7,423 um2 of cells, 5,389 um2 of macros)
gives two candidates. The aim was 64%, kept only if its global route ended without overflow. Three attempts at
64% ended 9 to 17 tracks over (run r22), and three more with the read-modify-write loop at its banks 21, 5 and
6 tracks over (run r26), so the outline is 62%:

=====================  ===========  ============  ===========  ===================
Outline                Width (um)   Height (um)   Area (um2)   Starting use
=====================  ===========  ============  ===========  ===================
64% core (not taken)   161.298      124.200       20,033       64.0%
64% die (not taken)    165.618      128.520       21,285
Core                   163.890      126.090       20,665       62.0%
Die                    168.210      130.410       21,936       saves 2,266 um2
=====================  ===========  ============  ===========  ===================

The die is 21,936 um2 against the 1.0 GHz block's 24,202 um2, 9.4% less, and within the 21,950 um2 that its
limits allow. At 64% the last track moves between the middle band, the context table's edges (only M6 crosses
a table) and the ack strip under the count row as each is relieved.

Floorplan. At 126.09 um the released east column, parent table below the context table, does not fit, so the
parent table stands beside the context table on its west side (:doc:`floorplan`, section Macros). Both macro
rows keep the full width, with channels of 19.40 um, and the count row runs under the context table, 10 um
above the south edge. The count channels must be at least 14 um (two 6 um guides and two halos), so the
floorplan stops rather than pack the row if the arrangement ever changes back. The lane pins keep 54.8 um of
the east edge, the 1.0 GHz block's stretch, down from the context table's top. The grid keeps its pitches,
and its macro grids follow the macros, so every macro keeps its straps: the parent table its M6 straps at 2.16
um and M5 at 1.08 um, every bank its M7 straps at 4.32 um. The spare grid is 9 by 7 (pitch 19 um), where the
1.0 GHz pitch gave 47 clusters and 1.07% of the placed cells, and the keep-out band along the context table's
pin edge follows the placed table (``spare_keepouts_context``: 1 um inside its pin edge to 4 um outside, 1 um
beyond its bottom and top). As in the 1.0 GHz block, no cluster stands in the middle of the channel between
count banks 1 and 2 (x 38.3 to 57.7, y 24.0 to 36.0 um), where a cluster among bank 1's read-modify-write loop
left the global route one track over (run r36). The strip under count bank 4 is not kept out.

Each count bank's read-modify-write stage (the A3 to A5 registers, 272 a bank) stands in its guide in front of
the bank's pins, since the scan swap keeps each new scan flop in its old flop's group. No register is more
than 12 um from its bank's pin edge (``make rmw-distance OUTLINE=compact``), so the read and write data no
longer cross the count row (run r25). With the loop at its banks the middle band filled while the child-row
channels stayed thin, so the channels are held to 70% during global placement, not 55%, the east strip to 55%,
and the placer aims at a density of 0.70. The global route ends one track over on one gcell edge at the stage,
in the strip under count bank 4 beside the M5 strap, and is clean after the stage's repair and in the route
stage's own run (run r36, ``signoff/pending``).

Flow. The compact outline takes the 1.0 GHz block's settings: the read-data guide beside the context table,
the macro clock gates on a tree of their own 60 ps ahead of the registers (section Clocking) and the hold
margin of 4.6 ps. Placement and repair price power at 2, not 3 as in the block, because at 3 the global route
ended 6 tracks over at the stage (run r36). The ECO reads the port delays after its extraction.

Constraints. ``constraints/armavir_rte_compact_func.sdc`` and ``_shift.sdc`` are the 1.0 GHz block's.

Results, from the whole sign-off of run r36:

=====================================  ======================  ======================  =========================
Figure                                 1.0 GHz block (r36)     compact (r36)           compact target
=====================================  ======================  ======================  =========================
setup slack, func, SS                  +45.6 ps                +43.7 ps                at least 0
highest clock at SS                    1.048 GHz               1.046 GHz               reported
hold slack, func, SS / FF              +13.3 / +4.5 ps         +17.2 / +3.7 ps         at least 0
shift, setup / hold                    +3,597 / +4.5 ps        +3,673 / +3.7 ps        at least 0
flops' skew, SS                        30.9 ps                 26.8 ps                 at most 45 ps
port registers from the mean, SS       16.5 ps                 13.9 ps                 at most 50 ps
clock-pin slew, TT                     35.9 ps                 37.1 ps                 at most 60 ps
worst clock-tree pin, SS               60.4 ps                 60.2 ps                 at most 65 ps
standard-cell power, TT                13.28 mW                13.64 mW                at most 13.2 mW
of which clock tree / leakage          3.79 / 0.10 mW          4.08 / 0.10 mW          reported
static drop, VDD / VSS                 0.97% / 0.92%           0.92% / 0.92%           at most 2%
SLVT share                             1.4%                    1.7%                    at most 28%
hold-repair cells                      838                     475                     at most 1,000
spare cells, share of final cells      689, 1.1%               676, 1.13%              1.0 to 1.5%
largest register-to-cluster distance   20.6 um                 21.8 um                 at most 25 um
read-modify-write registers > 12 um    none (worst 6.3 um)     none (worst 6.3 um)     none
utilization, start / final             56.0% / 64.5%           62.0% / 71.3%           reported
global-route overflow at the stage     none                    1 track on 1 edge       none
=====================================  ======================  ======================  =========================

The highest clock is 1 / (1.000 - 0.0437) ns, set by count bank 4's macro read into its read-modify-write
register ``a4_data[63]``, an estimate because it runs through a macro. Both configurations draw more
standard-cell power than the 13.2 mW target, and the compact outline's global route ends one track over at the
stage, so those rows stand open in ``signoff/pending``. Detailed routing is clean in both.

Memories
--------

==================  =======================  =====  ==============  =========================
Group               Macro                    Count  Ports           Used by
==================  =======================  =====  ==============  =========================
Context table       ``fakeram7_64x256``      1      single port     lookup, configuration
Parent table        ``fakeram7_64x28``       1      single port     lookup, configuration
Child banks         ``fakeregfile_64x64``    8      1R1W, mask on   lookup read, issue write
Count banks         ``fakeregfile_64x64``    8      1R1W, mask on   acks, issue, retire
==================  =======================  =====  ==============  =========================

At INFLIGHT = 16, in the derivative, the count banks are ``fakeregfile_128x64``. The macro area is 5,385 um2 at
INFLIGHT = 8 (5,764 um2 at 16). Every macro sits behind a wrapper in ``rtl/``
that also holds the clock gates of its clock pins. The simulation models are the project's own, in
``tb/models/``. A read returns the word at the read edge. A read of a word that is written at the same edge
returns X, so any reliance on read-during-write shows in simulation. Each model records its writes for
the testbench, which measures "count written" from the count-bank models and never from inside the design.

Floorplan
---------

The outline is a rectangle of about 1.3 to 1, wide side east to west, sized for 56% starting utilization
(standard-cell area after synthesis plus macro area, over the core area). With ``A_cells`` from synthesis
and 5,385 um2 of macros, the core area is ``(A_cells + 5385) / 0.56``, width ``sqrt(1.3 * area)`` and
height ``width / 1.3``, rounded to the site and the row.

The RTL was frozen at commit fefbb37, and the outline with it. The synthesis of that RTL gave 7,423 um2 of
cells, so the core is (7,423 + 5,389) / 0.56 = 22,879 um2. The frozen outline is:

============  ===========  ============  ===========
Outline       Width (um)   Height (um)   Area (um2)
============  ===========  ============  ===========
Core          172.476      132.570       22,865
Die           176.796      136.890       24,202
============  ===========  ============  ===========

The core sits 2.16 um inside the die on every side. Later RTL changes need a reason from a sign-off report,
the review table or a failing test, and the floorplan keeps this outline. Every released layout of the 1.0 GHz
block and the grade, release 1.11's included (run r36), stands in it with the pin order of
``flow/pin_order.txt``, and the committed abstract view ``views/armavir_rte.lef`` is the same for all of them.

Macros keep orientations R0, MY, MX or R180, because their pins sit on M4 along the west edge of each
master, which is its long edge for all but the parent table. The data flow sets the first placement:

* the eight child banks in a row along the north edge, in back-to-back pairs whose pin edges face
  channels at least 12 um wide;
* the context table on the east side below that row, mirrored so its pins face east, with the parent table
  below it; the lookup, packing and lane buffers in a strip of about 12 um along the east edge;
* the eight count banks in a row in the south, in back-to-back pairs, lifted off the south edge by a strip
  that holds the ack port registers and the crossbar's first stage; each bank's read-modify-write logic
  is guided to its pin edge;
* ingress, configuration, per-context state, the done bitmaps and retire in the west half of the middle
  band, next to the ``in_*`` and ``up_*`` pins.

Pins on the east and west edges use M4 and M6, and on the north and south edges M5 and M7. Each interface's
pins are spread evenly, in bit order, over the part of the edge that faces its logic, and neighbouring bits
alternate between the two layers. Packed at the least pitch on one layer, the 128 ``in_data`` pins took
12 um of the west edge and crowded the tracks behind them. Every macro has a halo. No blockage stands in
the finished layout, but during global placement the channels of the child row and the east strip, which
carry the child banks', the tables' and the lanes' pins, are held to a share of the placer's aim (70% for the
channels and 55% for the strip in the 1.0 GHz block, the grade and the compact outline, and 55% for both in the
derivative), so that the
logic around them does not take the tracks those pins need.

Release 1.7 rebuilt the 1.0 GHz block and the 1.1 GHz grade in this outline with each count bank's
read-modify-write registers held at its pin edge and the macro clock step bounded, in three attempts each (run
r29). Neither layout met every target, so neither was released. The block's global route ended one
track over after repair in the best attempt, at the context table's pin edge, where only M6 crosses the table.
The grade's best layout met every target but the hold-repair cells (1,462 against 1,000): bounded to keep the
flops' skew within 45 ps, the macro clock step left most macros balanced with the registers, and their inputs
took delay cells.

Release 1.8 guided the context table's read data to the strip beside its read-data pins (``table_read_guide``):
each bit's only load, the I4 register's reset gate, stands there, so no read-data net crosses the table's edge
(run r31). The grade, whose strip is 14 um wide and whose macros move 1.8 um west, takes the guide with the
registers at their banks, the macro clock step bounded at 40 ps and the tree builder's bound at 30 ps. The
1.0 GHz block takes the guide, the registers at their banks, a spare keep-out between count banks 1 and 2
(x 40.0 to 61.1, y 24.0 to 36.0 um), the child-row channels at 70% and the east strip at 55% during global
placement, and the macro clock gates on a tree of their own (section Clocking), in this frozen outline and pin
order. In release 1.11's layouts (run r36) the global route of the block and of the grade is clean at the
stage. Signals route on M1 to M7. The power grid has M1 and M2
rails, M5 and M6 straps, sparse M7 straps that join M6 to M8, and M8 and M9 straps that carry power only.
The block's supply pins are its M9 straps.

The macros draw most of the current (about 96 of 111 mW on the workload, each 1R1W bank about 7 mA), so the
grid is densest above them. M8 straps are 1.6 um wide at a 5.4 um pitch and M9 straps 1.6 um at 10.8 um, since
neither carries signals. Core M7 straps stay 21.6 um apart to spare the signal tracks, but over each bank the
macro grid adds M7 straps at 4.32 um (8.64 um over the context table), so the current reaches M8 within about
2 um of M6. The parent table is only 6 um tall and sat under a single M6 strap, so it gets its own M6 straps
at 2.16 um and M5 macro straps at 1.08 um. Static IR drop must stay within 2% of the supply on each rail, with
2 mW added for each single-port macro and 3 mW for each 1R1W macro.

Spare cells
-----------

The layout carries spare cells in its base layers, so that a fault found after the base layers are made can
be mended in metal alone (``flow/spares.tcl``, settings in ``flow/settings.tcl``). They sit in clusters of 13
cells. The 1.0 GHz block's release 1.11 layout has 53 clusters, 689 cells in all, 1.1% of the 59,960 cells of
the final layout, and every register lies within 20.6 um of a usable cluster (run r36). Each cluster holds:

==========  ===================  =====  ==================================================================
Kind        Cell                 Count  Why
==========  ===================  =====  ==================================================================
flop        ``SDFHx1``           1      the design's own scan flop, for a new or a repaired register
buffer      ``BUFx4``            1      strong enough to drive across a cluster's reach of 25 um, or to
                                        split a load; the netlist's own repair buffers are BUFx2 to BUFx6f
XOR         ``XOR2x1``           1      compares and parity, the one function the others build only from
                                        three or four cells
AND-OR      ``AO21x1``           1      an enable or a set term ahead of an existing input: the netlist's
                                        AND-OR cells (AO21, AO32, AO221 ...) are its most used after INV
OR-AND      ``OA21x2``           1      a clear or a qualifying term, the dual of AO21
NAND        ``NAND2x1``          2      the general gate of a small patch
NOR         ``NOR2x1``           2      the netlist's most used two-input inverting gate (2,152 cells)
inverter    ``INVx1``            2      polarity, the netlist's most used cell (10,532)
tie high    ``TIEHIx1``          1      holds the NAND inputs; a constant 1 for a fix
tie low     ``TIELOx1``          1      holds every other input; a constant 0 for a fix
==========  ===================  =====  ==================================================================

Every spare input is on a tie net of its own cluster (``spare_cNN_hi`` or ``spare_cNN_lo``), so a fix only
rewires, and no output drives anything. The tie nets are routed on M2 and M3 only, so that taking an input
off its tie trims those layers and no other. The cells are LVT, named ``spare_cNN_<kind>[_k]``, fixed, and
``dont_touch`` (the flops aside, which the tree builder must be free to connect); the repairs and the ECO
stage neither use nor move them.

The clusters are placed before global placement, on a grid of 21.5 by 22 um moved off the macros and their
halos, so that every point of the standard-cell area lies within 22.5 um (Manhattan) of a cluster's centre;
that leaves 2.5 um for the extent of a cluster and of a register within the 25 um that each register may be
from a cluster with a free flop and a free gate of each kind. Three boxes where global routing is tight hold
none: the band along the context table's east pin edge (x 161.6 to 166.6 um, y 55.0 to 103.8 um), the strip
under count bank 4 beside the grid's M5 strap at x = 99.8 um (x 96.0 to 104.0, y 2.16 to 11.2 um), and, since
release 1.10, the middle of the channel between count banks 1 and 2 (x 40.0 to 61.1, y 24.0 to 36.0 um), where a
cluster stood among bank 1's read-modify-write loop and the global route ended one track over (run r31). A
cluster that the grid puts in a box moves out of it, and a point of the area that is then out of cover gets a
cluster of its own (at x = 43.20, y = 21.60 um in the block).
``make spare-report`` prints the counts by kind, the cluster places and the largest distance from a register
to a usable cluster on the final layout (``make spare-report-placed`` on the placed one); it fails on a
layout without spares, on a spare of another master or not fixed, and on a register out of reach
(``tests/cases/spare_report_none``, ``tests/cases/spare_report_far``).

Clock. Each spare flop sits on a clock-tree leaf, so that a fix can use it without touching the tree. The
flops stay off the clock net while the tree is built, and each then joins the leaf of its nearest register:
the tree neither balances them nor reaches out to the clusters. As sinks of the tree builder, the 52 flops
drew 0.066 mW themselves; on their neighbours' leaves, 0.018 mW (trial layouts, run r14). So a spare flop is
clocked like the registers around it, gated or not: ``build/armavir_rte/cts/spare_clocks.txt`` lists each
flop's leaf, and a fix that needs another clock for its register takes a cluster whose flop has it.
A flop with its clock pin tied off would leave the clock pin unclocked, which the constraint checks of the
flow and of sign-off reject.

Scan. The spare flops are in no scan chain: their SI, SE and D sit on the low tie. The 16 chains, their
balance (791 or 792 flops in the 1.0 GHz block, run r36) and the pin order stay as they were, and the scan
checks of the flow, of the floorplan and of the shift simulation pass over the ``spare_c*`` flops by name. A
spare flop taken into service by a fix is therefore a register without scan access, which the fix's record
must state.

Sign-off's structure check lists nothing for the spares: their outputs are left unconnected rather than on
nets without loads, so it finds no unread or constant net among them. The equivalence checks pass over them,
since nothing reads them.

A fix is a change list for ``flow/eco_drill.tcl`` (``eco/README.rst``): it puts spares into service by
rewiring them, adds, removes, moves and resizes no cell, and routes only the touched nets with every other
net held. Run r15 made a reset-value change and a new register with its read path this way on release 1.2's
layout, on M1 to M3 and V1 and V2 alone, and run r35 made the same change on release 1.10's layout with a
change list of its own. That drill runs at commit c6bbe35, and no drill has been made on release 1.11's
layouts.
