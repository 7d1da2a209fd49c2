Top back end, fifteenth run
===========================

This run is the top part of the build of :doc:`slice-backend-17`, at commit
ba13942 in an empty build folder, with ``THREADS=12 ROUTE_THREADS=14
TOP_THREADS=10 TOP_ROUTE_THREADS=14``. ``make backend-top`` ran from the
slice's views, beside the slice's sign-off on 4 cores up to the top's
detailed route. The top's sign-off then ran with ``scripts/signoff.sh top``
on 11 cores, on the tree of commit b8de790, whose changes since ba13942
touch the bench, the scenarios, the documents and the pending list but no
stage of the build.

Results
-------

Synthesis gave 45,939 cells of the top's own logic (8,750 um2). Placement
left 45,204 cells, 14.2% SLVT, and one path at -97.2 ps at SS on its
estimate, from ``u_core_reset.stage2_reg`` to
``u_regs.u_sync_count_request.q_reg``; the clock tree's repair closed it
(+12.7 ps at SS after the tree).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - clock tree
     - +12.7
     - +13.1 (SS), +8.1 (FF)
     - 359 s
   * - global route
     - +23.1
     - +14.4 (SS), +10.0 (FF)
     - no overflow; 95 and 28 hold buffers; 1,276 s
   * - detailed route
     -
     -
     - 14,050, 1,523, 860, 27, 7, 7, 6 and 6 violations in eight passes;
       49,489 cells, 78.6% of the core with the slices; 2,048 s
   * - ECO repair, on the extraction of the route
     - +27.3 before, +17.6 after
     - +6.8 (SS), -11.9 (FF) before; +11.0 (SS), +10.0 (FF) after
     - 153 slew violations before, 0 on the estimate after; 192 long-net
       buffers, two clock buffers, two nets split
   * - ECO, first stage: every net routed again
     -
     -
     - 50,713 nets, 14,095 down to 0 violations in 23 passes; 2,424 s
   * - ECO, second stage: extraction of the routed database
     - +27.5
     - +15.5 (SS), +4.9 (FF)
     - 2 pins over the slew limit; 7 nets over 288 ps buffered halfway,
       14 nets routed again, 0 violations
   * - final extraction
     - +27.5
     - +15.2 (SS), +4.9 (FF)
     - 1 pin over the slew limit; 1,593 s for the stage

The pin left over the limit on the final extraction is the far load of a
net that the second stage did not touch::

    u_slice1_rec_desc_18_channel/A        320.00  357.27  -37.27 (VIOLATED)

Its net, ``net3774``, runs 155 um from a BUFx6f at (45, 160) to the
channel buffers of slices 0 and 1 at (44, 154) and (200, 154). Its wire
capacitance was 24.9 fF on the extraction that the second stage repaired
on and 34.3 fF on the final one: the route of the 7 new buffers' nets,
whose first pass left 528 violations over the whole top, moved it. The
second stage runs one repair round, so nothing saw it.

The flow's correlation of the 1,000 worst setup endpoints::

    correlation: 809 of 1000 worst setup endpoints within 25 ps (80.9%, 90% needed), mean global route minus extracted 7.6 ps, 0 endpoints without a global-route slack

The picture is ``runs/images/top_route_15.png``.

Sign-off
--------

``scripts/signoff.sh top`` ran ``signoff run signoff/rte_top.toml -j 11
--record`` from 17:35 and took 3,728 s, beside the first stage of a second
build of the top's ECO on 14 threads from 17:50::

    SIGNOFF OPEN rte_top (not signed off): 28 passed; open: electrical;
      not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_spread_desc_per_kcycle=760 bench_single_desc_per_kcycle=714
      synth_cells=45933 die_area_um2=1.2505e+05 core_area_um2=1.2375e+05
      cell_area_um2=7600.4 wire_length_um=5.799e+05 power_mw=149.22
      period_ns=1.25 setup_slack_ns=0.026966 hold_slack_ns=0.004883

Slack passed in every mode and corner (setup +27.0 ps, hold +4.9 ps), and
so did routing, DRC, LVS, clocks (slew 49.3 ps at TT, port skew 37.9 ps at
TT), crossings, power (149.2 mW on the workload run at TT), static IR drop
(1.15% on VDD, 1.20% on VSS, estimates) and the function checks.
``electrical`` stayed open on the one pin, with its pending rows, in each
mode::

    fail slew/func/SS: 1 pins over; worst u_slice1_rec_desc_18_channel/A 0.3573 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_slice1_rec_desc_18_channel/A 0.3442 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst u_slice1_rec_desc_18_channel/A 0.3381 ns (at most 0.32)

The mutants check caught 27 of 30 (one by a hang) and 18 of 20 in control
logic. Its survivors are those described at the end of
``signoff/rte_top.toml``::

    note: survivor 3 (all): rtl/top/rte_merge.sv:91: 'entries[i][LCTX_W-1:0] == clear_query[s]' inverted in 'valid[i] & (entries[i][LCTX_W-1:0] == clear_query[s])', in the logic of u_merge.gen_buffer[2].query_hit
    note: survivor 27 (all): bit 1 of 'and' inverted, in the logic of u_slice3.u_timer.park_room (Yosys's $and, pin Y, bit 1 of 4)
    note: survivor 28 (all): rtl/slice/slc_record.sv:111: 'hold_count == 2'd1 && hold_pop' stuck at 1, in the logic of u_slice0.u_record.hold_ctx
    note: survivor 91 (control): rtl/slice/slc_timer.sv:221: u_slice3.u_ctx.put_off_valid stuck at 1 as the condition of 'put_off_valid ? park_two_free : park_free', in the logic of u_slice3.u_timer.park_offer

``four_state`` (38 s), ``scan_shift_slice`` (102 s), ``scan_shift_top``
(569 s, 50 chains), ``correlation_slice`` (95.0%), ``slvt_slice``,
``slvt_top``, ``floorplan_slice`` and ``floorplan_top`` passed.
``correlation_top`` read 80.9% (open on the pending list). ``flat_timing``
failed (1,264 s) on hold, which no pending row named then::

    flat_timing: clock clk setup 12.8 ps hold -0.6 ps     (flat, SS)
    flat_timing: clock clk setup 27.5 ps hold 15.2 ps     (views, SS)
    flat_timing: clock clk setup 234.0 ps hold -0.2 ps    (flat, FF)
    flat_timing: clock clk setup 241.0 ps hold 4.9 ps     (views, FF)

At SS the path runs from the ``an_code[1]`` input to
``u_ackdisp.port_code[1]_reg``, at FF from ``u_slice2/u_ack.ret_ctx[1]_reg``
to ``retire_ctx[17]_reg``; the top's hold repair reads the slice's views,
and the flat netlist reads these paths 5 to 16 ps worse. The miss now
stands on the pending list as ``flat_timing``.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 10 threads, 14 for the routes
and the ECO, beside the slice's sign-off on 4 cores up to the detailed
route)::

      58.25 s rte_top/synth/rte_top.v
      12.54 s rte_top/floorplan.odb
      73.62 s rte_top/pdn.odb
     450.80 s rte_top/place_global.odb
     108.07 s rte_top/place.odb
     359.45 s rte_top/cts.odb
    1276.39 s rte_top/grt.odb
    2048.48 s rte_top/route.odb
      36.84 s rte_top/eco_routed.odb (extraction)
    2424.38 s rte_top/eco_routed.odb
    1592.96 s rte_top/eco.odb
     110.25 s rte_top/final/rte_top.spef
      20.99 s rte_top/final/rte_top.gds

The top took 2 hours 22 minutes from synthesis to its GDS.

.. image:: images/top_route_15.png
   :width: 400
