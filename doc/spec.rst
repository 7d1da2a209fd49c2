Niobrara-RTE specification
==========================

Niobrara-RTE keeps a copy of every descriptor that the NIC sends into the
lossy fabric until the destination acknowledges it, and sends the copies again
after a NACK or a time-out. It runs on the 800 MHz core clock ``clk`` in ASAP7
and is built as four identical hardened slices (``u_slice0`` to ``u_slice3``,
module ``rte_slice``) under one top (``rte_top``). The AHB-Lite registers run on
the 400 MHz fabric clock ``hclk``.

Every port, register and collision outcome that a testbench needs is given in
the interface specification. This document gives the design behind it, its
floorplan, clocks and budgets.

Data flow
---------

The transmit scheduler offers one 96-bit descriptor a cycle on ``sch_``,
tagged with one of 1,024 destination contexts. Bits 23:0 of the descriptor
are its PSN and the other 72 bits are carried untouched. Context ``c``
belongs to slice ``c[1:0]`` and is entry ``c[9:2]`` of that slice's context
table, so neighbouring contexts land in different slices.

The top looks the context up in a 1,024-bit blocked vector and hands the
descriptor to the merge. The merge picks one winner a cycle among the new
candidate and the replay heads of the four slices and writes it into the
512-entry egress queue, which feeds the packet engine on ``pe_``. Every new
descriptor is then recorded in the slice that owns its context, together with
the merge's decision (``rec_sent``). The slice keeps the descriptor in a
per-context list until an ACK retires it. Each retired descriptor goes back to
the NIC on ``ret_``.

The slices sit far from the top's logic, so the top drives every
slice input from a flip-flop and captures every slice output in a flip-flop
before any of its logic uses it. A pulse or state from a slice therefore acts
in the top one cycle after it leaves the slice, and the rules below count that
cycle.

ACKs and NACKs arrive on ``an_``. The top sets the blocked bit of a NACKed
context at once, so that nothing new of that context enters the egress queue,
and forwards every ACK and NACK to the owning slice. The slice retires, backs
off and replays, and asks the top to clear the blocked bit when the context is
in order again.

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``rte_ingress``
     - ``sch_`` port register, blocked-vector lookup, new candidate to the
       merge, hold of a walked context's new descriptor until the merge has
       taken two more replay heads of its slice, record with the merge's
       decision to the owning slice, free-entry credits per slice
   * - ``rte_blocked``
     - 1,024-bit blocked vector in flip-flops
   * - ``rte_ackdisp``
     - ``an_`` port register, blocked-bit set for NACKs, abort registers,
       forwarding to the slices on ACK credits
   * - ``rte_merge``
     - one winner a cycle among four replay heads and the new candidate
   * - ``rte_egress``
     - 512-entry queue in two 256x128 banks with a flip-flop head buffer,
       ``pe_`` port
   * - ``rte_retire``
     - round-robin over the four slices' retire buffers, ``ret_`` port
   * - ``rte_regs``
     - AHB-Lite slave on ``hclk``, configuration crossing to ``clk``,
       counters and their crossing back

.. list-table:: Slice units
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``slc_record``
     - two-record buffer, append queue of sixteen, entry allocation, bank
       write, list append,
       free-entry credits
   * - ``slc_ack``
     - ACK/NACK queue of eight with merging, retire walker, flush, retire
       backlog report
   * - ``slc_replay``
     - 256-bit replay-pending vector with a round-robin pick, one replay
       walker, two resume slots
   * - ``slc_timer``
     - one 4-bit down-counter per context for time-out and backoff, 16-bit
       LFSR for jitter, parking of waiting expiries and of flushes put off
       for retire room in the counters
   * - ``slc_ctx``
     - context table port with three open context registers
   * - ``slc_bank``
     - access schedule of the descriptor banks, free-entry vector with one
       find-first per bank
   * - ``slc_link``
     - next-entry pointer of every entry in flip-flops

A descriptor bank word holds the 96-bit descriptor and its 10-bit context.
The context word holds head, tail, count, head PSN, state, retry count and
backoff exponent. The state bits are marked, replay pending, backoff and
error.

Normal operation
----------------

New descriptor
~~~~~~~~~~~~~~

A new descriptor to an unblocked context with an empty egress queue and
``pe_ready`` high takes the path below. The ``sch_`` transfer happens at
edge 1 and the ``pe_`` transfer at the end of cycle 4, four cycles later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 1
     - The descriptor sits in the ingress register.
   * - 2
     - Its blocked bit is read and registered with it as a flag.
   * - 3
     - The merge decides. A winner is written toward the egress head buffer
       and its record is formed.
   * - 4
     - The descriptor is in the egress head buffer and ``pe_valid`` is high.
       The record leaves the top on ``rec_``.
   * - 5
     - The record is in the slice's input register.

The bound is 9 cycles from the ``sch_`` transfer to the ``pe_`` transfer, so
5 cycles are left for a candidate that waits at the merge. The merge's
arbitration is the RTL's choice, provided that replay heads of one slice
leave in the order the slice presents them and that a new candidate under the
conditions above leaves within the bound.

The record reaches its slice in cycle 5, and the earliest ACK of that PSN can
reach the slice in cycle 8 (``pe_`` transfer at edge 5, ``an_`` transfer at
edge 6, one register in the top, one in the slice). Every ACK or NACK
therefore finds the records of the PSNs that it can name.

Records and lists
~~~~~~~~~~~~~~~~~

The slice allocates a free entry, writes the descriptor into that entry's
bank and appends the entry to its context's list. The next pointers live in
flip-flops, so an append writes the old tail's pointer without a second bank
access. A record with ``rec_sent`` high was sent by the merge. A record with
``rec_sent`` low was held back and can leave only through a replay.

ACK and NACK
~~~~~~~~~~~~

An ACK with PSN ``p`` retires every outstanding descriptor of its context
with a PSN up to and including ``p``. A NACK with PSN ``p`` retires every
descriptor older than ``p``. A CRC NACK (code 1) then replays from ``p`` at
once, and a resource NACK (code 2) backs off and then replays from ``p``. The
window of a context runs from its head PSN over its count of descriptors,
modulo 2^24. An ACK or NACK whose PSN is outside the window is dropped and
counted, and so is every code 3.

An ACK or NACK that retires at least one descriptor is progress. Progress
clears the retry count and the backoff exponent and reloads the timer.

The slice's queue holds eight ACKs and NACKs. A newer ACK merges into a queued
ACK of the same context, and the merged ACK keeps the PSN that is further
ahead in 24-bit serial-number order. A NACK overtakes queued ACKs of other
contexts and absorbs a queued ACK of its own context whose PSN lies before
the NACK's. A merged or absorbed ACK is not counted as a drop. A NACK whose
PSN a queued or earlier ACK of its context retires is stale. It waits behind
that ACK, is dropped and counted like a NACK outside the window, and requests
the clear if the context is neither replaying nor backing off.

Time-out
~~~~~~~~

Each context has one 4-bit down-counter that counts ``cfg_tick`` pulses. The
tick comes every TICK + 1 cycles in which the egress queue is not stalled
(``pe_valid`` high and ``pe_ready`` low). The counter runs as a time-out while
the context has sent descriptors outstanding and is neither backing off nor
replaying. It is loaded with TIMEOUT (0 counts as 1) when the context gets its
first sent descriptor, on progress, and when a replay ends. When it expires,
the context times out. The slice sets the blocked bit through ``blk_set``,
counts the event and replays from the head.

The time-out of a first send runs on a fixed path, which the table counts
from the descriptor's ``pe_`` transfer on an empty egress queue (cycle 0)
to the cycle in which a later descriptor of the context would leave ``pe_``
but is held back instead. The merge takes the descriptor two cycles before
its ``pe_`` transfer, and its record leaves the top in the next cycle.

.. list-table:: Time-out of a first send
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Cycles
   * - record in the slice's input register, record buffer, append queue,
       lookup, table read and execution in the context pipeline
     - 5, or 4 on a context open in a register
   * - timer load queue, until the counter holds TIMEOUT
     - 3
   * - TIMEOUT ticks, until the timer flags the expiry
     - (TIMEOUT - 1) x (TICK + 1) + 1 to TIMEOUT x (TICK + 1)
   * - expiry offered to and taken by the context pipeline
     - 1
   * - lookup, table read and execution of the expiry
     - 3, or 2 on an open context
   * - ``blk_set`` flop, the top's capture flop, the merge's decision with
       the set applied, and the two cycles to ``pe_``
     - 5
   * - total
     - (TIMEOUT - 1) x (TICK + 1) + 16 to TIMEOUT x (TICK + 1) + 17

A load in the cycle of a tick takes that tick's place, which is why the
ticks take up to TIMEOUT x (TICK + 1) cycles. The interface bounds the
time-out by TIMEOUT x (TICK + 1) + 25 cycles, which leaves 8 cycles for work
that the slice's context pipeline takes ahead of the expiry. Records, replay
starts and resumes go first, and the timer offers the expired context with
the lowest number c[9:2] first, so each of these and each expiry of a
lower-numbered context of the slice in the same tick costs one or two
cycles. An expiry of a lower-numbered context that waits for an ACK or NACK
of its own context costs as much in the tick in which it expires, because the
timer parks it and offers the next one (see below). A parked expiry or
put-off flush costs one or two cycles more when it is already offered as the
tick comes, and again each time it takes the turn after a new expiry that
goes ahead of the expiry. A stream of records that keeps the append queue
from emptying holds the expiry for as long as it lasts.

An ACK that gives progress in the cycle of an expiry wins, and the time-out
is not taken. An ACK without progress in that cycle does not stop it.
The slice takes an expiry ahead of queued ACKs and NACKs of other contexts,
but after every ACK and NACK of its own context that has reached its input
register, so an ACK with progress that arrives before the expiry is taken
wins. An ACK spends three cycles in the top and one in that register, so
the slice sees it four cycles after its ``an_`` transfer. It takes the
expiry 7 to 9 cycles before the time-out holds back new descriptors (the
expiry's own table access and one record ahead of it in the lookup stage
give the range). An ACK with progress that loses carries out its retire
after the time-out: it moves the replay walker to the new head or ends the
replay, and it clears the retry count that the time-out raised.

An expiry that the timer offers while an ACK or NACK of its own context is
still in the slice is parked, so that it holds back no other expiry. Any
number of contexts can be parked, because a parked expiry is a code in the
context's own counter, which stops counting while it is expired. After each
tick the timer first offers the new expiries, lowest number first. Once one
of them is taken or parked, it gives the next offer to a parked expiry, if
there is one, and then the new expiries have their turn again, so the two
kinds take turns while both have work, at any TICK and however many new
expiries come. Once no new expiry is left, it offers the parked expiries
alone. It offers them in rounds, each once per round and lowest number
first, and passes over one that still waits until the next round. An offer
of a parked expiry stays in every cycle in which the search finds nothing
else. A load of a parked context's timer, such as the reload by an ACK with
progress, ends its parking, because the load replaces the expiry.

An expiry that turns into a flush while the retire walker has no room for it
is put off. The timer parks the context with a code of its own for the round
after the current one and offers it in the turns of the parked expiries.
That offer waits for room with the ACKs and NACKs behind it, so a put-off is
never taken without room and put off again. The parked turn ends after one
such offer while a new expiry may be waiting, and the offer stays while the
search finds none. Each round therefore flushes its put-offs lowest number
first as room appears, and among put-offs one waits only for those of the
current round and the lower-numbered ones of its own. New expiries still go
first after a tick, and one of them can take room that appears while it is
offered. Put-off flushes go out one after another, without waiting for a
tick. A record that reaches a put-off context meanwhile is flushed with it.

Backoff with jitter
~~~~~~~~~~~~~~~~~~~

A resource NACK loads the same counter with a backoff of

    min(15, BACKOFF.base << exponent) + (LFSR & BACKOFF.jitter)

ticks, saturating at 15. The exponent used is the one left after the NACK's
own progress, if any, and the NACK then raises it by one up to 3. The first
resource NACK after progress therefore waits the base, and repeated ones wait
two, four and eight times the base. The LFSR is a 16-bit maximal-length LFSR
per slice that advances every cycle and leaves reset with a non-zero seed.
A backoff of 0 ticks replays at once. A CRC NACK during a backoff ends it and
replays at once. A resource NACK during a backoff starts a new backoff.

Replay order
~~~~~~~~~~~~

A replay walks the context's list from its start point (the head after a
time-out, PSN ``p`` after a NACK) to the tail and presents each descriptor on
``rpl_``, sent ones and held-back ones alike. Descriptors that arrived while
the context was blocked are at the end of the list, so they go last. The top
sends every replayed descriptor with ``pe_replay`` high. A replay that reaches
the tail requests the clear of the blocked bit (see the blocked-vector rules).
A descriptor that passed the merge just before the blocked bit was set can
reach the slice after the walk has begun. The walker sends it like the
others, and the clear is not requested while any record of the context is
on its way through the slice.
The slice replays one context at a time and picks the next pending context
round-robin.

A context that keeps getting new descriptors while it replays would hold the
walker for as long as its traffic lasts, because every descriptor that the
merge holds back is appended and walked. A walk that has presented 16 heads
therefore yields when another context of its slice is pending. It stops
reading, waits until the merge has taken every head it presented, and parks
the context with the entry it stopped at in one of the slice's two resume
slots, or parks nothing when both slots are taken. The context stays blocked
and pending, and its new descriptors are still held back and appended. When
the round-robin pick comes back to it, the walk resumes at the parked entry,
or at the head if ACKs have retired everything before that entry meanwhile
or nothing was parked. A NACK of a parked context drops its slot, so the
replay that the NACK causes starts at the NACK's PSN as usual. A CRC NACK of
a context therefore starts its replay after at most 16 heads of another
context's walk (the bench measures about 60 cycles under steady traffic to a
replaying context in every slice, 40 to 60 beside a walk whose context is
also acknowledged, and 30 with both slots taken).

The same traffic keeps records of the context on their way through the slice,
so the walk would never ask for its clear. When descriptors of other
contexts come in between, the held-back ones can also arrive exactly as fast
as the walk reads, and the walk then never reaches its tail at all. Once a walk has caught up with its tail
or presented 16 heads, the slice raises ``rpl_hold``, and the merge then holds
a new descriptor of the walked context, which ``rpl_ctx`` names, until it has
taken two more replay heads of that slice since the last descriptor of the
context was held back. Only then is the descriptor held back and appended, so
the walk gains at least one head on every append and reaches its tail under
any mix of traffic. At the tail no more heads come, so the held descriptor
waits for the clear. It leaves with ``pe_replay`` high as the last of the
replay once the clear is applied, and so do those of its context that waited
behind it in the ingress's port register.

While a held descriptor waits at the merge, or a descriptor of the walked
context waits in the port register, the ingress takes nothing more on
``sch_``. A descriptor of another context therefore waits on ``sch_``, before
its latency starts, for two replay heads at each held descriptor ahead of it,
or at the tail for the clear, and never for the rest of a long replay. A
descriptor of another context that is already in the port register ends the
hold at once, so that the hold never adds to its latency. A context fed a
descriptor every cycle thus leaves its replay (the ``single_crc`` run
measures about 750 cycles after a CRC error), and so does one fed every
other cycle between descriptors of another context.

A NACK first retires the older descriptors of its context, and a CRC NACK's
replay starts once that retire walk has ended. The walk stays short because
the slice keeps few acknowledged descriptors waiting for its retire walker.
While the walker falls behind, the slice raises ``crd_backlog`` and the
ingress takes no descriptor for it (see Credits). Two contexts of one slice
fed in turn, a descriptor every cycle, then start a CRC NACK's replay 23 to 52
cycles after the NACK after 1,200 cycles and 22 to 48 cycles after it after
9,000 (``crc_nack_beside_acked_context`` and ``crc_nack_in_overfed_slice``,
RTL bench, seeds 1 to 39).

On the egress port a descriptor never overtakes an older one of its context,
and a descriptor is never lost. The stream restarts at a lower PSN only where a
replay begins.

Retry limit and flush
~~~~~~~~~~~~~~~~~~~~~

Every replay caused by a NACK or a time-out adds one to the context's retry
count, and progress clears it first. A NACK or time-out that finds the retry
count at or above RETRY (0 counts as 1) flushes the context instead of
replaying it. RETRY replays without progress are therefore allowed, and the
next one flushes. A context whose count is above a newly lowered RETRY
flushes at its next NACK or time-out.

A flush returns every descriptor of the context on ``ret_`` with ``ret_error``
high, in PSN order, held-back ones included, and clears the retry count and
backoff exponent. Records that arrive while it runs are flushed as well. A
flush does not raise ``rpl_active`` and requests no clear, because the context
enters the error state.

Error state
~~~~~~~~~~~

After a flush the receiver still expects the first flushed PSN, while the
scheduler goes on numbering from the PSN after the last flushed one. Nothing
that the engine sends can close that gap, so a context that simply went on
would have every later descriptor discarded by the receiver and flushed in
turn. The context therefore enters the error state when its flush is decided,
and stays there until software restarts both ends at a common PSN and writes
its number to the RESUME register.

In the error state the blocked bit stays set, because the slice requests no
clear. Every new descriptor of the context is discarded by the merge and
recorded with ``rec_sent`` low. The slice appends it and arms the context's
timer for one tick, and the expiry starts a flush walk that returns it with
``ret_error`` high. Such a descriptor is never sent. Every ACK and NACK of the
context is dropped and counted, and a dropped NACK requests no clear. A retire
job that was queued behind the flush finds the context in the error state and
flushes too, so nothing of the context is retired without error. Time-outs,
backoffs and replays do not happen in this state.

A resume travels with the next configuration copy to ``clk`` and reaches the
owning slice as a pulse on ``cfg_resume``. The slice holds it in a register
and takes it into the context pipeline ahead of every waiting record. If the
context is in the error state, its list is empty and no flush walk of it is
left, the resume clears the error state and requests a replay of the context.
The replay finds the list empty or holding only records that arrived after
the resume, sends those with ``pe_replay`` high and requests the clear at its
tail (rules 4 and 5). Any other resume has no effect.

The RESUME write ends only after the core has taken the copy that carries it.
The pulse reaches the slice's context pipeline about three cycles after that
copy, while the handshake acknowledge needs at least two ``hclk`` cycles to
end the write, and a descriptor taken on ``sch_`` after the write needs five
cycles to reach the slice. Every descriptor that software offers after the
write has ended therefore finds the context out of the error state.

The error bit is one of the four state bits of the context word, with one
flip-flop in each open context register, so the state needs no vector of its
own.

Retire
~~~~~~

The retire walker reads each retired descriptor from its bank and sends the
full stored descriptor to the top's retire buffer, per context in PSN order.
The top's ``rte_retire`` serves the four buffers round-robin. The order
between contexts is free. An entry returns to the free vector only when
neither walker's pipeline can still read it. An ACK, NACK or flush on the
context being replayed first moves the replay walker to the new head, or ends
the replay when the list is empty.

Protocol
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - ``an_code``
     - Meaning
     - Action
   * - 0 ACK
     - every PSN up to ``an_psn`` arrived
     - retire up to and including ``an_psn``
   * - 1 NACK, CRC
     - ``an_psn`` is the first missing PSN
     - set the blocked bit, retire older PSNs, replay from ``an_psn`` at once
   * - 2 NACK, resource
     - receiver short of buffers at ``an_psn``
     - set the blocked bit, retire older PSNs, back off with jitter, replay
       from ``an_psn``
   * - 3
     - reserved
     - drop at the top and count

A NACK sets the blocked bit even when the slice later finds it outside the
window. Rule 4 below then clears it.

Blocked vector
--------------

The blocked vector keeps new traffic of a context out of the egress queue
while the context's stream is being repaired. The design keeps five rules.

1. A NACK that ``rte_ackdisp`` registers in cycle 1 sets its context's bit at
   the end of cycle 2. A slice sets a bit on a time-out through ``blk_set``.
   When a set and a clear of one bit meet in a cycle, the set wins.
2. The merge discards a new candidate whose bit is set, unless it holds it at
   the end of a replay (see Replay order). It evaluates the flag
   again in every cycle that the candidate waits and applies that cycle's sets
   by comparing contexts, so a candidate that waits behind a full queue still
   sees a later NACK or time-out. The same tracking covers clears, so a marker
   always follows every record that was decided with the old value of its bit.
3. Every NACK loads its context into one of the two abort registers of its
   slice in cycle 2, and ``rte_ackdisp`` forwards it with ``ack_abort`` high.
   This covers a replay that is running when the NACK arrives and one that a
   backoff or time-out starts while the NACK is still on its way to the
   slice. The merge discards that slice's replay heads of the context,
   buffered and arriving, until ``rpl_abort_ack``. Discarded heads stay in
   the list and go out with the replay that the NACK causes. When both
   registers of the slice are loaded, ``rte_ackdisp`` still sets the blocked
   bit in cycle 2 but holds the NACK, and every later ACK or NACK behind it,
   until a register frees, then loads it as the NACK leaves. While such a
   NACK waits, from cycle 2 on, the merge discards that slice's buffered and
   arriving heads of its context as a loaded register would, so heads already
   in the top's buffer behind a stalled egress queue cannot enter the queue
   after the bound. The registers are loaded in the order in which the NACKs
   reach the slice.
4. Only the owning slice clears a bit, by a clear request on ``blk_clr``, and
   only its replay walker requests one, when a walk has passed the tail. A
   NACK that the slice drops for a context that is neither replaying, backing
   off nor in the error state makes the context pending, and its walk then
   requests the clear, after sending the context's held-back records if it is
   marked. The slice never requests a clear while a NACK for that context is
   in its ``ack_`` register or queue, and it keeps at most one request
   outstanding. The top rejects the request while a NACK for that context is
   in ``rte_ackdisp`` or on its way to the slice, and otherwise clears the
   bit. Either way it answers with a marker on ``rec_``, in order with the
   records.
5. The walker requests the clear at the tail, and only while no record of
   the context with ``rec_sent`` low is in the slice's input register, record
   buffer, append queue or context pipeline. The top holds the request until
   no replay head of the context is left in its capture register or replay
   buffer, and decides it in the next cycle. It also rejects the request if
   the merge held back a descriptor of the context at any time from the cycle
   before the request left the slice until the decision, because that record
   was still on its way to the slice when the slice looked, and likewise if a
   NACK for the context was in flight or the slice set its bit meanwhile.
   Between its request and the marker the context is draining. A rejected
   marker sends the walker on, so it walks the records that caused the
   rejection and asks again at the tail. An applied marker ends the walk once
   every replay credit is back. Once the bit is clear, nothing of the context
   waits in front of a new descriptor, so the merge sends it at once and the
   9-cycle bound holds at the end of a replay too. A record with ``rec_sent``
   low that arrives outside a replay marks its context, and the block of a
   marked context ends only through a replay from its head.

The slice still reports the context that it is replaying or draining on
``rpl_active`` and ``rpl_active_ctx``, but the top does not use them. It uses
``rpl_hold`` with the context on ``rpl_ctx`` (see Replay order).

Abort handshake
---------------

Every ``ack_abort`` is answered by exactly one ``rpl_abort_ack``, in order.
When an ``ack_abort`` arrives, the slice stops its walker if the walker is on
the NACK's context, directly and ahead of its ACK queue, and otherwise stops
reading replay heads. It sends ``rpl_abort_ack`` once every replay credit has
come back, so that no head of the context is left between the slice and the
merge, and then resumes. A replay does not start while an abort waits for its
answer, and the slice presents no replay head of the aborted context before
the answer. Until ``rpl_abort_ack`` arrives the top discards that slice's
buffered and arriving replay heads of the context and returns a credit for
each. The NACK itself then goes through the slice's queue as usual and starts
the backoff or the replay from its PSN.

Marker handshake
----------------

A slice raises ``blk_clr_valid`` for one cycle with the context. The top
registers the request and decides it in the cycle after no replay head of the
context is left in the top (rule 5). It sends the marker on
``rec_`` (``rec_marker`` high, ``rec_sent`` high if applied, low if rejected)
in a cycle in which the merge produces no record for that slice and the slice
has a record credit, holding new candidates of that slice meanwhile. A
rejected request leaves the bit set. The walker then walks on, so a NACK that
caused the rejection stops it when it arrives, and held-back records that
caused it are appended and walked before the walker asks again. An applied
request ends the walk.

Credits
-------

Every flow between the top and a slice that has no back-pressure runs on
credits, returned one pulse per unit.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Credit
     - Held by
     - Count at reset
     - Taken and returned
   * - free entries
     - top, per slice
     - ENTRIES
     - taken when a descriptor leaves the ingress register toward the merge,
       returned on ``crd_entries`` (0 to 2 a cycle) when entries are freed
   * - ACK queue
     - top, per slice
     - ACK_QUEUE (8)
     - taken when ``rte_ackdisp`` forwards an ACK or NACK, returned on
       ``crd_ack`` when a queue slot frees (a merged ACK frees its slot at once)
   * - replay buffer
     - slice
     - RPL_BUF (5)
     - taken per replay head sent, returned on ``rpl_credit`` when the merge
       takes or discards the head
   * - retire buffer
     - slice
     - RET_BUF (5)
     - taken per retire record sent, returned on ``ret_credit`` when the
       record leaves on ``ret_``
   * - record queue
     - top, per slice
     - REC_QUEUE (16)
     - taken per record or marker sent on ``rec_``, returned on
       ``crd_record`` when it leaves the slice's append queue

The ingress takes descriptors into a two-entry port register. The descriptor
at its head waits there while its slice has no free-entry credit, and
``sch_ready`` falls when both entries are full, so up to two descriptors
beyond a slice's free entries are taken. It also falls while a descriptor of a
walked context that its slice holds is in the port register or held at the
merge (see Replay order). It stays low while the descriptor offered on
``sch_`` belongs to a slice that raises ``crd_backlog``. The flip-flop of
``sch_ready`` decides this from the offer of the cycle before, which stays on
``sch_`` until it is taken, so one descriptor for that slice can still be
taken in a cycle in which ``sch_ready`` was already high. Descriptors already
taken never wait for the report, so it adds nothing to their latency.

A slice raises ``crd_backlog`` while retire jobs of two contexts are queued,
or while its first retire job has 16 or more descriptors left and a record
waits for its bank or its context pipeline. It lowers the report after 8
cycles without a retire credit, because a stalled ``ret_`` port stops the
walker whatever arrives, and the other slices' traffic must not wait on
``sch_`` for it. It raises the report only while it is ahead of a pace of 34
descriptors in every 64 cycles (531 per 1,000): a lead register rises by one
for each descriptor that the slice takes and falls by one in 34 of every 64
cycles, held between -64 and 63, and the report needs it positive. So the
report never holds a slice below that pace for longer than its round trip
through the ingress, and a slice offered more than it carries still takes
the 500 per 1,000 cycles that it is specified to carry.

A candidate that waits at the merge,
for a record credit, for room in a full egress queue or during its context's
replay, holds the ingress in the same way. ``rte_ackdisp`` holds an
ACK or NACK whose slice has no ACK credit, and every later one of that slice
behind it, while those of other slices pass it. It holds up to ACK_WAIT (39)
of them, at most three of them NACKs, whose contexts the merge and the
blocked vector compare. The waiting items of each slice form a list through
one shared set of rows, so one slice's backlog can take every row, and the
heads of the four lists are sent in turn. Code 3 never reaches a slice
and takes no credit. Every credit comes back one cycle later than the slice's
pulse because of the top's capture flop, which delays a return and never lets
a buffer overflow. A replay or retire credit is free again seven cycles after
the bank read that used it (the read, the slice's output register, the top's
capture flop and buffer, the top's credit register and the slice's input
register), so five entries let one slice send a replay head or a retire record
on five cycles of seven. Both top buffers are shift queues whose head is a
flip-flop, so the merge and ``rte_retire`` select their winner's data straight
from flops.

Record credits
~~~~~~~~~~~~~~

A record to a context that is not open costs the context table a read and a
write, so a slice takes records of changing contexts at only about 0.45 a
cycle, while the top can send one a cycle. The slice therefore keeps its
records and markers in an append queue of REC_QUEUE (16) behind the two-record
buffer, and the top sends them on record credits. The top holds REC_QUEUE
credits per slice, takes one for every record and every marker that it sends
on ``rec_``, and gets one back on ``crd_record`` when a record or marker leaves
the append queue. A candidate whose slice has no record credit waits at the
merge, and so does a marker, which the records of its slice then wait behind.
The credits cover the port register, the buffer and the queue together, so
none of them can overflow. The slice keeps the context of its last record
open, so consecutive records of one context cost no table access.

A burst of new descriptors to changing contexts of one slice therefore passes
the top at one a cycle until the sixteen credits are spent and at one every
two cycles after that, and the ingress holds everything behind it meanwhile.
The sixteen credits are sized for random bursts of 1 to 16 descriptors to
one random slice at line rate. The ACKs of such bursts then reach one slice
at the wire rate, each of a context that is not open and so costing the
context table a read and a write, while the records of later bursts go
first. A slice takes the ACKs of at most two contexts into its pipeline and
retire jobs at a time, and counts one as gone a cycle or two before its
register is free (see Bank and context-table access), so that the table,
which takes at most one such ACK every two cycles, stays busy. The ACKs that
the slice cannot take yet wait in its queue of eight and then in
``rte_ackdisp``, whose 39 rows let those of other slices pass. The
``burst_slice`` run measures 759 to 761 per 1,000 cycles on seeds 1 to 8 (see
Throughput), with no replay. When one slice's backlog fills the rows,
``an_ready`` falls and the ACKs of every slice wait. With 31 rows,
``an_ready`` is low on a quarter of the cycles of seed 1, and seeds 3 and 4
measure 741 and 734.
Sustained traffic to the
contexts of one slice alone is limited to 500 per 1,000 cycles by its context
table. Offered more, the slice holds ``sch_`` through its backlog report
whenever its retire walker falls behind and it is ahead of its pace, and two
contexts of one slice fed in turn carry 515 to 544 per 1,000 cycles on every
port (``replay_end_alternating_contexts``, RTL bench, seeds 1 to 39).
Line rate needs destinations spread over the slices.

Bank and context-table access
-----------------------------

Each descriptor bank and the context table take one access a cycle. The
record goes first. The walkers meet when both ask for one bank, or when the
replay walker needs the link port, which its read of the last entry to walk
does not, because an append sets the next entry. The replay walker wins a
meeting, except the first one after a meeting that the retire walker lost, so
under a long walk each walker gets every other meeting. Each bank has its own
find-first over its part of the free-entry vector.

.. list-table:: Accesses per operation
   :header-rows: 1
   :widths: 28 26 30 16

   * - Operation
     - Descriptor bank
     - Context table
     - Priority
   * - record
     - one write to the allocated entry's bank
     - read and write, none on an open context
     - first
   * - replay head
     - one read of the entry's bank
     - read at the start, one write when the walk ends
     - second, or third every other meeting
   * - retire (ACK, NACK, flush)
     - one read per retired descriptor
     - read at the start, one write when the walk ends
     - third, or second every other meeting
   * - ACK or NACK without retire
     - none
     - read and write, none on an open context
     - third
   * - time-out or backoff expiry
     - none
     - none (the timer is in flip-flops), the replay reads the table
     - second
   * - marker
     - none
     - read and write, none on an open context
     - first
   * - resume
     - none
     - read and write, none on an open context
     - ahead of records
   * - hit in an open register
     - as above
     - none
     - not applicable

``slc_ctx`` holds three open context words in registers: the retire walker's,
the replay walker's and the record path's. A context is open in at most one of
them, and every operation on it uses that register. A walker's register is
written back once when its walk ends, so a cumulative ACK that retires many
entries touches the table twice and a record appended during that walk is
kept. A record never waits more than one cycle for its bank. Both walkers
yield to records and take turns with each other.

The context pipeline takes one operation a cycle, in this order: a resume, a
record or marker, a replay start, an expiry, and an ACK or NACK. A replay
start that a record kept out goes ahead of the next record, so a stream of
records holds no start. An ACK or NACK that a record kept out goes ahead of
the next record too, so a stream of records cannot starve the retire walker.
It never passes a queued marker of its own context, or a queued record of its
context whose PSN is not past its own, because it may name that record. An
expiry still waits for the ACKs and NACKs of its own context (see Time-out). A
replay start waits while more than one retire job is queued or on its way to
the retire walker, unless every queued job is of one context and none is on
its way, so that the walkers hold at most two of the three registers and a
record always finds one. An ACK is taken likewise, but while no start waits it
also counts a retire context as gone when that walk ends in the same cycle, or
when its ACK is in the window stage, retires one descriptor and walks in the
next cycle with a retire credit. The new ACK fills a register a cycle after it
is taken, so in the second case it fills the spare register for one cycle
while the other walk still holds its own, and a record in the lookup stage
behind it waits a cycle longer only if a record write delays that walk's bank
read. An expiry passes a start that waits, under the same retire-room rules as
when no start is offered, and so does an ACK or NACK of the context of the
last retire job queued, which joins that job's register. A start that waits
behind a stalled ``ret_`` port therefore holds back no expiry. Every other ACK
or NACK waits with the start, so the retire jobs drain to one context however
fast another context's ACKs arrive. ACKs that join the last job's register can
still hold the start while one of them is always on its way to the retire
walker.

.. list-table:: Load per bank and table, one slice
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Each bank
     - Context table
     - Notes
   * - spread line rate (0.186 records and 0.186 ACKs a cycle)
     - 0.186
     - 0.744
     - no open-register hits assumed
   * - one context at 0.5 a cycle
     - 0.5
     - close to 0
     - record and retire registers hit
   * - one context replaying at 0.5 a cycle
     - 1.0
     - close to 0
     - the walkers share what records leave

The egress queue takes one write and one read a cycle over its two banks and
its head buffer. It never drops or reorders an entry.

Throughput
----------

The NIC's single port runs at 400 Gb/s. A minimum-size packet takes 84 bytes
on the wire (64 bytes of frame and 20 of preamble and gap), or 672 bits, so
the port carries 595.2 million packets a second. At 800 MHz that is 0.744
descriptors a cycle, 744 per 1,000 cycles, with one ACK each. Spread over the
four slices, each slice takes 0.186 records and 0.186 ACKs a cycle. Each costs
the context table two accesses, so the table is 74% busy, and each bank sees a
write and a retire read per descriptor, 0.372 accesses a cycle over two banks.
The ``an_``, ``ret_``, ``pe_`` and ``sch_`` ports run at 0.744 of one transfer
a cycle.

One context alone lives in one slice. At one descriptor every two cycles
(500 per 1,000) its records and retires need 1.0 bank access a cycle over two
banks, and the open registers absorb the table accesses.

The bench measures three figures: spread destinations
(``spread_desc_per_kcycle`` in the workload run, at least 744), one
destination (``single_desc_per_kcycle`` in the single run, at least 500) and
random bursts to one slice (``burst_desc_per_kcycle`` in the burst_slice run,
at least 744, see Record credits). Each is measured at the wire rate, with
``pe_ready`` high on 760 of every 1,000 cycles, evenly spread, one
descriptor offered every cycle and one ACK for every descriptor. After 3,000
cycles of warm-up the window lasts ten time-outs at their upper bound,
TIMEOUT x (TICK + 1) + 25 cycles each. The tick stops while ``pe_ready``
stalls the egress queue, so these cycles are counted as ready cycles, 760 of
every 1,000, and the window is rounded up to 1,000 cycles. At the reset values
of TICK and TIMEOUT it lasts 28,000 cycles. The ACK backlog, the time-outs that it can cause and the filling of
the slices therefore all act within it. The figure is the lowest of the
rates of the ``sch_``, ``pe_``, ``an_`` and ``ret_`` ports, and because
nothing is lost, a replay in the warm-up or the window fails it.

Latency bounds
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Bound
     - Limit
     - Design
     - Margin
   * - ``sch_`` transfer to ``pe_`` transfer, new descriptor, unblocked
       context, empty egress queue, ``pe_ready`` high
     - 9 cycles
     - 4 cycles
     - 5 cycles for merge waits and record credits
   * - ``an_`` transfer of a NACK to the last entry of its context into the
       egress queue, replay from the NACK excepted
     - 6 cycles
     - 3 cycles
     - 3 cycles
   * - ``pe_`` transfer of a context's first sent descriptor to the first
       later descriptor held back by its time-out, unstalled cycles
     - TIMEOUT x (TICK + 1) + 25
     - TIMEOUT x (TICK + 1) + 17
     - 8 cycles for work ahead of the expiry in the slice

For the NACK bound, count the ``an_`` transfer edge as the start of cycle 1.
The merge sees the set by compare in cycle 2 and the bit in cycle 3, and the
abort register, or the NACK itself while it waits for one, stops replay heads
from cycle 2, so the last descriptor of the
context enters the queue at the end of cycle 3 at the latest. The bound is
stated at the queue's input. A descriptor of the context that enters later
belongs to a replay caused by this NACK or a later event, and begins at the
NACK's PSN or the head.

Minimum time-out
----------------

The egress queue holds 512 descriptors. With ``pe_ready`` high it drains one a
cycle, and the tick runs meanwhile, so a descriptor can wait 512 ticked cycles
in the queue before the fabric sees it. The tick stops while the queue is
stalled, so a longer ``pe_ready`` stall does not count. Because the counter
can be loaded just before a tick, a time-out of TIMEOUT ticks lasts at least
(TIMEOUT - 1) x (TICK + 1) cycles. Program

    (TIMEOUT - 1) x (TICK + 1) >= 512 + fabric round trip + 16

where 16 cycles are an allowance for the top and slice pipelines on both
paths. The slice takes the expiry no earlier than 11 cycles plus
(TIMEOUT - 1) x (TICK + 1) after the merge takes the descriptor (see
Time-out), and it sees an ACK 4 cycles after its ``an_`` transfer, so the
allowance leaves 21 cycles to spare. The reset
values (TICK 255, TIMEOUT 8) give 1,792 cycles and cover a round trip of up to
1,264 cycles (1.58 us).

Reset
-----

Each domain has one reset pin (``rst_n`` for ``clk``, ``hresetn`` for
``hclk``). It asserts asynchronously and is released through a two-flop
synchronizer in its own domain (``rte_reset_sync``), bypassed by
``test_mode``. The logic behind it uses synchronous resets. Each slice has its
own synchronizer on the raw ``rst_n``. Registers that say whether a context or
entry holds data (free vector, list state, timers, credits, blocked vector)
have reset values in flip-flops. Nothing depends on the contents or an
initialization of an SRAM, so a slice takes records from the first cycle after
its reset ends.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - What stops
     - The whole ``clk`` domain, slices included. Outstanding descriptors,
       lists, error states, the blocked vector, queues and counters are lost
       or cleared.
     - The AHB slave and the configuration registers, which return to their
       reset values.
   * - What keeps answering
     - The AHB slave. Configuration registers and STATUS answer with OKAY, and
       a counter access or a RESUME write ends with ERROR.
     - The whole datapath, on the configuration copy that ``clk`` already
       holds.
   * - Outputs
     - ``sch_ready``, ``an_ready``, ``pe_valid`` and ``ret_valid`` fall with
       the pin, even with ``clk`` stopped, and rise only after the
       synchronized reset has ended.
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the fall of
       the pin, even with ``hclk`` stopped. An address phase that the bus
       offers before the synchronized reset has ended is stored and taken
       after it.
   * - After release
     - ``rte_regs`` sends every configuration register across again, on a
       flag that the core sets in its reset and clears only when a copy
       arrives that was sent after the flag was seen in ``hclk``, so no core
       reset goes unseen there. The core answers no counter fetch while the
       flag is set, and ``STATUS[0]`` reads 1 once the flag has cleared, so
       a counter read or RESUME write that waits across the reset ends with
       ERROR unless the core answered it before.
     - ``rte_regs`` sends every configuration register across again, so the
       core takes the reset values too.

No port accepts a transfer while the logic behind it is in reset. The AHB
slave holds an access presented in the first cycles after ``hresetn`` rises
with ``ahb_hreadyout`` low until its logic is out of reset, then completes
it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 20 18 18

   * - Clock
     - func
     - capture, shift
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 40 ps
     - 8 ps
     - datapath, slices, counters
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - 80 ps
     - 8 ps
     - AHB slave, configuration registers

The two clocks are asynchronous in every mode. Every crossing is a request
and acknowledge handshake through ``rte_sync2``, with its data held stable by
the sending side. The modes are func (``test_mode`` 0, ``scan_en`` 0),
capture (``test_mode`` 1, ``scan_en`` 0) and shift (``test_mode`` 1,
``scan_en`` 1).
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
early and late, on cells and nets.

.. list-table:: Port budgets (func)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Interface
     - External delay
     - Left inside
     - Clock
   * - ``sch_``
     - 500 ps
     - 750 ps
     - ``clk``
   * - ``pe_``
     - 550 ps
     - 700 ps
     - ``clk``
   * - ``an_``
     - 625 ps
     - 625 ps
     - ``clk``
   * - ``ret_``
     - 450 ps
     - 800 ps
     - ``clk``
   * - ``ahb_``
     - 1.1 ns
     - 1.4 ns
     - ``hclk``

Every top data port is a flip-flop at the boundary, so the inside figure is
the path from the pin to the first flip-flop or from the last one to the pin,
less the uncertainty. Every slice port is a flip-flop inside the slice, and
the top drives every slice input from a flip-flop and captures every slice
output in one, so each path between levels is one flip-flop to the next.

Scan
----

Every flip-flop is a scan flip-flop except the synchronizer stages, which
clear asynchronously and map to the non-scan ``DFFASRHQNx1``. ASAP7 has no scan
flip-flop with an asynchronous reset, which is why everything else uses
synchronous resets. Clock gates are ICG cells with ``scan_en`` on their test
enable. No chain mixes domains, and no chain holds more than 1,100 flip-flops.
No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Chains
     - Count
     - Scan ports
     - Flip-flops (trial placements)
   * - each slice, ``clk``
     - 10
     - ``scan_in[10s+9:10s]``
     - 8,981, about 900 a chain
   * - top, ``clk``
     - 10
     - ``scan_in[49:40]``
     - 8,821 in the trial, about 980 a chain on nine chains; 10,007 with the
       39 rows of ACK dispatch, about 1,000 a chain
   * - top, ``hclk``
     - 1
     - ``scan_in[50]``
     - 116

Scan output ``k`` of each group is on the same index of ``scan_out``. In the
RTL the scan inputs are unread and the scan outputs tied low. The flow inserts
and stitches the chains. Shift runs at 100 MHz. The slice estimate rests on
the link table (512 x 9 flip-flops), the free vector (512), the timers
(256 x 4), the replay-pending vector (256) and the port registers, and it
grows with ENTRIES (see below).

Floorplan
---------

Slice
~~~~~

The outline follows from 54% utilization of the routed slice, counted as
cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Item
     - Derivation
     - Value
   * - SRAMs
     - 2 x 16.72 x 84.0 + 16.72 x 42.0 um
     - 3,511 um2
   * - scan flip-flops
     - about 8,000 x 0.3645 um2 (SDFHx1)
     - 2,916 um2
   * - other cells
     - about 16,000 x 0.143 um2
     - 2,284 um2
   * - cells after scan
     - 
     - 5,200 um2
   * - tree, repair and SRAM hold buffers
     - + 16%
     - 6,032 um2
   * - taps
     - about 0.4 points
     - 71 um2
   * - core at 54%
     - (6,032 + 3,511 + 71) / 0.54
     - 17,800 um2
   * - outline
     - 130 um wide, 137 um high
     - 17,810 um2
   * - utilization if growth is 8% or 24%
     - same outline
     - 51.6% or 56.3%

The core is the outline rounded to whole rows (0.27 um) and sites
(0.054 um). The trial placement fixes the final outline.

The trial placements replaced these estimates with measured figures (see the
runs table). The slice placed 43,756 cells, whose cells and taps took
6,862 um2 and, with the SRAMs, filled 57.7% of the first core. On a
142.128 x 142.56 um core the clock tree and hold repair then added 14% of
cell area, and global routing ended at 56.2%. The core is therefore
145.152 x 146.88 um (21,320 um2), which the same cells fill to 53.4%. Its
width is a multiple of both the site and the M4 track pitch (0.432 um) and its
height a multiple of the row height and the track pitch (2.16 um), so that
macros flush with its edges have their pins on track.

On that core the RTL of the freeze placed at 51.0%, and the clock tree and
repair, with each clock gate driving its own flip-flops, added only 4.6% of
cell area up to global routing (7,366 to 7,701 um2), which gives 52.6%. The
core at RTL freeze is therefore 143.424 x 144.72 um (20,756 um2), which the
same cells fill to 54.0%.

The mends since the freeze added cell area: slice back end 19 filled that
core to 54.6%. The core is now 145.152 x 144.72 um (21,006 um2) in the same
die, 0.216 um from its west and east edges, which carry no pins; those cells
fill it to 53.9%. The mends of the timer's offers and of the replay start
took the slice's synthesis area from 10,212.4 to 10,322.3 um2 and its placed
cell area from 7,525 um2 (slice back end 21) to 7,663 um2 (a first placement
of slice back end 22 on that core), which the floorplan check projected to
54.8% routed. The core then
reached 0.54 um from the south edge, which carries no pins, keeping 2.16 um
from the north edge (145.152 x 146.34 um, 21,241.5 um2). Slice back end 22
grew its cells 5.4% from global placement to the routed and repaired slice
and filled that core to 54.52%, so the core was widened to 145.584 x
146.34 um (21,304.8 um2), the die's full width, where the same RTL filled
it to 54.3% (slice back end 23). The mends of the replay start beside a
retire backlog and of put-off flushes took the cells and taps of a global
placement on that core from 7,661 to 7,787 um2, which the floorplan check
projected to 55.0% routed. The core is now 145.584 x 148.23 um (21,579.9
um2), one row from the die's south edge and two rows from its north edge,
where the 0.288 um deep pins then lie 0.25 um from the ends of the M5
straps. The banks stand on the first M4 track above the core's south edge
(0.018 um above it), and the context table ends on the last M4 track below
its north edge (0.036 um below it).

Descriptor bank 0 and the context table stand in a column on the east edge
(orientation R0, pins facing west), bank 0 at the south-east corner and the
context table above it, 126 um of the 137 um height. Bank 1 stands at the
south-west corner (orientation MY, pins facing east). The logic lies in the
96 um between the columns. Every slice pin is on the north edge on M5. The 441
signal and scan pins stand at every sixth M5 track (0.288 um), with a gap of
0.384 um between groups, and sit over the logic. Their order is given in
``flow/slice/pin_order.txt``. The slice routes on M1 to M6 and carries its grid on M1 to M6,
with supply pins on M6.

Top
~~~

The top places the four slices, all in orientation R0, as a 2 x 2 array in its
south part with 10 um channels (the limit is 12 um). The table gives the
planning figures. The top's scripts take the outline from the slice abstract,
so it grows with the slice. Around the 142 um slice the top measured
298.9 x 403.9 um with a 92.0 um keep-out (7.01%), and its own logic placed
45,466 cells at 49.0% of the band. The 151.2 um high slice left only 3.4 um of
east edge between ``u_slice3`` and the keep-out for the 38 ``an_`` pins, so
the band is now 100 um high.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - Die
     - Core
   * - ``rte_slice``
     - 145.584 x 149.04 um (21,697.8 um2)
     - 143.424 x 144.72 um (20,756.3 um2); 145.152 x 144.72 um
       (21,006.4 um2) since the mends; 145.584 x 146.34 um (21,304.8 um2)
       since the mends of the timer's offers and the replay start;
       145.584 x 148.23 um (21,579.9 um2) since the mends of the replay
       start beside a retire backlog and of put-off flushes
   * - ``rte_top``
     - 301.536 x 414.72 um (125,053.0 um2)
     - 301.536 x 410.4 um (123,750.4 um2)

The top's keep-out is a 93.744 um square (7.03% of the outline), the
channels between the slices are 10.368 and 10.8 um wide, and the band is
101.52 um high, the planned 100 um rounded up to whole rows. The top figures
follow from the top floorplan script's rules for this slice outline.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Derivation
     - Value
   * - slice array
     - 2 x 130 + 10 by 2 x 137 + 10
     - 270 x 284 um
   * - north band
     - top logic and egress banks
     - 95 um
   * - outline
     - 270 x (284 + 95)
     - 102,330 um2
   * - monitor keep-out
     - square root of 7% of the outline
     - 85 x 85 um (7.06%)
   * - band outside the keep-out
     - 270 x 95 - 85 x 85
     - 18,425 um2
   * - egress banks
     - 2 x 16.72 x 84.0
     - 2,809 um2
   * - top logic
     - 16,000 cells x 0.217 um2 + 16%
     - about 4,020 um2
   * - band utilization
     - (4,020 + 2,809) / 18,425
     - about 37%

``u_slice0`` is south-west, ``u_slice1`` south-east, ``u_slice2`` north-west
and ``u_slice3`` north-east. The two egress banks stand upright at the west end
of the band, next to the ``sch_`` and ``pe_`` pins. The monitor keep-out is a
square at the north-east corner of the band, above ``u_slice3``, with no cells
and no routing on M1 to M5. The band's unused area and the channels give room
for the buffers that carry the south slices' signals north.

Over the slices the top routes only north-south on M7. The south slices reach
the band across the north slices on M7, with buffers in the channels, and
east-west top wires use the channels and the band. The top's grid adds M7
straps that drop onto the slices' M6 supply pins. M8 and M9 carry only power.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 26 14 14 46

   * - Interface
     - Edge
     - Layer
     - Place
   * - ``sch_``, ``pe_`` (217 pins)
     - west
     - M4
     - band part of the edge, beside the egress banks, 42 um
   * - ``an_`` (38 pins)
     - east
     - M4
     - between the keep-out and ``u_slice3``, 7.3 um of the 10 um there
   * - ``ret_``, ``ahb_`` (195 pins)
     - north
     - M5
     - west of the keep-out
   * - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (86 pins)
     - north
     - M5
     - west of the keep-out, between ``ahb_`` and ``ret_``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Slice
     - Top
   * - cells (estimate)
     - 24,000
     - 16,000 own
   * - SRAMs
     - 2 x 256x128, 1 x 256x64
     - 2 x 256x128
   * - signal layers
     - M1 to M6
     - M1 to M7
   * - static IR drop per rail
     - 1.0% (7.0 mV at 0.7 V)
     - 1.5% (10.5 mV at 0.7 V)
   * - power assumed per SRAM
     - 2.5 mW
     - 2.5 mW
   * - power drawn by each slice in the top's analysis (estimate)
     -
     - 28.7 mW (slice back end 10)
   * - SLVT share of cells
     - at most 28%
     - at most 28%

The IR limit of 2.5% is split because the top's drop down to a slice's pins
adds to the slice's own drop. The slice is fed over its M6 supply pins. You
feed the top's analysis at bumps on M9, each rail on a 40 um square grid, the
two rails offset by 20 um in both directions, each bump a 16 um pad that feeds
the M9 straps under it. The drop across a mesh grows with the square of the
feed pitch, and 40 um leaves the top room within its 1.5% at the assumed SRAM
power.

In the top's analysis each slice is a macro, so its current enters the top's
grid only where the analysis places it. Every slice instance draws 28.7 mW
at its M6 supply pins, which is the routed slice's power at TT on the
bench's ``workload`` test, its SRAMs included, in slice back end 10
(28.62 mW), rounded up. The signed-off slice of slice back end 15 reads
28.8 mW (28.776 mW) in its own sign-off. Both rest on the SRAMs'
typical-only views and are estimates. The four slices carry most of the
top's current, so a top that meets 1.5% without them proves nothing.

Entry count
-----------

ENTRIES is 512. The plan set it after a trial synthesis: the slice's
synthesized cells, scaled by the trial's ratio of placed to synthesized
cells, were to bring it nearest 24,000 placed cells, within 512 to 1,024 in
steps of 256. The scheme needs at least two 256x128 banks, so 512 is the
lowest value that it allows.

The trial took the full RTL at 512 entries through synthesis and placement
(see *Trial synthesis and placement* in the runs). The first RTL synthesized
to 60,271 cells and placed 56,559 (run A). After the RTL reductions that
followed, the slice synthesized to 46,505 cells and placed 43,756 (run B), a
ratio of 0.94. At the lowest value that the plan allows, the slice was thus
1.8 times the estimate. A larger value adds a bank, link flip-flops and scan
chains, so it can only move the slice further from 24,000. ENTRIES therefore stayed 512,
with two descriptor banks a slice and 14 SRAMs in all. The table shows what
the other values would have changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Follows from ENTRIES
     - 512
     - 768
     - 1,024
   * - descriptor banks (BANKS)
     - 2
     - 3
     - 4
   * - link table flip-flops
     - 512 x 9
     - 768 x 10
     - 1,024 x 10
   * - slice flip-flops (estimate)
     - 8,000
     - 11,100
     - 14,000
   * - slice chains at 1,100 each
     - 8
     - 11
     - 13
   * - context word fields without state
     - 58 bits
     - 61 bits
     - 61 bits

The context word holds head and tail (ENTRY_W bits each), count
(ENTRY_W + 1 bits), head PSN (24), retry count (4) and backoff exponent (2),
and four state bits. At 512 entries that is 62 bits. At 768 or 1,024 entries
the fields take 61 bits and leave only three for state, so a value above 512
also needs a wider context table or one state bit folded into another field. The bank stays 256x128, so a value above 512 adds SRAMs, needs more
scan chains and a new slice outline, and must be recorded.

Size
----

The plan estimated 24,000 placed cells a slice, about 8,000 of them scan
flip-flops, and 16,000 in the top's own logic, which makes 112,000 placed
cells for the design. The release build has not run yet, so the table gives
the latest builds: slice back end 10, which is signed off, and top back end 7,
on that slice's views, which reached global routing. Counts are standard cells
without taps, fillers, SRAMs and slices.

.. list-table:: Cells against the plan
   :header-rows: 1
   :widths: 20 12 16 14 20 18

   * - Level
     - Plan
     - Synthesized
     - Placed
     - After routing
     - Run
   * - ``rte_slice``
     - 24,000
     - 50,802
     - 48,433
     - 51,019
     - slice back end 10
   * - ``rte_top``, own logic
     - 16,000
     - 44,995
     - 44,154
     - 47,941 at global route
     - top back end 7
   * - design, four slices and the top
     - 112,000
     - 248,203
     - 237,886
     - 252,017, the top at global route
     - both runs

The last routed top (top back end 4, on older slice views) held 49,152 own
cells after global routing and repair. To refresh the table after a build,
take the synthesized count from the synthesis report, the placed count from
the placement summary and the routed count from the routing summary of each
level.

By unit
~~~~~~~

Synthesis flattens each level, so its report has no count by unit. The counts
below come from the flow's synthesis script run with one change: the design is
flattened and its constants are propagated across the unit boundaries, the
cells of each unit are then moved into a module of their own, and the rest of
the script (coarse optimization, mapping and ABC) runs on each unit alone. That gives 51,099 cells for the slice (0.6% over
the flat synthesis) and 47,299 for the top (5.1% over). The placed column
scales each unit's count by the level's measured ratio of placed cells to this
total (48,433 / 51,099 for the slice, 44,154 / 47,299 for the top) and is
rounded to tens. The runs were made on the RTL of slice back end 10 and top
back end 7.

.. list-table:: Slice units (slice back end 10)
   :header-rows: 1
   :widths: 14 46 12 14 14

   * - Unit
     - Main content
     - Flip-flops
     - Cells by unit
     - Placed, scaled
   * - ``slc_link``
     - 512 x 9 next pointers, a clock gate an entry, write decode, 512-way
       read
     - 4,608
     - 14,542
     - 13,780
   * - ``slc_timer``
     - 256 four-bit counters, three load ports, tick, expiry search
     - 1,468
     - 10,635
     - 10,080
   * - ``slc_ctx``
     - context-table port, three open context registers
     - 725
     - 5,723
     - 5,420
   * - ``slc_replay``
     - 256-bit pending vector, two searches, replay walker
     - 547
     - 5,571
     - 5,280
   * - ``slc_record``
     - two-record buffer, allocation, append
     - 1,039
     - 5,247
     - 4,970
   * - ``slc_ack``
     - ACK and NACK queue of 8 with merging, retire walker
     - 531
     - 4,652
     - 4,410
   * - ``slc_bank``
     - bank schedule, 512-bit free vector, four searches
     - 554
     - 4,457
     - 4,220
   * - ``rte_slice``
     - reset synchronizer and glue
     - 2
     - 272
     - 260
   * - total
     -
     - 9,474
     - 51,099
     - 48,433

.. list-table:: Top units (top back end 7)
   :header-rows: 1
   :widths: 14 46 12 14 14

   * - Unit
     - Main content
     - Flip-flops
     - Cells by unit
     - Placed, scaled
   * - ``rte_retire``
     - five-entry retire buffer of each slice, round robin
     - 2,234
     - 12,825
     - 11,970
   * - ``rte_merge``
     - five-entry replay-head buffer of each slice, one winner a cycle
     - 2,215
     - 12,331
     - 11,510
   * - ``rte_blocked``
     - 1,024-bit blocked vector, sets and clears, lookup
     - 1,140
     - 8,772
     - 8,190
   * - ``rte_egress``
     - head buffer, bank control
     - 703
     - 3,849
     - 3,590
   * - ``rte_ingress``
     - port register, lookup stage, credits
     - 597
     - 2,982
     - 2,780
   * - ``rte_regs``
     - AHB-Lite slave, registers, counters, crossings
     - 502
     - 2,547
     - 2,380
   * - ``rte_ackdisp``
     - port register, NACK queue, abort registers
     - 347
     - 1,879
     - 1,750
   * - ``rte_top``
     - capture flip-flops of the slice outputs, reset synchronizers, glue
     - 889
     - 2,114
     - 1,970
   * - total
     -
     - 8,627
     - 47,299
     - 44,154

Why the plan was low
~~~~~~~~~~~~~~~~~~~~

The plan counted storage and allowed about two other cells for each
flip-flop. The flip-flops came close: 9,438 in the synthesized slice against
about 8,000. The logic around them did not. The synthesized slice holds 4.4
other cells for each flip-flop: 512 clock gates, 8,780 buffers and inverters
and 32,072 other cells. Two things account for most of the difference:

- Logic that grows with the entry and context counts. The link table was
  planned as its 4,608 flip-flops, and its unit holds 9,934 cells more: a
  clock gate and a write decode for each of the 512 entries, and the 512-way
  read of nine bits. The timers hold 9,167 cells beside their 1,468
  flip-flops, because each of the 256 counters can be loaded from three ports
  in one cycle and the expiry search spans all of them. The seven searches
  over 256 bits (two in ``slc_replay``, one in ``slc_timer``, four in
  ``slc_bank``) take about 570 cells each when synthesized alone.
- Buffers and inverters. The slice mapped for delay at 800 MHz holds 8,780
  of them, 17% of its cells.

The plan gave the top no breakdown. The merge and the retire arbiter, with a
five-entry buffer for each slice's replay heads and retire records, hold 4,449
flip-flops and 25,156 cells by unit, about half of the top. The blocked vector
takes 8,772 cells, because each of its 1,024 bits can be set by a NACK or by a
slice and cleared by its slice in any cycle, and each clear request is
compared with the NACKs and records still on their way to the slice. The top
module's own 885 flip-flops are nearly all the capture flip-flops that every
slice output got after the trial placement.

SRAM timing views
-----------------

The SRAMs have a typical view only. Their instances carry a 10% derate in every
mode and corner. Their clock-to-output is budgeted at 240 ps (the view's 218 ps
plus 10%), and their setup at 55 ps, so a path from an SRAM output has about
0.94 ns of logic at 800 MHz. The read data is valid only in the cycle after the
read and is captured in that cycle. Every timing and power figure that rests on
an SRAM path is an estimate.
