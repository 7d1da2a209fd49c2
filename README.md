# Niobrara-RTE

Niobrara-RTE is the retry engine of a NIC for a lossy fabric. It keeps a copy
of every descriptor that the NIC sends until the destination acknowledges it,
and sends the copies again after a NACK or a time-out, in order per
destination. It is built in ASAP7 at 800 MHz as four identical hardened slices
(`rte_slice`) under one top (`rte_top`), with 14 SRAMs.

![Routed top level after its ECOs, top back end 17](runs/images/top_route_17.png)

The RTL on main mends the frozen design's shortfall on bursts to one slice,
the merge's hold of a replaying context, the timer's parking of waiting
expiries, its offers at any TICK and the order of its put-off flushes, and
a replay start's wait for retire room in a slice fed beyond its rate, with
a pace under which a slice reports no retire backlog (see *RTL freeze*).
Slice back end 25 laid out the RTL of commit fc8911b on a core of
145.584 x 148.23 um: it routes clean, meets setup (+29.1 ps at SS) and hold
(+9.4 ps at FF) on the flow's extraction, reads 96.4% correlation and fills
its core to 54.2%, and its sign-off gives **SIGNOFF PASS** (28 checks passed, gate-level simulation among them) (see
`runs/slice-backend-25.rst`). Top back end 20 lays the top out on its
views to GDS (see `runs/top-backend-20.rst`): its ECO routes every net to
0 violations, and the final extraction reads hold +8.5 ps at FF, no slew
or capacitance violation and 99.2% correlation. The flow's own bound from
`test_mode` to `ahb_hresp` stays 19.3 ps short, a path that sign-off does
not time since it holds `test_mode` constant in every mode. The top's
sign-off fails only on clocks: 10 clock pins over the 60 ps slew limit at
TT (70.4 ps, a leaf buffer that also drives both SRAMs' clock pins) and 4
port registers up to 142.9 ps from the mean clock arrival at SS (behind a
clock gate of `u_ackdisp` whose branch leaves the root through 29 delay
buffers). Both stand in `signoff/pending`. Every other check of the level
(setup +24.1 ps, hold +8.5 ps, 150.5 mW) and every project check passes, flat timing among them (setup +24.1 ps and
hold +19.3 ps at SS, hold +8.5 ps at FF), so `rte_top` is **not signed
off** on the RTL on main.
The last top that is signed off (**SIGNOFF PASS**) is top back end 17 with
the hold ECO on the top's `clk` inputs of commit 35af3fe, on slice back end
18, both of the RTL of commit 23377a3, before the mends. Every layout
figure below comes from slice back end 18 and top back end 17 unless it
names another.

| Level | Last layout | Sign-off |
|---|---|---|
| `rte_slice` | slice back end 25 (RTL of fc8911b) | **SIGNOFF PASS**, 28 checks passed: setup +29.1 ps at SS, hold +9.5 ps, 29.1 mW |
| `rte_top` | top back end 17 with the `port_eco` stage, on slice back end 18 | **SIGNOFF PASS**, 29 checks passed: setup +25.4 ps at SS, hold +8.1 ps, 149.1 mW |

No release has been made and `v1.0` is not tagged. The figures of every
sign-off run are in `runs/signoff.csv`.

## RTL freeze

The RTL was frozen at commit 4c80b0d. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message.
These changes have landed:

| Commits | Failing cases | Change |
|---|---|---|
| e282ce0, e5aa366 | `timeout` test, `one_entry_walk_straggler` | An expiry gets the second priority of the access table, and a record that arrives as a one-entry walk reads its head is walked. |
| 6a33b55 | `timeout_while_start_waits_for_room` | Expiries, ACKs and NACKs pass a replay start that waits for retire room. |
| 5eeb69c, 4c7bb57, 7a66e2e, 866976f, 1ec7b82, a795674 | `reset_core`, `reset_ahb`, `regs` tests | The four port handshakes follow the synchronized core reset. `ahb_hreadyout` is high and `ahb_hresp` low during `hresetn`, and an address phase in the first cycle after it is taken. The configuration is sent again after every core reset, also one that `hclk` does not see, and a counter read or RESUME write waiting across such a reset ends with ERROR. |
| 4934408 | `new_beside_stalled_flushes` | An ACK matches the retire pick only while that context holds a queued retire job. |
| 2ffea08, 27e4617 | `expiry_behind_long_ack`, `expiry_behind_five_acks`, `flush_put_off_four` | The timer parks an expiry that waits for its own ACK or NACK, and every flush put off for retire room, in four slots. |
| 9797c9c, a97708d, f71f666 | `nack` test's probes of a CRC NACK beside an acknowledged walk and beside full resume slots, `single_crc` | The retire walker takes turns with the replay walker for the link port and a bank, and a walk with both resume slots taken yields. Once a walk has reached its tail or sent 16 heads, the merge holds new descriptors of that context (new slice output `rpl_hold`), so that the replay ends under steady traffic. |
| 23377a3 | `nack_behind_full_slice` | `rte_ackdisp` sends the oldest waiting ACK or NACK whose slice has a credit. |
| 742fb0d, 27d9801, 8414365 | bench run `burst_slice`; `timeout_beside_three_stalled_walks`, `ack_beside_spent_retire_credits`, `ack_behind_walk_short_of_credits`, `timeout_beside_replay_and_stalled_walks` catch unsafe variants of the rule | A slice takes an ACK beside a retire walk that ends in that cycle, or beside a one-descriptor ACK that walks next with a retire credit (new `slc_ack` output `ret_room`). `rte_ackdisp` keeps waiting ACKs and NACKs as a list for each slice through 39 shared clock-gated rows, takes the slices in turn, and keeps queued NACKs in its three slots. |
| a9a4e91 | top placement trial of the mend: `10007 flops on clk exceed 9 chains of 1100` | The top has ten `clk` scan chains and one `hclk` chain; `scan_in` and `scan_out` are 51 bits wide, the `hclk` chain on bit 50. |
| 9b82187 | `replay_hold_beside_other_context`, `replay_hold_bursts_of_six`, `replay_end_alternating_contexts`, `replay_end_alternating_slices` | The merge holds a walked context's blocked descriptor only until it has taken two more replay heads of that slice since the context's last held-back descriptor, or, at the walk's tail, until the clear. `sch_` takes nothing while such a descriptor arrives, waits in the port register or is held, so other contexts wait on `sch_` only for those heads, and a replay ends under interleaved traffic. |
| eb5dfcf | `flush_put_off_six`, `expiry_behind_sixteen_acks` | An expired context keeps a code in its own timer counter. The timer offers a tick's new expiries first, parks any number of expiries that wait for their own ACK or NACK and offers them in rounds, and keeps a flush put off for retire room in one room register. The four park slots are gone. |
| 129f465 | `expiry_tick0_behind_duplicate_ack`, `flush_put_off_tick0`, `expiry_parked_beside_new_expiries` | The timer's new and parked expiries take turns: once a new expiry is taken or parked, the room register or a parked expiry gets the next offer while one may be waiting, so parked expiries and put-off flushes are offered at any TICK, 0 included, and beside any number of new expiries. A parked code is 01, not P, P. |
| 4cfbcb6 | `crc_nack_beside_acked_context` | A replay start, and an ACK or NACK while the replay walker is idle, count queued retire jobs of one context as one retire context. ACKs and NACKs that would add a retire context wait while a start waits, so acknowledged traffic of another context no longer holds the start. |
| c013aaa | `crc_nack_beside_acked_context` with its bound at 60 cycles, `crc_nack_in_overfed_slice` | A slice raises a new output, `crd_backlog`, while retire jobs of two contexts are queued or its first retire job has 16 or more descriptors left beside waiting records, and lowers it after 8 cycles without a retire credit. `sch_` takes nothing while the offered descriptor belongs to a slice that raises it. An ACK or NACK that a record kept out of the context pipeline goes ahead of the next record, except of a queued marker of its context or a queued record whose PSN it may name. |
| 2d0f354 | `flush_put_off_tick0_six`, `flush_put_off_tick3_six` | The room register is gone. A flush put off for retire room is parked in its counter as 11, not P, P, for the next round, and every offer of it waits for room with the ACKs and NACKs behind it, so a put-off is never taken without room and put off again. An offer of a parked expiry stays while the search finds nothing else. |
| fc8911b | `replay_end_alternating_contexts` (gate-level simulation at one seed, 494 per 1,000 cycles on `an_`; RTL bench 495 to 521 on seeds 1 to 39 with 6,000 descriptors offered, 7 of 39 below 500) | `crd_backlog` rises only while the slice is ahead of a pace of 34 descriptors in every 64 cycles, which a lead register counts, so the report never holds a slice below 531 per 1,000 cycles for longer than its round trip. The scenario offers 6,000 descriptors, not 4,800, so that its rate window lies inside the offered traffic at the faster intake. |

The slice has two new outputs, `rpl_hold` and `crd_backlog`. At synthesis
the slice has 49,352 cells and 10,085.8 um2 (51,200 and 10,157.7 um2 at commit 6a33b55), and the
top's own logic 46,391 cells and 8,820.6 um2 (44,995 cells at commit
6a33b55). With the mend of bursts to one slice (RTL of commit 8414365)
synthesis gives the slice 49,409 cells and 10,151.4 um2 and the top's own
logic 49,764 cells and 9,497.7 um2, `rte_ackdisp` 1,036.3 um2 of it; the
78 clock gates of its rows are not in that area. With the mends of
commits 9b82187 and eb5dfcf, synthesis gives the slice 50,050 cells and
10,212.4 um2 (9,469 flip-flops) and the top's own logic 49,721 cells and
9,523.7 um2. With those of commits 129f465 and 4cfbcb6 the slice has 51,720
cells and 10,322.3 um2 (9,474 flip-flops); each of the two alone gave
10,215.1 and 10,179.3 um2 with the same script (slice back end 22). With
the backlog report and the ACK turn (commit c013aaa) the slice has 52,390
cells and 10,442.0 um2 (9,478 flip-flops), and with the change to put-off
flushes (commit 2d0f354) alone 50,898 cells and 10,273.6 um2 (9,465
flip-flops). The
outlines that go with the freeze come from 54% routed utilization of the
slice and from the top floorplan script:

| Level | Die | Core |
|---|---|---|
| `rte_slice` | 145.584 x 149.04 um (21,697.8 um2) | 143.424 x 144.72 um (20,756.3 um2); 145.152 x 144.72 um (21,006.4 um2) in the same die since the mends, whose cells filled the narrower core to 54.6% (slice back end 19); 145.584 x 146.34 um (21,304.8 um2), across the die's full width and 1.62 um further south, since the mends of the timer's offers and the replay start; 145.584 x 148.23 um (21,579.9 um2), one row from the south edge and two from the north edge, since the mends of the replay start beside a retire backlog and of put-off flushes |
| `rte_top` | 301.536 x 414.72 um (125,053.0 um2) | 301.536 x 410.4 um (123,750.4 um2) |

The slice core follows from the third slice back-end run, whose cells grew
4.6% from global placement to global routing and filled the previous
145.152 x 146.88 um core to 52.6%. The top outline follows from the slice
outline by the floorplan script's rules (10.368 and 10.8 um channels, a
101.52 um band, a 93.744 um keep-out of 7.03%). The routed slice fills its
core to 53.9% with taps and SRAMs (slice back ends 17 and 18).

## Known defects

These are open:

- **Global route was optimistic on long high-fanout nets; the mend is laid
  out on the slice only.** Slice back end 20 put 76.9% of its 1,000 worst setup
  endpoints within 25 ps of extraction and top back end 18 47.6%, against
  90% (slice back end 18: 95.0%, top back end 17: 98.5%). The misses run
  through buffer nets that placement built: in the slice, 210 of the 224
  misses whose worst path starts at the same point on both sides gain over
  15 ps of wire delay on extraction on nets whose driver sees over 40 fF, up
  to 68 ps on one net of 106 loads (`make correlation-paths-slice`); at the
  top, one BUFx24 drove 127 loads of the merge's head buffers. The estimate
  joins the pins of a routing cell at one point, and the routed tree reaches
  the far loads over a longer path. Since commit bf43b47 placement leaves no
  net above 40 loads; slice trial 22 on that bound read 98.8% at 54.3%
  routed utilization, and its top trial on the views of slice back end 20
  92.4% (both counted before their ECOs), and slice back ends 22, 23 and
  24, laid out to the end with it, 95.6%, 99.0% and 96.8%. Top back end 20,
  on slice back end 25's views, read 99.2% at the extraction of its route,
  and has not been laid out to the end.
- **A CRC NACK's replay waits for the retire walks queued ahead of it.**
  A slice keeps its retire jobs in a first-in first-out queue of three and
  takes a NACK only with retire room, so a NACK's retire walk, and the
  replay start after it, wait for every acknowledged descriptor whose walk
  was queued first. With 400 descriptors of one context acknowledged in one
  ACK and a CRC NACK of another context of the slice one cycle later, the
  replay starts 582 cycles after the NACK. Contexts fed in turn in bursts
  of about 500 cycles after 1,500 idle ones, with a CRC NACK 200 cycles
  into each burst, start it 75 to 115 cycles after the NACK (seeds 1 to
  39), because after idle time the backlog report's lead sits at its floor
  of -64 and lets the slice take 64 descriptors beyond its pace before it
  reports a backlog. These are RTL bench runs of trial scenarios that main
  does not hold, against the few tens of cycles of the specification's
  *Replay order*.
- **Other contexts wait a few cycles on `sch_` beside a held replay.**
  While the merge holds a walked context's descriptor, `sch_` takes nothing
  until the merge has taken two replay heads of its slice. Beside a
  200-head replay, a descriptor of another context behind bursts of three
  of the walked context waits at most 4 cycles on `sch_`, and 7 behind
  bursts of six (scenarios `replay_hold_beside_other_context` and
  `replay_hold_bursts_of_six`, which allow 12), where moving each
  descriptor ahead of it on in a cycle would take 3 and 6. No proof bounds
  the wait. A context fed alone slows during its replay: `single_crc`
  carried 666 per 1,000 cycles after the hold (686 before it), and 688 since
  the backlog report and its ACK turn.
- **The retire backlog report rests on chosen thresholds.** A slice fed
  beyond its rate holds `sch_` through `crd_backlog`, so a CRC NACK's replay
  starts 23 to 52 and 22 to 48 cycles after the NACK on seeds 1 to 39
  (`crc_nack_beside_acked_context`, `crc_nack_in_overfed_slice`, bound 60),
  against 684 to 686 and 535 to 747 before. The report's thresholds (two
  retire contexts, 16 descriptors, 8 cycles without a retire credit, a pace
  of 34 descriptors in 64 cycles) are chosen, not derived, and no proof
  bounds the acknowledged backlog under other traffic or the intake of a
  window. Two contexts of one slice fed in turn carry 515 to 544 per 1,000
  cycles on every port on seeds 1 to 39, against the 500 that
  `replay_end_alternating_contexts` requires (a pace of 35 in 64 gave 533
  to 558, with replay starts up to 53 cycles, on seeds 1 to 13). The margin
  of 8 cycles under the replay start's bound of 60 is thin. One destination
  alone carries 700 per 1,000 cycles in the `single` run, against 714
  before, and `single_crc` 688 against 666.
- **The `nack` test's jitter probe fails on a few seeds.** The four slices'
  LFSRs are identical and run in step from reset, so six backoffs decided
  in consecutive cycles, one slice after another, can spread over less than
  32 cycles. The probe fails on 3 of seeds 101 to 200 at commit 6a33b55
  (129, 166 and 176), and at commit 6dc6615 on none of them but on seeds 10
  and 22 of seeds 5 to 24. The specification promises a maximal-length LFSR
  in each slice with a non-zero seed, and no spread for backoffs started in
  consecutive cycles.
- **New expiries go ahead of put-off flushes.** Put-off flushes take the
  room in rounds, but the new expiries after a tick are offered first, and
  each holds the context pipeline for three cycles or takes room that
  appears while it is offered. With six error-state contexts of one slice
  fed every 40 cycles at TICK 0, the last put-off of a group therefore waits
  for the next group's expiries and comes back 77 cycles after its `sch_`
  transfer, where the five before it come back 26 to 49 cycles after theirs
  (`flush_put_off_tick0_six` allows 79). The table gives the longest wait
  from `sch_` to `ret_` in cycles over about 2,000 cycles of such a feed
  from cycle 600. Beside an acknowledged context of the same slice fed every
  fourth cycle, descriptors come back up to 245 cycles after their `sch_`
  transfer at TICK 0 and 321 at TICK 3, far beyond one tick. Traced at
  TICK 0, the context pipeline's lookup stage is busy in 794 of 1,000
  cycles, retire room and a free pipeline meet in only 83, an error-state
  record's new expiry mostly passes the pipeline without room and is put
  off (40 of 107 expiries taken), and each put-off that is taken lets an ACK
  of the acknowledged context in ahead of the next offer. Parking an
  error-state record's context as a put-off at once, instead of arming one
  tick, brought TICK 0 to 146 cycles and TICK 3 to 129 in a trial, against
  the 138 and 142 that the specification's words give, and added 80 um2
  to the slice at synthesis, so it is not on main. No scenario of the bench
  holds this case.
  `flush_put_off_six` returns every descriptor within 296 cycles against the
  320 it allows (311 before). Nothing proves that the timer's eight-entry
  load queue cannot overflow now that park, pass and take writes go ahead of
  it.

  | Feed | Before commit 2d0f354 | After |
  |---|---|---|
  | TICK 0 or 1, every 40 cycles | 1,622 | 77 |
  | TICK 2, every 40 cycles | 153 | 76 |
  | TICK 3, every 40 cycles | 124 (1,015 in `flush_put_off_tick3_six`) | 76 (61 in `flush_put_off_tick3_six`) |
  | TICK 0, every 30 cycles | 982 | 97 |
  | TICK 0, every 37 cycles | 258 | 74 |
  | TICK 0, every 41 cycles | 1,982 | 78 |
  | TICK 0, every 50, 64 or 100 cycles | 88, 59, 59 | 52 |
  | TICK 0, every 40 cycles, beside an acknowledged context | 2,302 | 245 |
  | TICK 3, every 40 cycles, beside an acknowledged context | 2,143 | 321 |

- **The slice's timing views are optimistic.** OpenSTA's
  `write_timing_model` sets the SDC's derates aside, and in slice back end
  10 an output driven by an INVx1 into 20 fF of top wire read 58 ps less in
  the view than on the slice. The top SDC applies its 5% to the views, and
  the slice drives each output from a buffer at its pin (slice back end
  11); flat timing remains the check of the rest.
- **Global route was optimistic at the top in top back end 15.** There
  80.9% of the 1,000 worst setup endpoints lay within 25 ps of extraction
  against 90%, global route 7.6 ps optimistic on the mean. Top back end 17
  reads 98.5% and 1.2 ps pessimistic; the two runs have not been compared
  endpoint by endpoint, so the cause of the change is not known. The slice
  passes (95.0%, slice back end 18).
- **Mutant survivors.** The top's mutants check on the RTL of commit
  2db31aa (`signoff run signoff/rte_top.toml --only mutants`, 2,959 s on
  three cores) caught 28 of 30 and 17 of 20 and left five survivors. A
  scenario added since catches `rte_ingress` line 239 on the check's own
  mutant model and on a hand-mutated copy
  (`replay_end_alternating_slices_slice3`). `slc_timer` line 216 has no
  test: it lets one parked expiry of slice 1 be offered once more after a
  tick, which delays a later expiry by up to two cycles, within what the
  interface specification's *Latency* section allows (55 to 69 cycles
  against 57 to 71 under the mutant, bound 73); the argument is reasoned,
  not proved. The other three stand from earlier draws: `slc_record` line
  111 by the proof that the record buffer never holds two records,
  `rte_merge` line 91 by an argument from the RTL that is not proved, and
  `slc_bank` line 146, which changes only cycles that the specification
  leaves free. The end of the top's sign-off configuration gives each
  argument. Of the slice's survivors on the RTL of 23377a3, `make
  formal-slice` proves two (`slc_record` line 108 and `slc_ack` line 322)
  unable to change any output that a user reads, under assumptions that it
  states; the third (`slc_find_first` line 28) makes a record wait one
  cycle for its bank, which the specification allows, and has no test. On
  the RTL of 2db31aa (slice back end 20's sign-off) the slice's check
  caught 27 of 30 and 17 of 20. Its three new survivors, on `slc_timer`
  line 235 (the expiry search, one context's bit each), are caught by two
  later scenarios, `expiry_parked_behind_duplicate_ack` (a parked expiry
  that no round offers again: the time-out is lost) and
  `expiry_behind_sixteen_parked` (a new expiry found only among the parked
  ones: 83 to 105 cycles against the bound of 73), shown on the check's
  mutant netlist and on a hand-mutated copy of the RTL; the check itself
  has not run again. `expiry_behind_sixteen_parked` catches the two new-
  expiry mutants only at some tick phases (10 of 16 in single trials), and
  the effect of a parked expiry of local context 68 being offered again as a
  new one has no test. The proofs assume
  that the retire walker frees only allocated entries, which no check
  proves.
- **A time-out beside sixteen parked expiries can pass its bound.** With
  sixteen parked expiries in a slice and two lower-numbered contexts timing
  out in the same tick, the first held-back descriptor of a later time-out
  was counted 73 to 83 cycles after its first send at tick phases 3 to 12,
  against the 73-cycle bound. The interface specification counts one or two
  cycles for each item ahead of an expiry and gives no bound once that work
  exceeds 8 cycles, so this is at its edge; no scenario holds it. These
  figures are of the RTL before commit 129f465, whose turns add a parked
  offer after each new expiry taken ahead of the expiry; they have not been
  measured since. On the RTL on main, with TICK 15 and TIMEOUT 3 and four
  lower-numbered contexts of the slice timing out just before another, the
  hold of that context was counted 71, 71, 77 and 75 cycles at four tick
  phases, and 81 to 87 with six such contexts, against 73; these were
  probes, and no scenario holds them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice setup slack at SS | not negative at sign-off | +29.1 ps at sign-off in every mode, the reset bound included | slice back end 25 |
| Slice hold slack | not negative at SS and FF | +9.5 ps at sign-off | slice back end 25 |
| Top setup slack at SS | not negative at sign-off | +25.4 ps at sign-off on the repaired, routed top | top back end 17 with `port_eco` |
| Top hold slack | not negative at SS and FF | +8.1 ps at sign-off | top back end 17 with `port_eco` |
| Slice and top global route | no overflow | 0 and 0 | slice back end 17, top back end 15 |
| Detailed route | no violation | slice 1 after seven passes and 0 after its ECO; top 6 after eight passes and 0 after the ECO's route of every net | slice back end 17, top back end 15 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed | slice back end 25 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed | top back end 17 with `port_eco` |
| New descriptor, `sch_` to `pe_`, empty queue | at most 9 cycles | 4 cycles by design; the bench checks the bound on every watched descriptor and saw no miss | bench runs of the sign-off runs |
| After a NACK, nothing of its context enters the egress queue later than | 6 cycles | 3 cycles by design; the reference model checks the bound on every NACK and saw no miss | bench runs of the sign-off runs |
| Spread throughput | at least 744 descriptors per 1,000 cycles | 760 on every port, 0 replayed; 760 on the RTL on main | bench run `workload` at commit 28d8699; at commit fc8911b |
| Bursts to one slice | at least 744 descriptors per 1,000 cycles | 759 to 761 on `sch_` and 760 to 773 on the other ports on seeds 1 to 8, 0 replayed; 227 to 242 before the mend | bench run `burst_slice` at commit fc8911b |
| One destination | at least 500 descriptors per 1,000 cycles | 714 on every port, 0 replayed; 700 on the RTL on main | bench run `single` at commit 28d8699; at commit fc8911b |
| Coverage | 90% of lines and of branches | slice 99.40% and 99.41%, top 99.26% and 99.07% | slice back end 10; top sign-off at commit 84a8f10 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 28 of 30 and 19 of 20 (RTL of fc8911b, slice back end 25); top 28 of 30 and 17 of 20 on the RTL of commit 2db31aa, one survivor since caught by a new scenario | slice back end 25; top: `signoff run --only mutants` at commit 2db31aa |
| Slice cells | about 24,000 | 50,802 synthesized, 48,433 placed, 51,019 routed | slice back end 10 |
| Top's own cells | about 16,000 | 44,995 synthesized, 44,154 placed, 47,941 at global route; 49,152 in the last routed top | top back end 7; top back end 4 |
| Placed cells, four slices and the top | about 112,000 | 237,886 (4 x 48,433 + 44,154) | slice back end 10, top back end 7 |
| SLVT share | at most 28% | slice 12.6% routed (`scripts/slvt_share.py`), top 14.9% after placement | slice back end 10, top back end 4 |
| Slice utilization, routed | 54% | 53.9% of the 143 x 145 um core (RTL of 23377a3); 53.8% of the 145 x 145 um core (RTL of 2db31aa); **54.52%, a miss,** and 54.3% of the 145 x 146 um cores (RTL of 89e5437); 54.1% of the 146 x 148 um core on the RTL of c013aaa and 2d0f354, and 54.2% on the RTL on main | slice back ends 18, 20, 22 and 23; slice back ends 24 and 25 |
| Channels between slices | at most 12 um | 10.368 and 10.8 um | top back end 3 |
| Monitor keep-out | about 7% of the top outline | 7.03% | top back end 3 |
| Scan shift through every chain | every chain passes | slice 10 of 10 and top 50 of 50 through the slices, on the final netlists | `make scan-shift-slice`, `make scan-shift-top` (slice back end 18, top back end 17 with `port_eco`) |
| Clock slew | at most 60 ps | slice 43.1 ps at TT, 0 of 9,487 pins over; top 46.8 ps at TT, 0 of 8,645 pins over | slice back end 18, top back end 17 with `port_eco` (sign-off) |
| Static IR drop | slice 1.0%, top 1.5%, both 2.5% | slice 0.75% (VDD) and 0.26% (VSS); top 1.15% (VDD) and 1.20% (VSS); added, 1.90% and 1.46%; estimates, since the SRAMs' power rests on their typical views and each slice's power on its sign-off figure | slice back end 18, top back end 17 with `port_eco` (sign-off) |
| Pre-route to extracted slack | within 25 ps on 90% of 1,000 endpoints | slice 95.0% (global route 2.0 ps pessimistic on the mean), top 98.5% (1.2 ps pessimistic; 80.9% in top back end 15), on the flow's extractions | slice back end 18, top back end 17; on the RTL on main the slice read 76.9% and the top 47.6%, misses (slice back end 20, top back end 18), and the slice 98.8% with the fanout bound of bf43b47 (slice trial 22, stopped before its ECO) 96.8% in slice back end 24 and 96.4% in slice back end 25 |
| Flat timing across the hierarchy | no negative slack; views within 25 ps of it | setup +12.6 ps and hold +3.8 ps at SS, hold +1.4 ps at FF; the views read each clock's worst setup 12.9 ps better and hold 14.1 ps better at SS, and paths from the top's registers into the slices up to 57.0 ps better in setup where both read over 500 ps | `scripts/flat_timing.sh`, top back end 17 with `port_eco` on slice back end 18 |

The throughput figures are measured as the specification's *Throughput*
section states: at the wire rate with one ACK per descriptor, over ten
time-outs (28,000 cycles at the reset values) after 3,000 of warm-up, the
slowest port giving the figure, and a replay failing the run.
Figures before detailed routing are estimates, and so is every figure on a
path through an SRAM, whose view is typical only. Slice back end 17 and top
back end 15 ran on the RTL of commit 23377a3; figures whose run names an
earlier back end come from earlier RTL. The slice's sign-off ran the bench
of commit ba13942, whose throughput windows were shorter than one time-out;
the throughput rows give the bench of commit 28d8699 and later. The runs
table is in [runs/index.rst](runs/index.rst).

## Using the repository

You need the tools installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. `make model` also needs the Debian
package `rumur`, and `make formal-slice` SymbiYosys with Yices and `patch`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants, the slice flow through global placement, floorplan and scan targets, early sign-off of both levels, four-state simulation, the slice's formal proofs |
| `make place-slice`, `make place-top` | synthesis, floorplan, power grid and placement of a level |
| `make backend-slice`, `make backend-top` | clock tree, routing, fill, the ECO on the extraction, GDS and views of a level |
| `make signoff` | both levels to GDS from a clean build, then `signoff` on each level and the project's own checks; the slice's sign-off runs on `SIGNOFF_JOBS` cores beside the top's back end; each level's figures go to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` runs `signoff run --release` against that record instead |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, from their routed databases |
| `make correlation-slice SLICE_RUN=...`, `make correlation-top TOP_RUN=...` | the correlation tables in `runs/correlation/` |
| `make scan-shift-slice`, `make scan-shift-top`, `make flat-timing` | scan shift simulation of every chain, and flat timing across the hierarchy |
| `make formal-slice` | the formal proofs behind the slice's mutant survivors (SymbiYosys, about 3 minutes on two cores) |
| `make model` | the Murphi protocol models |

`make ci` is the test command. Build results go to `build/`, which is never
committed, and every tool run adds its wall time to `build/stage_times.txt`.
Pin the thread counts (`THREADS`, `ROUTE_THREADS`, `TOP_THREADS`,
`TOP_ROUTE_THREADS`) so that runs repeat exactly. Run only one detailed route
at a time: the slice's router holds about 19 GB and the top's about 20 GB.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`top/`, `slice/`, wrappers in `common/`) |
| `tb/`, `model/ref/` | self-checking top-level bench and its reference model |
| `model/` | Murphi models of the retry protocol and of the pipeline |
| `constraints/` | SDC by level and mode (`func`, `capture`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, the kit set-up generator, the setup margins and the pin-order files |
| `signoff/`, `designs/` | sign-off configuration and locked limits, design files |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, models, constraints, flow set-up and cell lists, integration notes |
| `runs/` | runs table and records |
