armavir-rte interface
=====================

Every data interface is valid/ready. A transfer happens at a rising edge of ``clk`` at which valid and ready
are both high. Every valid and ready output comes from a register, gated only by the reset mask, and all are
low while ``rst_n`` is low and until the logic behind them has left reset (see the specification, section
"Reset"). A valid output, once high, stays high with its data unchanged until the transfer happens. A
neighbour may lower its valid without a transfer, and only transfers count.

Ports
-----

====================  =====  ======  ======================================================
Port                  Dir    Width   Meaning
====================  =====  ======  ======================================================
``clk``               in     1       clock, 1.0 GHz in func, 100 MHz in shift
``rst_n``             in     1       asynchronous reset, active low, minimum 8 cycles
``in_valid``          in     1       ingress packet valid
``in_ready``          out    1       ingress packet ready
``in_data``           in     128     segment descriptor or configuration packet
``up_valid``          out    1       upstream word valid
``up_ready``          in     1       upstream word ready
``up_data``           out    64      cumulative ack or configuration read data
``laneN_valid``       out    1       lane N descriptor valid, N = 0 to 3
``laneN_ready``       in     1       lane N descriptor ready
``laneN_data``        out    128     lane N descriptor
``ackN_valid``        in     1       ack port N valid, N = 0 to 3
``ackN_ready``        out    1       ack port N ready
``ackN_data``         in     64      child ack
``scan_en``           in     1       scan shift enable, also the clock gates' test enable
``test_mode``         in     1       bypasses the reset synchronizer
``scan_in``           in     16      scan chain inputs
``scan_out``          out    16      scan chain outputs (low in the RTL, stitched in layout)
====================  =====  ======  ======================================================

Ingress packets
---------------

``in_data[127:124]`` is the opcode and ``in_data[123:118]`` the context. Bits not listed are ignored.

======  ============  ====================  ===================================================
Code    Packet        Fields                Action
======  ============  ====================  ===================================================
0x0     SEGMENT       [95:64] tag,          admit and send to every valid child
                      [31:0] payload
0x1     STAGE         [97:96] pair k,       staging register entries 2k+1 and 2k
                      [63:0] two entries    (entry 2k in [31:0])
0x2     CTX_WRITE     [27:0] parent entry   staging register to the context's row, parent entry
                                            to the parent table, clear the child valid flags;
                                            the staging register keeps its contents
0x3     CTX_READ      [99:96] item          item 0 to 7: child entry; item 8: parent entry
0x4     ENABLE        [16] load,            enable; with load, set ``next`` and ``oldest``
                      [15:0] first seq
0x5     DISABLE                             disable
0x6     FLUSH                               flush a disabled context
0x7     STATUS_READ   [99:96] item          see the status items below
0x8     SET_TIMEOUT   [15:0] cycles         window timeout, 0 is off
======  ============  ====================  ===================================================

Codes 0x9 to 0xF, a CTX_READ item above 8, a STATUS_READ item above 5, FLUSH of an enabled context and
ENABLE with load on a context with segments that have not retired are configuration errors: the
configuration error counter increments and nothing else changes, except that a read still returns a
response, with data 0.

Status items
~~~~~~~~~~~~

====  =====================================================================================
Item  Data [31:0]
====  =====================================================================================
0     context state: [31] enabled, [20:16] segments not retired (``next - oldest``), [15:0] ``next``
1     [15:0] ``oldest`` of the context
2     [15:0] ack error counter (whole block)
3     [15:0] window timeout counter (whole block)
4     [15:0] configuration error counter (whole block)
5     [15:0] TIMEOUT setting
====  =====================================================================================

The counters saturate at 65535 and are cleared only by reset. TIMEOUT is 4096 after reset. Bits that an
item does not list read as zero.

Without contention, a STATUS_READ of item 2 includes an ack's error as listed below. A read taken k edges
after an ack transfers on ``in_valid``/``in_ready`` k rising edges after the ack transfers on
``ackN_valid``/``ackN_ready``, and a later read includes the error too.

* A read taken one edge before an ack with a repeated child bit already includes that error.
* A read taken two edges after an ack to a word that does not match already includes it.
* A read taken three edges after an ack that matches the word of a flushed segment already includes it.

A late ack to a segment that retired without a flush, or whose slot holds a newer segment, does not match
its word.

Upstream words
--------------

===========  ===================  ===================================================
Bits         Cumulative ack       Configuration response
===========  ===================  ===================================================
[63:62]      2'b01                2'b10
[61]         aborted              opcode [61:58] of the read packet
[60:59]      run length minus 1
[58:53]      context              (context at [57:52])
[52:37]      newest sequence      [51:48] item, [47:32] zero
[36:32]      zero
[31:0]       newest tag           read data
===========  ===================  ===================================================

A cumulative ack for run length ``r`` and newest sequence number ``s`` retires segments ``s - r + 1`` to
``s`` of the context, every one completed (aborted 0) or every one aborted (aborted 1). Each segment is
named by exactly one cumulative ack, and the acks of one context come in sequence order.

Every CTX_READ and STATUS_READ gives exactly one response, in packet order.

Lane descriptors
----------------

=============  ===================  ==================================================
Bits           Field                Source
=============  ===================  ==================================================
[127:101]      route                child entry [26:0]
[100:73]       parent               parent table entry
[72:67]        context
[66:51]        sequence             context sequence number
[50:48]        child slot           0 to 7
[47:32]        child sequence       per-child sequence number
[31:0]         payload              segment descriptor [31:0]
=============  ===================  ==================================================

For a segment with ``n`` valid children, lane ``i`` of the first group carries the ``i``-th valid child in slot
order; with ``n > 4`` the second group follows on lanes 0 to ``n - 5``. On each lane, descriptors leave in
segment order. Lanes are independent: one lane may run ahead of another by up to its two buffer entries.

Ack words
---------

=========  ==========  ============================
Bits       Field       Meaning
=========  ==========  ============================
[63:58]    context
[57:42]    sequence    context sequence number
[41:39]    child       child slot 0 to 7
[38:0]     ignored
=========  ==========  ============================

Requests that meet
------------------

=====================================================  ===========================================================
Case                                                   Outcome
=====================================================  ===========================================================
Acks for one segment on several ports in one cycle     merged; each child bit counts once; each copy of a child
                                                       bit after the first in one cycle counts one error
Same child's ack on two ports in one cycle             count drops by one, one error
Acks to one count word in consecutive cycles           each sees the previous result (forwarded); both count
Ack for a child bit that is already clear              dropped, one error, word unchanged
Ack with a sequence number not in flight               dropped, one error
Several acks to one bank in one cycle                  served one per cycle; ports in round robin; order free
Ack, issue write and retire tag read on one bank       tag read first on the read port; issue write before queued
                                                       acks; an ack never sees a word older than an earlier
                                                       request's write
Late ack to a flushed or retired segment               dropped, one error for each child bit
Configuration packet and segments                      takes effect between the segments before and after it
Configuration response and cumulative ack              response first; order against earlier segments free
Window full and ``up_ready`` low                       the segment waits; the timeout does not count
Issue writes and acks on one bank, every cycle         issue writes first; the bank's acks wait while issue writes
                                                       keep coming (at most one a cycle), so the latency bound holds
                                                       only without such contention
=====================================================  ===========================================================

Latency
-------

Without contention and with ``up_ready`` high, an ack accepted at edge n has its count word written at edge
n + 5, and the last child ack of a segment whose older segments have retired gives its upstream ack at edge
n + 9. The bounds are 6 and 10 cycles.

Throughput
----------

One segment per cycle for contexts with up to four children, one per two cycles with five to eight, when
the lanes are ready and the acks spread over the banks. Four acks per cycle when they spread over the banks.
