Slice back end, twentieth run
=============================

The slice with the RTL on main at commit 2db31aa: the mend of bursts to one
slice, the timer's mend (commit eb5dfcf: waiting expiries parked as a code in
their own counters) and the wider core of commit f9e2a6e. Built from an
empty build folder with ``make THREADS=12 ROUTE_THREADS=14 backend-slice``,
beside the bench and mutants checks on three to five cores. The slice's
sign-off has not run in full on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - synthesis
     -
     -
     - 50,050 cells, 10,212.4 um2, 9,469 flip-flops
   * - placement
     - +24.3
     -
     - 47,885 cells, 7,424 um2 of cells, 52.4% of the core; 12.8% SLVT
   * - clock tree
     - +79.8
     - +27.9 (SS), +8.9 (FF)
     -
   * - global route
     - +45.1
     - +30.8 (SS), +10.0 (FF)
     - overflow 0
   * - detailed route (7 passes)
     -
     -
     - 0 violations; 50,360 cells, 53.8% of the core; 2,240 s
   * - extraction of the route
     - +8.0
     - +26.8 (SS), +2.5 (FF)
     - before the ECO's repair
   * - ECO (repair on the extraction, touched nets routed again)
     - +34.3
     - +29.2 (SS), +9.8 (FF)
     - 0 violations after its routes; ``check_antennas`` clean
   * - ``port_eco``
     - +34.3
     - +9.8 (FF)
     - worst hold from the clk inputs 10.0 ps against the 8 ps floor, so the
       database is left as it is

The flow's own lines::

    route: routed cells 50360, cell area 7721 um2, taps 66 um2, macros 3511 um2, core 21006 um2, utilization 53.8%, router violations 0
    port_eco: hold meets the margin and the floor, so the database is left as it is
    correlation: 769 of 1000 worst setup endpoints within 25 ps (76.9%, 90% needed), mean global route minus extracted 10.7 ps, 0 endpoints without a global-route slack

``scripts/check_floorplan.py`` on the final database: utilization 53.8%
(cells and taps 7,798 um2, SRAMs 3,511 um2, core 21,006 um2), PASS.
``scripts/slvt_share.py``: 12.2% SLVT, PASS.

Sign-off
--------

``signoff run signoff/rte_slice.toml --only slack,clocks,electrical -j 4``
on the final database, in a folder of its own::

    PASS  electrical   19 of 19 items passed, 471 s
    PASS  slack        63 of 63 items passed, 473 s
    PASS  clocks       15 of 15 items passed, 1091 s
    figures: period_ns=1.25 setup_slack_ns=0.034299 hold_slack_ns=0.009506

``signoff run --early`` on its global placement passed (5 checks).
``make scan-shift-slice`` on its final netlist: ``scan_shift: PASS 10
chains``.

The full sign-off, ``scripts/signoff.sh slice`` (``signoff run
signoff/rte_slice.toml -j 4 --record``), ran on the same build folder
beside the top's back end from 21:06 and passed in 9,798 s::

    SIGNOFF PASS rte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_spread_desc_per_kcycle=760 bench_single_desc_per_kcycle=714 synth_cells=50047
      die_area_um2=21698 core_area_um2=21006 cell_area_um2=7732.2 wire_length_um=3.5897e+05
      power_mw=29.266 period_ns=1.25 setup_slack_ns=0.034299 hold_slack_ns=0.009506
      timed_endpoints=59948 exceptions=8 excepted_endpoints=9850 max_delays_ns=0.65

Items read from its report: static IR drop 0.263% on VDD and 0.268% on VSS
(at most 1%), at the context-table SRAM; power 29.27 mW on the workload
run at TT, an estimate, as the SRAMs' views are typical only; DRC deck 258
rules on 45 of 225 windows, 0 judged markers; 0 opens, shorts and routing
rule violations; line coverage 99.2%, branch coverage 98.9%; the bench's
15 runs took 109 s in all, over the 40 s that the design file names.

The mutants check drew 30 mutants and caught 27 (90%, at least 85%), and 17
of 20 in control logic (85%, at least 70%). Survivors: ``slc_find_first``
line 28 and ``slc_record`` line 108 as before; ``slc_ack`` line 322 (line
321 before a line was added above it), which ``make formal-slice`` covers
as before; and three new ones on ``slc_timer`` line 235, the search of
expired timers, each on one context's bit: the new-expiry term of local
context 231 stuck at 0, bit 2 of local context 68's counter inverted in
that term, and the round parity stuck at 0 in the parked term of local
context 240. They need tests.

Correlation misses
------------------

The correlation fails: 76.9% against 90% (slice trial 20: 94.0%, slice
back end 19: 88.3%). Of the 231 misses, 85 end at ``u_bank.free_map``, 75 at
``u_replay.pending``, 31 at ``u_timer.counter``, 15 at ``u_ctx.open_head``
and 11 at ``u_ack.slot_psn``. The worst, ``u_ctx.open_head[1][8]_reg/D``,
reads +45.1 ps on the global routes and +8.0 ps extracted. Its path runs
through two buffer nets that placement built, of 63 and 98 loads
(``place2027``, ``place2026``): their wire delays are 31.9 and 76.5 ps on the
global routes and 48.1 and 93.8 ps extracted, while their wire capacitance
reads lower extracted (15.1 and 20.0 fF against 17.0 and 23.4 fF). The
estimate therefore lacks resistance on long nets of many loads; the
reset-tree misses of slice back end 19 showed the same. The cause (layer
assignment, vias or the fitted values) has not been found.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 12 threads, 14 for the route
stage, with three to five cores taken by the checks): synthesis 259,
floorplan 23, grid 66, global placement 459, placement 67, clock tree 179,
global route 242, route 2,240, ECO 47 + 2,963 + 1,778, ``port_eco`` 235,
extraction 131, GDS 17, views 56 + 58 + 53, 148 minutes in all.

Not run
-------

Flat timing, and the top on these views until top back end 18.
