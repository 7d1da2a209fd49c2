Niobrara-RTE interface
======================

This document gives everything that is seen at the ports of ``rte_top`` and
``rte_slice`` and at the AHB-Lite registers, with the outcome wherever two
requests meet on one address or resource. The design behind it is in the
specification.

Top ports
---------

Every data port is a flip-flop at the boundary. ``sch_ready``, ``an_ready``,
``pe_valid`` and ``ret_valid`` are their flip-flop ANDed with the
synchronized core reset, which falls with ``rst_n`` and rises two ``clk``
edges after it. ``ahb_hreadyout`` is its flip-flop ORed with the inverted
``hresetn``, and ``ahb_hresp`` is its flip-flop ANDed with the synchronized
fabric reset, which falls with ``hresetn`` and rises two ``hclk`` edges after
it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserts asynchronously
   * - ``hclk``
     - in
     - 1
     - 
     - fabric clock for AHB-Lite, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low, asserts asynchronously
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in capture and shift, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in shift
   * - ``scan_in``
     - in
     - 51
     - ``clk``, bit 50 ``hclk``
     - chain inputs, ``10s+k`` feeds chain ``k`` of ``u_slice<s>``, 40 to 49
       the top's ``clk`` chains, 50 its ``hclk`` chain
   * - ``scan_out``
     - out
     - 51
     - as ``scan_in``
     - chain outputs, same numbering
   * - ``sch_valid``
     - in
     - 1
     - ``clk``
     - descriptor offered
   * - ``sch_ready``
     - out
     - 1
     - ``clk``
     - descriptor taken in a cycle with ``sch_valid``
   * - ``sch_desc``
     - in
     - 96
     - ``clk``
     - descriptor, PSN in bits 23:0, bits 95:24 carried untouched
   * - ``sch_ctx``
     - in
     - 10
     - ``clk``
     - destination context
   * - ``pe_valid``
     - out
     - 1
     - ``clk``
     - descriptor for the packet engine
   * - ``pe_ready``
     - in
     - 1
     - ``clk``
     - packet engine takes it
   * - ``pe_desc``
     - out
     - 96
     - ``clk``
     - descriptor as received on ``sch_desc``
   * - ``pe_ctx``
     - out
     - 10
     - ``clk``
     - its context
   * - ``pe_replay``
     - out
     - 1
     - ``clk``
     - 1 if the descriptor comes from a replay, also for a descriptor held
       back and never sent before, and for one that waited at the merge
       until its context's replay ended (see Latency)
   * - ``an_valid``
     - in
     - 1
     - ``clk``
     - ACK or NACK offered
   * - ``an_ready``
     - out
     - 1
     - ``clk``
     - ACK or NACK taken
   * - ``an_code``
     - in
     - 2
     - ``clk``
     - 0 ACK, 1 NACK (CRC), 2 NACK (resource), 3 reserved
   * - ``an_psn``
     - in
     - 24
     - ``clk``
     - PSN acknowledged (ACK) or first missing (NACK)
   * - ``an_ctx``
     - in
     - 10
     - ``clk``
     - context
   * - ``ret_valid``
     - out
     - 1
     - ``clk``
     - retire record offered
   * - ``ret_ready``
     - in
     - 1
     - ``clk``
     - NIC takes it
   * - ``ret_desc``
     - out
     - 96
     - ``clk``
     - the full stored descriptor
   * - ``ret_ctx``
     - out
     - 10
     - ``clk``
     - its context
   * - ``ret_error``
     - out
     - 1
     - ``clk``
     - 1 if the descriptor was flushed or returned unsent in the error
       state, 0 if acknowledged
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data, valid in the cycle that ends an OKAY read

Slice ports
-----------

Every slice port is on ``clk`` and is a flip-flop inside the slice. The top
drives every slice input from a flip-flop and captures every slice output in
one. ``ctx`` fields are the local context ``c[9:2]``. A pulse is high for one
cycle per event.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - raw core reset pin, synchronized inside the slice
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - chain ends, unread and tied low in the RTL
   * - ``rec_valid``
     - in
     - 1
     - a record or a marker
   * - ``rec_marker``
     - in
     - 1
     - 0 record, 1 marker answering this slice's clear request
   * - ``rec_sent``
     - in
     - 1
     - record: 1 sent by the merge, 0 held back. Marker: 1 applied, 0
       rejected
   * - ``rec_ctx``
     - in
     - 8
     - context of the record or marker
   * - ``rec_desc``
     - in
     - 96
     - descriptor of a record
   * - ``ack_valid``
     - in
     - 1
     - ACK or NACK for this slice (never code 3)
   * - ``ack_code``
     - in
     - 2
     - 0, 1 or 2
   * - ``ack_psn``
     - in
     - 24
     - PSN
   * - ``ack_ctx``
     - in
     - 8
     - context
   * - ``ack_abort``
     - in
     - 1
     - 1 on every NACK, the top has loaded one of the slice's two abort
       registers with its context
   * - ``rpl_valid``
     - out
     - 1
     - replay head into the top's buffer, one credit taken
   * - ``rpl_ctx``
     - out
     - 8
     - its context
   * - ``rpl_desc``
     - out
     - 96
     - its descriptor
   * - ``rpl_credit``
     - in
     - 1
     - pulse, one top buffer entry freed (taken or discarded by the merge),
       RPL_BUF (5) credits at reset
   * - ``rpl_active``
     - out
     - 1
     - a replay has been picked to start, or a context is being replayed
       or is draining (status only, the top does not use it)
   * - ``rpl_active_ctx``
     - out
     - 8
     - that context
   * - ``rpl_hold``
     - out
     - 1
     - the walk of the context on ``rpl_ctx`` has reached its tail or sent 16
       heads, so the top holds new descriptors of it at the merge
   * - ``rpl_abort_ack``
     - out
     - 1
     - pulse, answers one ``ack_abort``
   * - ``crd_entries``
     - out
     - 2
     - entries freed this cycle, 0 to 2
   * - ``crd_ack``
     - out
     - 1
     - pulse, one ACK queue slot freed
   * - ``crd_record``
     - out
     - 1
     - pulse, one record or marker has left the slice's append queue
   * - ``crd_backlog``
     - out
     - 1
     - the retire walker has fallen behind the ACKs while the slice is ahead
       of 34 descriptors in 64 cycles, so the top takes no descriptor for
       this slice on ``sch_``
   * - ``ret_valid``
     - out
     - 1
     - retire record into the top's buffer, one credit taken
   * - ``ret_ctx``
     - out
     - 8
     - its context
   * - ``ret_desc``
     - out
     - 96
     - the stored descriptor
   * - ``ret_error``
     - out
     - 1
     - 1 for a flushed descriptor
   * - ``ret_credit``
     - in
     - 1
     - pulse, one top retire entry freed, RET_BUF (5) credits at reset
   * - ``blk_set_valid``, ``blk_set_ctx``
     - out
     - 1, 8
     - time-out, set the blocked bit
   * - ``blk_clr_valid``, ``blk_clr_ctx``
     - out
     - 1, 8
     - clear request, at most one outstanding until its marker
   * - ``cfg_tick``
     - in
     - 1
     - pulse every TICK + 1 unstalled cycles
   * - ``cfg_timeout``, ``cfg_backoff``, ``cfg_jitter``, ``cfg_retry``
     - in
     - 4 each
     - configuration copies (time-out and retry never 0)
   * - ``cfg_resume``
     - in
     - 1
     - pulse, leave the error state of ``cfg_resume_ctx``, from the
       RESUME register of this slice's contexts
   * - ``cfg_resume_ctx``
     - in
     - 8
     - context of the resume, stable from the pulse until the next
       RESUME write
   * - ``evt_timeout``
     - out
     - 1
     - pulse per context time-out
   * - ``evt_flush``
     - out
     - 1
     - pulse per descriptor retired with ``ret_error`` high
   * - ``evt_drop``
     - out
     - 1
     - pulse per ACK or NACK dropped outside its window

The top starts with ENTRIES free-entry credits, ACK_QUEUE (8) ACK credits and
REC_QUEUE (16) record credits for each slice. Every record and every marker
sent on ``rec_`` takes a record credit. The credit, blocked-vector, abort and
marker rules are in the specification.

Valid and ready
---------------

A transfer happens on a rising ``clk`` edge where valid and ready are both
high. Once valid is high, it stays high with its data unchanged until the
transfer. Ready may rise and fall in any cycle, whatever valid does. The
design's ready outputs do not depend on its valid inputs within a cycle, and
its valid outputs do not depend on ``pe_ready`` or ``ret_ready`` within a
cycle. The only exception to the holding rule is a core reset, which drops
``pe_valid`` and ``ret_valid`` at once.

``an_ready`` falls while the ACK register and the 39 places behind it are
full, or while they hold three NACKs. They fill only with ACKs and NACKs whose
slices have no ACK credit, NACKs whose slices have both abort registers
loaded, and those that wait behind them in the order of their slices. Those
of another slice pass them.
``sch_ready`` falls when the ingress's two-entry port register is full. That
happens while the descriptor at its head waits for a free-entry credit of its
slice, or while the descriptor ahead of it waits at the merge for a record
credit or a marker of its slice, for a replay head that wins the cycle, or for
room in a full egress queue, or while it is held during its context's replay
(see Latency). While a replay holds the new descriptors of its context,
``sch_ready`` also falls in the cycle after one of them is taken, and stays
low while it is held.

``sch_ready`` also stays low, from the cycle after an offer, while the
offered descriptor belongs to a slice whose retire walker has fallen behind
its ACKs, until that walker has caught up. One such descriptor can be taken
in a cycle in which ``sch_ready`` was already high. The specification's
*Credits* section says when a slice reports this.

Order and loss
--------------

The scheduler numbers the descriptors of each context consecutively, modulo
2^24. It may start a context at any PSN once every descriptor of it has come
back on ``ret_``.

Every descriptor taken on ``sch_`` leaves on ``pe_`` at least once, unless it
is flushed first, and leaves on ``ret_`` exactly once, acknowledged or
flushed. On ``pe_`` a descriptor
never overtakes an older one of its context, except that a replay restarts the
context's stream at the head or at a NACK's PSN. Duplicates on ``pe_`` after a
replay are allowed. On ``ret_`` the descriptors of a context leave in PSN
order, and the order between contexts is free. A descriptor with ``ret_error``
high was flushed after RETRY replays without progress, or was taken while its
context was in the error state and never sent.

Error state
-----------

A flush puts its context in the error state. The receiver still expects the
first flushed PSN, so the context can deliver again only after you restart
both ends. While the context is in the error state:

* every descriptor of the context taken on ``sch_`` is returned on ``ret_``
  with ``ret_error`` high, in PSN order, and never appears on ``pe_``,
  normally within one tick (TICK + 1 unstalled cycles) of reaching its slice;
* every ACK and NACK of the context is dropped and counted in CNT_DROP;
* the context has no time-out, backoff or replay.

To leave the state, stop offering descriptors of the context, wait until every
descriptor of it that you offered has come back on ``ret_``, agree a starting
PSN with the receiver and give it to the scheduler, then write the context's
number to RESUME. Every descriptor of the context that you offer after the
write has ended is sent, from that PSN on. The first ones may leave with
``pe_replay`` high, because the context drains through a replay while its
blocked bit is cleared.

A RESUME write for a context that is not in the error state has no effect,
and neither has one for a context with a descriptor still outstanding in its
slice. The context then stays in the error state and returns what you offer
with ``ret_error`` high, so you can see it and write RESUME again.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Path
     - Typical
     - Bound
   * - ``sch_`` transfer to ``pe_`` transfer, new descriptor, unblocked
       context, empty egress queue, ``pe_ready`` high, and every descriptor
       taken before it has a free entry in its slice
     - 4 cycles (``pe_valid`` in cycle 4)
     - 9 cycles
   * - NACK ``an_`` transfer to the last descriptor of its context entering
       the egress queue, the NACK's own replay excepted
     - 3 cycles
     - 6 cycles
   * - ACK to ``ret_``
     - not bounded
     - none
   * - ``pe_`` transfer of a context's first sent descriptor, on an empty
       egress queue, to the first later descriptor of the context that its
       time-out holds back, unstalled cycles
     - (TIMEOUT - 1) x (TICK + 1) + 16 to TIMEOUT x (TICK + 1) + 17
     - between (TIMEOUT - 1) x (TICK + 1) + 16 and TIMEOUT x (TICK + 1) + 25
   * - resource NACK to its replay, ticks
     - 
     - min(15, BACKOFF.base << exponent) plus 0 to BACKOFF.jitter, at most 15

The NACK bound is stated at the egress queue's input, which a testbench sees
through a probe on the queue's write. Cycle 1 starts at the ``an_`` transfer
edge.

The 9-cycle bound also holds for a descriptor that arrives as the replay of
its context ends. Such a descriptor either finds its context still blocked,
and then leaves with ``pe_replay`` high, or leaves with ``pe_replay`` low
within the bound. A blocked descriptor leaves with the replay, or, when it
arrives as the replay reaches its end, waits at the merge until the replay has
ended and leaves as its last. Descriptors of its context that wait behind it
in the ingress leave the same way. Once the replay has sent 16 descriptors, a
new descriptor of its context also waits at the merge until two more replayed
descriptors of its slice have entered the egress queue, and ``sch_ready``
stays low meanwhile. A descriptor of another context therefore waits on
``sch_`` only for those, never for the rest of the replay, and a context that
gets a descriptor every cycle, or every other cycle between descriptors of
other contexts, still leaves its replay.

A time-out is seen at the ports when a new descriptor of the context is held
back although no NACK came. It leaves only with the replay, with
``pe_replay`` high. The time-out of a first send starts with that
descriptor's ``pe_`` transfer when it leaves an empty egress queue. Count a
later descriptor of the context at the cycle in which it would leave
``pe_``, four cycles after its ``sch_`` transfer. When no ACK or NACK of the
context arrives, a descriptor counted below the lower bound leaves at once.
The hold begins at a count no later than the upper bound and lasts until the
time-out's replay ends, after which descriptors leave at once again. Cycles
in which the egress queue is stalled (``pe_valid`` high and ``pe_ready`` low)
do not count, because the tick stops.

The design holds the descriptor back by TIMEOUT x (TICK + 1) + 17 cycles
when the slice has no other work, as the Typical column gives. The bound
leaves 8 cycles for records, replay starts and expiries of other contexts
that the slice takes or passes over ahead of the expiry, at one or two
cycles each. An expiry of another context that waits for an ACK or NACK of
its own context counts among them in the tick in which it expires, and
later when it is offered again just as the tick comes, or in the turn
that follows each other expiry taken or parked ahead of the expiry. One case
exceeds the bound. A stream of
records to the slice that keeps its record queue from emptying holds the
expiry for as long as it lasts.

On an egress queue that is not empty the time-out starts when the
descriptor enters the queue, earlier than its ``pe_`` transfer. The
specification gives the minimum time-out that covers the wait. After
progress or the end of a replay, the slice loads the timer in the same way
when the ACK's retire walk ends or the replay's applied marker arrives,
which the ports do not show.

AHB-Lite registers
------------------

The slave takes a transfer in an address phase with ``ahb_hsel``,
``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high. IDLE and BUSY get a
zero-wait OKAY and have no effect. Only 32-bit accesses (``ahb_hsize`` 2) to
word-aligned addresses are accepted. Reserved bits read as 0 and ignore
writes. Every register resets with ``hresetn`` except the counters, which
reset with ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5254_4531
     - identifier
   * - 0x004
     - TICK
     - RW
     - 0x0000_00FF
     - [15:0] tick period minus 1 in ``clk`` cycles
   * - 0x008
     - TIMEOUT
     - RW
     - 0x0000_0008
     - [3:0] time-out in ticks, 0 acts as 1
   * - 0x00C
     - BACKOFF
     - RW
     - 0x0000_0302
     - [3:0] base backoff in ticks, [11:8] jitter mask
   * - 0x010
     - RETRY
     - RW
     - 0x0000_0004
     - [3:0] replays without progress before a flush, 0 acts as 1
   * - 0x014
     - STATUS
     - RO
     - 
     - [0] core domain out of reset and running on the configuration sent
       after its reset, as seen in ``hclk``
   * - 0x018
     - RESUME
     - RW
     - 0
     - [9:0] context to take out of the error state. A read returns the
       last context written.
   * - 0x020
     - CNT_NEW
     - RO
     - 0
     - descriptors taken on ``sch_``
   * - 0x024
     - CNT_SENT
     - RO
     - 0
     - ``pe_`` transfers, new and replayed
   * - 0x028
     - CNT_REPLAY
     - RO
     - 0
     - ``pe_`` transfers with ``pe_replay`` high
   * - 0x02C
     - CNT_ACK
     - RO
     - 0
     - ``an_`` transfers with code 0
   * - 0x030
     - CNT_NACK
     - RO
     - 0
     - ``an_`` transfers with code 1 or 2
   * - 0x034
     - CNT_DROP
     - RO
     - 0
     - code 3 transfers, and ACKs and NACKs that a slice finds outside the
       window or for a context in the error state
   * - 0x038
     - CNT_TIMEOUT
     - RO
     - 0
     - context time-outs, the one that flushes included. An expiry in the
       error state is not counted.
   * - 0x03C
     - CNT_FLUSH
     - RO
     - 0
     - descriptors retired with ``ret_error`` high

CNT_NEW to CNT_NACK count a port event one or two ``clk`` cycles after its
transfer edge. CNT_DROP, CNT_TIMEOUT and CNT_FLUSH count when the top or a
slice acts, so CNT_FLUSH can count a descriptor before it leaves ``ret_``.

TIMEOUT and RETRY read back the value written, 0 included. An ACK that is
merged into a queued one, or absorbed by a NACK, is counted in CNT_ACK and
never in CNT_DROP, so CNT_DROP depends on queue timing and a testbench
checks it as a range. Counters are 32 bits and wrap.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - read or write of ID, TICK, TIMEOUT, BACKOFF, RETRY
     - OKAY, no wait state, or up to two for an access presented in the
       first two cycles after ``hresetn`` rises (see Resets). A write to ID
       is ignored.
   * - read or write of STATUS
     - OKAY, never ERROR. Up to four wait states in the first cycles after
       ``hresetn``. A write is ignored.
   * - read of RESUME
     - OKAY, no wait state, or up to two for an access presented in the
       first two cycles after ``hresetn`` rises (see Resets)
   * - write of RESUME, core domain running
     - OKAY after wait states, about six and at most 16, which end once the
       core has taken the resume
   * - write of RESUME while the core domain is in reset
     - ERROR, and the write has no effect
   * - read of a counter, core domain running
     - OKAY after wait states while the value is fetched from ``clk``, about
       six and at most 16
   * - write of a counter, core domain running
     - OKAY after wait states, ignored
   * - any access to a counter while the core domain is in reset
     - ERROR
   * - ``ahb_hsize`` other than 2, address not word-aligned, address
       0x01C or 0x040 and above
     - ERROR

The core domain counts as in reset here from the fall of ``rst_n`` until
``STATUS[0]`` reads 1 again (see Resets).

An ERROR takes two cycles. In the first, ``ahb_hresp`` is 1 and
``ahb_hreadyout`` 0. In the second, both are 1. Write data takes effect at the
end of the data phase.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - record write, replay read and retire read on one bank in one cycle
     - The record is written, the replay read goes next and the retire read
       last. The losers wait. Only throughput shows it at the ports.
   * - ACK and record of one context in one cycle at the slice
     - The record is appended first, and the ACK is judged against the window
       that includes it. An ACK cannot name a PSN whose record has not yet
       arrived, because the record reaches the slice three cycles before the
       earliest ACK of that PSN.
   * - NACK and the end of a replay of one context
     - The slice does not request the clear while the NACK is in its ACK
       register or queue. If its request crossed the NACK, the top rejects it.
       The bit stays set, and the NACK's backoff or replay follows.
   * - ACK with PSN ``p`` followed by a NACK with a PSN up to ``p`` of one
       context
     - The ACK retires first, and the NACK is dropped as outside the window.
       The bit that the NACK set is cleared through a clear request unless
       the context is replaying or backing off.
   * - time-out and an ACK of one context
     - An ACK that retires at least one descriptor wins if the slice sees it
       before it takes the expiry. Nothing times out, and the timer is
       loaded again. Otherwise the context times out: CNT_TIMEOUT counts
       it, new descriptors are held back, and the context replays from its
       head. The ACK then retires what it covers, which moves the replay to
       the new head or ends it, and its progress clears the retry count.
       The receiver can see descriptors that the ACK covers again, as
       duplicates, but loses none and sees none out of order. The slice
       sees an ACK 4 cycles after its ``an_`` transfer while no other ACK
       or NACK waits in the top, and takes the expiry 7 to 9 cycles before
       the cycle from which the time-out holds back descriptors (see
       Latency). An ACK transferred 13 or more cycles before that cycle
       therefore wins, and one transferred 10 or fewer cycles before it
       loses. An ACK without progress does not stop the time-out.
   * - time-out and a NACK of one context
     - A NACK that the slice sees before it takes the expiry wins. It starts
       its own backoff or replay, and the time-out is not counted. Otherwise
       the context times out: CNT_TIMEOUT counts it, and the context replays
       from its head. The NACK then acts on that replay. The slice sees a
       NACK 4 cycles after its ``an_`` transfer while no other ACK or NACK
       waits in the top and an abort register of its slice is free, so a
       NACK transferred 13 or more cycles before the cycle from which the
       time-out holds back descriptors wins, and one transferred 10 or fewer
       cycles before it loses.
   * - clear request and a NACK of that context in flight
     - The request is rejected (marker with ``rec_sent`` 0). The bit stays
       set and the slice acts on the NACK.
   * - set and clear of one blocked bit in one cycle
     - The set wins.
   * - NACK while both abort registers of its slice are loaded
     - The blocked bit is set in cycle 2 as usual. The NACK and everything
       behind it wait until the slice answers an abort.
   * - a new candidate and a NACK or time-out of its context while it waits
     - The merge decides with the bit as it is when it takes the candidate.
       If the bit is still set, the candidate is discarded and recorded with
       ``rec_sent`` 0. If the replay has ended and cleared the bit meanwhile,
       the candidate is sent as new after the replay.
   * - RESUME write and a descriptor of its context taken on ``sch_``
       after the write has ended
     - The descriptor finds the context out of the error state and is
       sent.
   * - RESUME write and a descriptor of its context taken before the write
       has ended
     - The order is free. The descriptor is returned with ``ret_error``
       high, or it is sent. If it is still outstanding when the resume
       reaches the slice, the resume has no effect.
   * - a NACK of a context in the error state
     - The NACK is dropped and counted. The blocked bit stays set, and the
       context stays in the error state.
   * - AHB write, then read of one register in the next transfer
     - The read returns the written value.
   * - AHB read, then write of one register in the next transfer
     - The read returns the old value.
   * - AHB access to a counter while the core domain is in reset
     - ERROR. A counter access that is already waiting when ``rst_n``
       asserts ends with OKAY and a value fetched before the reset, or with
       ERROR. Either order is allowed. This also holds for a core reset that
       ``hclk`` does not see.
   * - RESUME write waiting when ``rst_n`` asserts
     - ERROR, or OKAY if the core took the resume before the reset, also
       for a core reset that ``hclk`` does not see. The resume has no effect
       on the core after the reset, and RESUME reads back the value written.
   * - configuration write while the core domain is in reset
     - OKAY with no wait state. Reads return the new value at once, and the
       core receives it when it leaves reset.
   * - configuration write while the core runs
     - The core uses the old value until the copy arrives, at most 32
       ``hclk`` cycles after the data phase. The last value written always
       arrives. A new TICK takes effect when the tick period in progress
       ends, so the next tick can come up to the old TICK + 1 cycles after
       the copy arrives.
   * - counter read and events in the same cycles
     - The value is the counter at one ``clk`` cycle between the address phase
       and the end of the data phase. Several events in one cycle all count.

Resets
------

While ``rst_n`` is low, ``sch_ready``, ``an_ready``, ``pe_valid`` and
``ret_valid`` are low, even with ``clk`` stopped, and they stay low after
``rst_n`` rises until the synchronized core reset has ended. ``sch_ready`` and
``an_ready`` rise at the third ``clk`` edge after ``rst_n`` rises, and
``pe_valid`` and ``ret_valid`` stay low until there is something to send.
Every outstanding descriptor is lost, the counters read 0, the
blocked vector is clear and no context is in the error state. Every
configuration register is sent to the core again after the release, so the
core uses the programmed values, not the reset values, within 32 ``hclk``
cycles. ``STATUS[0]`` reads 0 from the reset until that copy has arrived, as
seen in ``hclk``, about six ``hclk`` cycles after ``rst_n`` rises. Until then
a counter access or a RESUME write ends with ERROR, and so does one that was
waiting when ``rst_n`` fell, unless the core answered it before the reset.
All of this also holds for a core reset that ``hclk`` does not see, because
``hclk`` is stopped or the reset ends between two ``hclk`` edges, and
``STATUS[0]`` then reads 0 for a few cycles once ``hclk`` runs. The tick
period that starts at the release runs on the reset value of TICK, so the
first tick comes 256 unstalled cycles after it.

While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low,
even with ``hclk`` stopped, as AMBA 3 AHB-Lite (*Reset*) requires of a slave
in reset. An ERROR response that ``hresetn`` cuts short ends as the pin
falls, and ``ahb_hresp`` stays low until the synchronized reset has ended.
Release ``hresetn`` just after a rising ``hclk`` edge, as the same section
requires. The slave then takes an access presented in the first or second
cycle after the release, holds ``ahb_hreadyout`` low until its synchronized
reset has ended, and completes the access normally. A configuration
register access in the first cycle sees two wait states, a STATUS read four
and a counter read about eight. The datapath keeps running on its
configuration copy, and every context in the error state stays in it.
After the release the configuration registers hold their reset values and are
sent to the core, which then uses them too. A RESUME write that ``hresetn``
cuts short may or may not take effect, so write RESUME again after the
release. A second resume of a context that has left the error state has no
effect.
