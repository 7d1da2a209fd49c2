Slice back end, seventeenth run
===============================

This run is the slice part of the build of commit ba13942 in an empty build
folder on a newly set-up machine of the same size (15 cores, 47 GB), with
``THREADS=12 ROUTE_THREADS=14 TOP_THREADS=10 TOP_ROUTE_THREADS=14``:
``make backend-slice``, then ``make signoff-slice-level SIGNOFF_JOBS=4``
beside the top's back end (:doc:`top-backend-15`). Its RTL holds the
changes of commits 5eeb69c to 23377a3 (port handshakes and register bus
after each reset, the configuration sent again after every core reset, the
retire and replay walkers' turns, the merge hold at the end of a replay,
four parked expiries and put-off flushes, and the retire pick matching only
a queued retire job), which no earlier layout had.

Results
-------

Synthesis gave 49,352 cells. Global placement and placement met the
75 ps placement margin with +61.0 ps at SS (52.5% of the core, 11.2%
SLVT); global route had no overflow and read +50.1 ps of setup at SS and
+10.1 ps of hold at FF after 28 hold buffers were legalized.

Detailed routing left 14,081, 1,385, 914, 18, 2, 1 and 1 violations in its
seven passes (49,775 cells, 53.9% of the core). The ECO's first stage read
+24.5 ps of setup at SS and -1.3 ps of hold at FF and 164 slew violations
on the extraction of the route, buffered 21 nets beside their weak drivers
and split 5, and routed the 1,761 nets on and beside its 160 new or changed
cells again: 4,787 violations down to 0 in six passes. Its second stage
read +12.8 ps of setup at SS, +6.2 ps of hold at FF and 4 pins over the
slew limit on the extraction after that route; the slew repair of commit
ba13942 buffered 2 nets halfway and routed 4 nets again with no violation.
The final extraction read +5.7 ps of hold at FF and no slew violation, and
``check_antennas`` was clean::

    timing: eco_extraction_repair ss  setup WNS     12.8 ps TNS        0.0 ps  hold WNS    24.9 ps TNS      0.0 ps
    timing: eco        ff  setup WNS    260.5 ps TNS        0.0 ps  hold WNS     5.7 ps TNS      0.0 ps
    electrical: eco        violations: slew 0, capacitance 0, fanout 0

The setup margin fell from +50.1 ps at global route to +12.8 ps on the
final extraction, most of it (+24.5 to +12.8 ps) in the ECO's route. The
worst endpoints on that extraction are the replay walker's entry register
``u_replay.current`` (+12.8 to +34.9 ps) and the open context registers'
heads ``u_ctx.open_head`` (+22.5 ps and up).

The flow's correlation of the 1,000 worst setup endpoints::

    correlation: 950 of 1000 worst setup endpoints within 25 ps (95.0%, 90% needed), mean global route minus extracted -2.0 ps, 0 endpoints without a global-route slack

so the pending row ``correlation_slice`` goes.

The clock tree's insertion at FF was 141.5 ps on the mean at the
registers, and 63.8 ps of skew between the earliest register and the
latest SRAM clock pin.

Sign-off
--------

``scripts/signoff.sh slice`` ran ``signoff run signoff/rte_slice.toml -j 4
--record`` beside the top's back end and took 6,668 s::

    SIGNOFF PASS rte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=49349 die_area_um2=21698 core_area_um2=20756
      cell_area_um2=7628.1 wire_length_um=3.6052e+05 power_mw=28.651
      period_ns=1.25 setup_slack_ns=0.012759 hold_slack_ns=0.006259

The bench check ran the bench of commit ba13942, whose spread,
one-destination and burst figures (1,000, 724 and 977 in
``runs/signoff.csv``) come from windows shorter than one time-out; the
bench of commit 28d8699 and later measures them over ten time-outs at the
wire rate (760, 714, and 227 to 242 for bursts, which fail). The mutants
check caught 28 of 30, and 19 of 20 in control logic; its three survivors
are those described at the end of ``signoff/rte_slice.toml``::

    note: survivor 0 (all): rtl/slice/slc_find_first.sv:28: u_bank.g_find[0].u_low.node_found[2286] stuck at 0 in 'node_found[level-1][2*n] || node_found[level-1][2*n+1]', in the logic of u_bank.g_find[0].u_low.node_found
    note: survivor 1 (all): rtl/slice/slc_record.sv:108: bit 0 of a constant inverted in 'hold_desc[1]', in the logic of u_record.hold_desc
    note: survivor 93 (control): rtl/slice/slc_ack.sv:321: 'job_ctx[j] == query_ctx[q]' inverted, in the logic of u_ack.query_job

A build of the same commit with the same thread counts, on an earlier
machine that was then replaced, gave the same figures at every stage and
the same sign-off figures.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; the ECO's stages on 14
threads, the views three runs of one corner each)::

     119.17 s rte_slice/synth/rte_slice.v
      14.25 s rte_slice/floorplan.odb
      37.86 s rte_slice/pdn.odb
     277.71 s rte_slice/place_global.odb
      40.26 s rte_slice/place.odb
     105.47 s rte_slice/cts.odb
     131.36 s rte_slice/grt.odb
     876.61 s rte_slice/route.odb
      27.76 s rte_slice/eco_routed.odb (extraction)
     686.02 s rte_slice/eco_routed.odb
     795.08 s rte_slice/eco.odb
      76.56 s rte_slice/final/rte_slice.spef
       8.99 s rte_slice/final/rte_slice.gds
      98.13 s rte_slice/views (three corners)

The slice took 55 minutes from synthesis to its views.

.. image:: images/slice_route_17.png
   :width: 400
