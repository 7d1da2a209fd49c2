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

``CORES=12 bash scripts/signoff.sh top`` started on this layout once
``make backend-top`` had written the GDS, with the slice's outcome from
slice back end 25's sign-off. It had not ended when this record was
committed.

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
