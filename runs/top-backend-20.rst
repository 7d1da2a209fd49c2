Top back end, twentieth run
===========================

The top on the RTL of main (that of commit fc8911b) and on the views of
:doc:`slice-backend-25`, in the build folder of that run, with ``make
THREADS=8 ROUTE_THREADS=8 TOP_THREADS=8 TOP_ROUTE_THREADS=12 backend-top``.
Synthesis, placement, the clock tree and the global route ran with 8
threads on the RTL, constraints and flow of commit fc8911b (the commits up
to f77e69d change only documents and a testbench comment), and the route
at commit f77e69d with 12. The ECO's first stage stopped there (below) and
ran again at commit c8f2e07.

Results
-------

Synthesis gave 49,619 cells of the top's own logic (9,520.5 um2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global placement
     - -90.7
     -
     - the miss is the flow's ``test_mode`` to ``ahb_hresp`` bound, as in
       top back ends 17 and 18
   * - placement
     - -85.7
     -
     - 50,086 cells, 10.8% SLVT, 8,036 um2 of cells, 79.0% of the core
       with the slices
   * - clock tree
     - -10.9
     - +12.6 (SS), +8.0 (FF)
     - 2,966 hold buffers; 55,378 cells
   * - global route
     - -21.7
     - +12.8 (SS), +10.0 (FF)
     - no overflow; 150 and 32 slew buffers, 55 hold buffers; 55,765 cells
   * - detailed route (last pass 7)
     -
     -
     - the router's counts 10,301, 1,613, 1,022, 45, 13, 9, 9 and 6; 6
       violations left for the ECO's route; 79.6% of the core with the
       slices; 6,690 s on 12 threads
   * - extraction of the route
     - -19.8
     - +26.0 (SS), +1.7 (FF)
     - 26 slew violations
   * - ECO repair on that extraction
     - -19.8
     - +29.2 (SS), +10.0 (FF)
     - 170 long-net buffers, 71 slew buffers, 116 hold buffers on 121
       endpoints; 0 slew violations on its estimate
   * - ECO, first stage: every net routed again
     -
     -
     - 359 new or changed cells legalized (76.8 um at most); 56,815 nets,
       the router's counts 10,945, 1,654, 1,035, 31, 2, 2 and 0; 6,966 s
       on 12 threads
   * - ECO, second stage: extraction of the routed database
     - -19.3
     - +29.0 (SS), +8.5 (FF)
     - 4 pins over the slew or capacitance limit; 11 nets over 288 ps
       buffered halfway, 22 nets routed again (757, 147, 151, 4 and 0
       violations), then 0 pins over; ``check_antennas`` clean; 4,736 s
       for the stage
   * - ``port_eco``
     - -19.3
     - +29.0 (SS), +8.5 (FF)
     - hold from the 146 ``clk`` inputs 15.1 ps with the margin of 41 ps,
       so the database is left as it is; 147 s

Every setup miss above is the flow's bound of one core cycle from the
``test_mode`` input to ``ahb_hresp``, which the flow's SDC sets so that
repair keeps the test controls' trees short. Sign-off holds ``test_mode``
constant in each of its modes (0 in ``func``, 1 in ``capture`` and
``shift``), so it does not time that path. Every other endpoint has +50.2
ps or more at global route.

The ECO's buffer removal
------------------------

The ECO's first stage stopped in its setup repair::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -19.793 |   -21466.6 |      -19.8 |      1 | ahb_hresp
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The path runs from ``test_mode`` (38 fF over its three loads, 57.8 ps) through
``_85275_`` (INVx11), ``place5965`` (BUFx12f), three gates and
``place2110`` (BUFx6f) to ``ahb_hresp``. The removal of ``place5965``
estimates the slew of the merged net on its global route, and the global
router holds no route for a net that already has wires. Four trials on
the routed database, each from the same point of the stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - setup repair as the flow runs it
     - GRT-0703 again, so the stop repeats
   * - the route stage's guides written and read back into the router
       before the incremental route starts
     - the removal goes through (-19.8 to -4.7 ps), but the incremental
       route's end then spent over 10 minutes in maze routing
       (``FastRouteCore::mazeRouteMSMD`` under ``endIncremental`` in a
       backtrace) and was stopped
   * - setup repair with only buffer removal, before the incremental
       route starts
     - the resizer stops with signal 11 in
       ``grt::GlobalRouter::getPinGridPositions``
   * - setup repair with ``-skip_buffer_removal``
     - no stop, no move found, -19.8 ps

``flow/top/eco.tcl`` therefore runs the ECO's first stage with
``-skip_buffer_removal`` on setup repair. The flow's bound stays missed by
19.8 ps, and no target changed.

Sign-off
--------

``CORES=12 bash scripts/signoff.sh top`` on this layout, with the slice's
outcome from slice back end 25's sign-off. The project's checks ran beside
the level for the first time. The level's lines::

    PASS  bench        16 of 16 items passed, 2438 s
    PASS  electrical   19 of 19 items passed, 2929 s
    PASS  slack        66 of 66 items passed, 2932 s
    PASS  gatesim      24 of 24 items passed, 3502 s
    FAIL  clocks       18 of 24 items passed, 3676 s
    PASS  drc          3 of 3 items passed, 4561 s
    PASS  mutants      2 of 2 items passed, 4764 s
    figures: bench_spread_desc_per_kcycle=760 bench_single_desc_per_kcycle=700 synth_cells=49613 die_area_um2=1.2505e+05 core_area_um2=1.2375e+05 cell_area_um2=8742.6 wire_length_um=6.3297e+05 power_mw=150.49 period_ns=1.25 setup_slack_ns=0.024132 hold_slack_ns=0.00847 timed_endpoints=65119 exceptions=14 excepted_endpoints=7920 max_delays_ns=3.75
    SIGNOFF FAIL rte_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The two clock misses, read in an STA of the layout at SS without the
derates:

- ``u_egress.pending_index[6]_reg`` and nine other registers hang on
  ``clknet_leaf_184_clk_regs``, one BUFx8 with 12 loads and 56 fF. The tree
  stage hung both SRAMs' clock pins on that net (``clock: hung
  u_egress.gen_bank[0].u_bank.u_ram/clk on clknet_leaf_184_clk_regs``),
  and their pins are most of its load.
- ``u_ackdisp.gen_row[28].stored_data[12]_reg`` and three others sit behind
  the row's clock gate, whose branch leaves ``clkbuf_1_0_0_clk`` through 29
  delay buffers (``delaybuf_7_clk`` to ``delaybuf_35_clk``) that the tree
  builder added. They are clocked at 658 ps, the register that drives
  them at 584 ps.

Both stand in ``signoff/pending`` with their figures. Top back end 17
passed both items. Both need a change to the tree stage or a scripted ECO
of the tree on the routed database, and neither has been tried.

The level took 4,764 s on 12 cores and reads setup +24.1 ps, hold +8.5 ps
and 150.5 mW. The two pending rows were written while it ran, so it reads
FAIL, not OPEN. The mutants check left six survivors. ``rte_merge`` line 91
and ``slc_bank`` line 146 stand from earlier draws with the README's
arguments. ``rte_slice`` line 316 (``rec_taken`` stuck at 1, in slice 3),
``slc_record`` line 118, ``slc_timer`` line 296 and ``slc_timer`` line 241
have neither a test nor an argument yet. The project's checks, beside the level::

    signoff: PASS four_state (109 s)
    signoff: PASS scan_shift_slice (150 s)
    signoff: PASS scan_shift_top (790 s)
    signoff: PASS flat_timing (2822 s)
    signoff: PASS correlation_slice (0 s)
    signoff: PASS correlation_top (0 s)
    signoff: PASS slvt_slice (2 s)
    signoff: PASS slvt_top (2 s)
    signoff: PASS floorplan_slice (44 s)
    signoff: PASS floorplan_top (72 s)
    signoff: failed steps: level_rte_top; open items on the pending list: 0
    11 passed, 1 failed, 0 open

Correlation
-----------

The finish stage compares the 1,000 worst setup endpoints on the
extraction of the route with their global-route slack::

    correlation: 992 of 1000 worst setup endpoints within 25 ps (99.2%, 90% needed), mean global route minus extracted -6.1 ps, 0 endpoints without a global-route slack

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 8 threads, 12 for the route
and the ECO): synthesis 113, floorplan 22, grid 121, global placement 616,
placement 288, clock tree 914, global route 1,562, route 6,690, the
ECO's extraction 57, its first stage 6,966 and its second 4,736,
``port_eco`` 147, the final extraction 188 and the GDS 44.

.. image:: images/top_route_20.png
   :width: 400
