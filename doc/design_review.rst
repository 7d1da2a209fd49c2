Design review
=============

The architecture plan was reviewed against the requirements before any design
work. Each finding below has a failing case worked through the plan, and the
fix now in this design. Serious findings break function, a bound or the
floorplan. Minor ones break a sign-off rule or waste margin. The pipeline
model's counterexamples are also played by the testbench run
``+test=cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - 
     - Failing case
     - Severity
     - Fix in this design
     - Covered by
   * - R1
     - A resource NACK arrives as a time-out replay of its context ends, the
       slice's clear lands after the NACK's set, and new traffic flows
       through the whole backoff.
     - serious
     - Blocked-vector rule 4. A set wins over a clear, the slice withholds its
       clear while a NACK is queued, and the top rejects a clear while a NACK
       is in flight and answers every request with a marker.
     - pipeline model (NACK at a replay end), ``+test=nack``
   * - R2
     - A NACK reaches a replaying slice behind queued ACKs, and replay heads
       of the NACKed context keep entering the egress queue up to cycle 20.
     - serious
     - Rule 3. ``rte_ackdisp`` loads an abort register for every NACK in
       cycle 2, the merge discards that slice's heads of the context until
       ``rpl_abort_ack``, and the NACK reaches the walker ahead of the ACK
       queue (R17 widened this from the replaying context to every NACK).
     - pipeline model (NACK during a replay), ``+test=nack`` under the 6-cycle
       assertion
   * - R3
     - A new candidate waits at the merge behind a full queue, a later NACK of
       its context does not stop it, and it enters the queue 81 cycles after
       the NACK.
     - serious
     - Rule 2. The merge evaluates the candidate's flag in every cycle it
       waits, applying that cycle's sets by context compare.
     - ``+test=full`` with packet-engine stalls and NACKs, under the 6-cycle
       assertion
   * - R4
     - A fixed drain window ends before a late held-back record reaches the
       walker, and a new descriptor overtakes it.
     - serious
     - Rule 5. The marker ends the drain, and the top decides a clear only
       once every replay head of the context is taken (R25).
     - pipeline model (new traffic at a replay end), ``+test=nack`` order
       check
   * - R5
     - A descriptor cancelled at the merge by a time-out is recorded as sent,
       the one-entry walk ends, and it waits a whole further time-out while a
       younger one leaves.
     - serious
     - Records leave after the merge and carry ``rec_sent``, and a context
       drains until its marker.
     - pipeline model (time-out on a one-entry list), ``+test=timeout``
   * - R6
     - A duplicate NACK of a fully acknowledged context sets its bit, the
       slice drops it and never clears, and the context stays blocked.
     - serious
     - Rule 4. A slice that drops a NACK for a context that is neither
       replaying nor backing off requests a clear, or replays from the head
       if the context is marked.
     - ``+test=stale``
   * - R7
     - The replay walker and the retire walker hold both banks when a record
       arrives, and ``rec_`` has no back-pressure.
     - serious
     - The record has priority on its bank, the replay walker yields before
       the retire walker, ``slc_record`` buffers two records, records flow on
       credits and are paced per slice. The specification gives the access
       table.
     - ``+test=full``, ``+test=single`` with NACK-driven replays
   * - R8
     - A cumulative ACK that retires 20 entries either leaves a stale head in
       the context word or overwrites ten appends made during its walk.
     - serious
     - Three open context registers in ``slc_ctx``, each written back once
       when its walk ends.
     - pipeline model (ACK during appends), ``+test=cumulative``
   * - R9
     - A late ACK frees entries that the held replay walker still has to
       read, another context takes one, and the walker follows the wrong
       list.
     - serious
     - An entry is freed only when neither walker can read it, and an ACK,
       NACK or flush on the replayed context moves the walker to the new head
       or ends the replay.
     - pipeline model (both walkers on one context), ``+test=cumulative``
   * - R10
     - ``rst_n`` falls just before an edge with ``sch_valid`` and
       ``sch_ready`` high, and transfers are accepted that no longer exist
       after the reset.
     - serious
     - The four handshake outputs are gated by the synchronized core reset,
       which asserts with ``rst_n``. The synchronizer stages are non-scan
       with an asynchronous clear and a ``test_mode`` bypass.
     - ``+test=reset_core``, ``+test=reset_ahb``, the four-state simulation
   * - R11
     - The slice outline sized at exactly 54% leaves nothing for taps, hold
       buffers and the 8 to 24% growth from scan netlist to routing.
     - serious
     - A first core of 17,800 um2 (130 by 137 um) that includes 16% growth
       and taps, fixed from the trial placement.
     - utilization check of the floorplan script on the routed slice
   * - R12
     - The SRAMs have only a typical view, which sign-off accepts only with a
       10% derate.
     - minor
     - 10% derate on the SRAM instances in every mode and corner, 240 ps
       clock-to-output budget, SRAM-path figures marked as estimates.
     - sign-off constraint checks
   * - R13
     - With 256 entries one single-port bank cannot take the records,
       retires and replay reads of one destination.
     - minor
     - ENTRIES from 512 to 1,024 in steps of 256, at least two banks.
     - trial synthesis of the slice, in the run table
   * - R14
     - After ``rst_n`` alone the core's configuration copy returns to its
       defaults while AHB reads back the written values.
     - minor
     - ``rte_regs`` sends every configuration register again when either
       domain leaves reset.
     - ``+test=reset_core`` and ``+test=reset_ahb``, reading back and using the
       configuration
   * - R15
     - A ``pe_ready`` stall longer than the time-out replays copies that were
       never sent.
     - minor
     - The tick stops while the egress queue is stalled, and the
       specification states a minimum time-out of 512 cycles plus the fabric
       round trip.
     - ``+test=timeout`` with a long packet-engine stall

Later findings
--------------

These faults were found after the review by the models, the testbench and
the first placement. Each changed the design, and the changes went through
the same kind of review as the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * -
     - Failing case
     - Severity
     - Fix in this design
     - Covered by
   * - R16
     - Records of changing contexts reach one slice every cycle. Each costs a
       context-table read and write, the slice absorbs about 0.45 a cycle,
       and its two-record buffer overflows.
     - serious
     - Records and markers flow on record credits into an append queue in
       the slice (``crd_record``), of eight entries and of sixteen since R22.
     - ``+test=full``, ``+test=workload``, pipeline model (record-credit
       wait), ``record_credit_new_wait.scn``
   * - R17
     - A context's backoff ends while a NACK for it is still on its way to
       the slice. The slice starts a replay, and its heads enter the egress
       queue long after the NACK, because the NACK named no replaying
       context when the top registered it.
     - serious
     - Every NACK loads an abort register (two a slice), and the slice
       pauses its replay reads until it has answered.
     - pipeline model (broken copy fails the 6-cycle assertion),
       ``backoff_end_nack.scn``, ``nack_during_timeout_start.scn``,
       ``+test=nack``
   * - R18
     - A NACK moves into the slice's ``ack_`` register in the cycle between
       the slice's clear request and the top's check, passes both checks,
       and a younger descriptor overtakes a held one.
     - serious
     - A NACK counts as in transit until it has left the slice's ``ack_``
       register, and a rejection holds while its marker waits for a free
       cycle on ``rec_``.
     - pipeline model (broken copy fails the order assertion),
       ``nack_in_transit_clear.scn``, ``nack_in_transit_replay.scn``
   * - R19
     - A NACK that waits in ``rte_ackdisp`` for a free abort register loads
       none, so heads of its context already buffered behind a stalled
       egress queue can enter it more than 6 cycles after the NACK.
     - serious
     - The merge also discards buffered heads whose context matches a NACK
       waiting in ``rte_ackdisp`` for that slice.
     - ``+test=nack`` and ``+test=full`` under the 6-cycle assertion; not in
       the pipeline model, which never fills both abort registers
   * - R20
     - A slice output feeds top logic in the same cycle across up to 300 um
       of wire, which left +2 ps at the first top placement.
     - minor
     - The top captures every slice output in a flip-flop, as it drives
       every slice input from one.
     - top placement timing in the runs table
   * - R21
     - The receiver expects PSN 5, and PSN 5 to 7 fail until the retry
       limit. The flush returns them and unblocks the context, the scheduler
       goes on with PSN 8, and the receiver discards it as out of order and
       its NACK 5 as outside the window. PSN 8 and every later descriptor
       time out and are flushed in turn, although the destination has
       recovered.
     - serious
     - A flush puts the context in an error state. Its blocked bit stays
       set, every later descriptor returns with ``ret_error`` unsent, and
       its ACKs and NACKs are dropped. Software restarts both ends at a
       common PSN and writes RESUME, whose write ends once the resume has
       reached the core, so every descriptor offered after it is sent.
     - ``+test=flush`` (a receiver that keeps its place after the flush,
       error returns, a NACK in the error state, RESUME and delivery from
       the new PSN), ``+test=regs``, message model (error state and resume)
   * - R22
     - The scheduler sends descriptors to contexts 0, 4, 8 and so on back to
       back. Each record opens another context of one slice, which takes its
       single-port table two cycles, and with credits for free entries alone
       the two-record buffer overflows after about six records and loses the
       only copy of a sent descriptor.
     - serious
     - The record credits of R16 already hold the burst at the top. The
       append queue and the credits grew to sixteen, one for each descriptor
       of the longest burst that the specification's Record credits section
       sizes them for.
     - ``record_burst_one_slice.scn``, ``+test=full``, ``+test=burst_slice``
       (``burst_desc_per_kcycle``)
   * - R23
     - An ACK empties context C while the walker replays another context of
       its slice, and NACK 8 of C is dropped. A clear requested at the drop
       lets descriptor 9 out while the held-back 8 still waits for the walker.
     - serious
     - Only the walker requests clears. The dropped NACK makes C pending, and
       its walk sends the held-back records before it asks. The design
       already worked this way.
     - ``dropped_nack_empty_list.scn``
   * - R24
     - Every slice replays one context that gets new descriptors as fast as
       its walker sends heads. The walk never reaches its tail, so a CRC NACK
       of another context of the slice waits until the traffic stops (153
       to 172 cycles in the bench, with no bound).
     - serious
     - A walk yields after 16 heads when another context of its slice is
       pending, and parks the context with its resume entry in one of two
       slots. A NACK of the parked context drops the slot. The NACK's replay
       now starts 64 cycles after it (172 before the change).
     - ``+test=nack`` (walker share probe), pipeline model (a yield after
       one head)
   * - R25
     - New descriptors arrive as a replay ends while the other slices replay.
       The clear lands before the last heads reach the merge, which then holds
       the new descriptors until the slice reports its walk over, up to 25
       cycles after their transfer against the bound of 9.
     - serious
     - The walker asks for the clear only while no held-back record of the
       context is in the slice (no record of it at all since R27). The top
       decides once no head of the context is left in the top, and rejects
       the clear if a held-back record left the merge meanwhile. The merge
       no longer holds new descriptors. The slowest now leaves after 4
       cycles.
     - ``+test=nack`` (replay end hold probe), pipeline model (top-side
       clear decision, 9-cycle bound)
   * - R26
     - The top's IR-drop analysis loads only the egress banks as macros. The
       four slices hold 12 of the 14 SRAMs and most of the cells, yet none of
       their current passes the top's grid, so a top drop of 0.5% can stand
       for more than 3% in silicon.
     - serious
     - Each slice instance draws 28.7 mW at its M6 supply pins, its three
       SRAMs included (the slice's power at TT on the workload test in slice
       back end 10, an estimate), and each rail is fed at the specification's
       bumps on M9 (40 um pitch, 16 um pads) in the top's sign-off
       configuration.
     - ``signoff run signoff/rte_top.toml`` (ir), with
       ``scripts/power_sources.py --check``: 1.15% on VDD and 1.20% on VSS
       against 1.5% in top back end 10
   * - R27
     - A descriptor passes the merge just before a time-out sets its bit and
       reaches the slice while a one-entry walk reads the head. The walker
       skips it because it was sent, requests the clear, and the next new
       descriptor follows the replayed head, so the replayed stream skips
       that PSN.
     - serious
     - The walker also walks a sent record appended behind a replayed head,
       and asks for the clear only while no record of the context is in the
       slice.
     - ``one_entry_walk_straggler.scn``; the pipeline model reaches the
       case but cannot fail on it, because its packet engine loses nothing
   * - R28
     - Steady ACKs of other contexts keep the context pipeline busy, and an
       expiry, taken only in a cycle without an ACK or retire work, waits in
       the timer. The bench's time-out probe replayed 77 to 92 cycles after
       the lost send against its bound of 76 on 13 of 45 seeds.
     - serious
     - An expiry goes ahead of ACKs and NACKs of other contexts and waits only
       for those of its own context that reached the slice first, and the
       timer parks it meanwhile. An expiry that turns into a flush without
       retire room is parked too, and the next offer of that context waits
       for room with ACKs behind it.
     - ``+test=timeout``, ``expiry_behind_own_ack.scn``,
       ``ack_meets_expiry.scn``, ``flush_put_off.scn``,
       ``flush_wait_for_room.scn``, ``flush_put_off_second.scn``,
       ``expiry_behind_long_ack.scn``, ``expiry_behind_five_acks.scn``,
       ``flush_put_off_four.scn``; not in
       the pipeline model, whose timer fires in any cycle and which has no
       retire port
   * - R29
     - Two retire jobs wait behind a stalled ``ret_`` port, and a context
       that timed out without a NACK of its own is offered as a replay
       start, which waits for retire room. The context pipeline took no
       expiry and no ACK while a start was offered, so every time-out of
       the slice waited for the port, and a descriptor offered 100 cycles
       after its context's first send left as a new one.
     - serious
     - Expiries, ACKs and NACKs pass a replay start that waits for retire
       room, each under its own retire-room rules.
     - ``timeout_while_start_waits_for_room.scn``,
       ``timeout_beside_three_stalled_walks.scn``,
       ``ack_beside_spent_retire_credits.scn``,
       ``ack_behind_walk_short_of_credits.scn``,
       ``timeout_beside_replay_and_stalled_walks.scn``; not in the pipeline
       model, which has no retire port
