Top back end, seventeenth run
=============================

This run is the top part of the build of :doc:`slice-backend-18`, at commit
e8844df in an empty build folder, with ``THREADS=12 ROUTE_THREADS=14
TOP_THREADS=10 TOP_ROUTE_THREADS=14``. ``make backend-top`` ran from the
views of slice back end 18, beside the slice's sign-off on 4 cores. The
top's ECO keeps no hold floor (0 ps); the slice keeps 8 ps. The top's
sign-off has not run on this layout.

Results
-------

Synthesis gave 45,939 cells of the top's own logic, and placement 45,203
cells, 14.2% SLVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - clock tree
     - +11.4
     - +14.3 (SS), +3.9 (FF)
     - 854 s
   * - global route
     - +18.5
     - +16.9 (SS), +10.1 (FF)
     - no overflow; 99 and 41 hold buffers; 1,840 s
   * - detailed route
     -
     -
     - 13,443, 1,470, 819, 29, 1, 1 and 0 violations in seven passes;
       49,386 cells, 78.6% of the core with the slices; 4,252 s
   * - ECO repair, on the extraction of the route
     - +22.0 after
     - +18.6 (SS), +10.0 (FF) after
     - 42 slew violations on the extraction (265 on the repair's own
       estimate), 0 on the estimate after; 179 long-net buffers and two
       clock buffers
   * - ECO, first stage: every net routed again
     -
     -
     - 50,584 nets, 13,740 down to 0 violations in seven passes; 3,992 s
   * - ECO, second stage: extraction of the routed database
     - +21.7
     - +17.8 (SS), +8.1 (FF)
     - 4 pins over the slew limit; 12 nets over 288 ps buffered halfway,
       24 nets routed again, 0 violations
   * - final extraction
     - +21.7
     - +17.1 (SS), +8.1 (FF)
     - 0 pins over the slew limit; ``check_antennas`` clean; 3,532 s for
       the stage

The flow's correlation of the 1,000 worst setup endpoints on the
extraction before the ECO, and the project's check of it::

    correlation: 985 of 1000 worst setup endpoints within 25 ps (98.5%, 90% needed), mean global route minus extracted -1.2 ps, largest difference 68.4 ps
    correlation: PASS

Top back end 15 read 80.9% on the same check. This run's global route
and its extraction were not compared with that run's endpoint by endpoint,
so the cause of the change is not known.

The clock tree's insertion was 286.9 ps at FF and 471.5 ps at SS on the
mean at the registers. ``scripts/slvt_share.py`` read 13.1% SLVT on the
final netlist.

Flat timing
-----------

``make flat-timing CHECK_THREADS=4`` on top back end 17 and slice back end
18 failed on hold at SS::

    flat_timing: clock clk setup 12.6 ps hold -2.9 ps     (flat, SS)
    flat_timing: clock clk setup 25.8 ps hold 17.1 ps     (views, SS)
    flat_timing: clock clk setup 246.4 ps hold 0.7 ps     (flat, FF)
    flat_timing: clock clk setup 246.0 ps hold 8.1 ps     (views, FF)
    FAIL flat_timing: negative hold slack, worst -2.9 ps

The SS path runs from the ``an_code[1]`` input to
``u_ackdisp.port_code[1]_reg``, and its input delay starts at 407.2 ps,
the early clock arrival of the reference register that ``at_mean_arrival``
chose; in the views run the reference arrives at 439.6 ps (early) and
503.2 ps (late), against 407.2 and 471.6 ps flat. Read flat, the mean
arrival covers the slices' registers too, so the reference moves 32 ps
earlier and every input path loses 32 ps of hold. At FF the crossing from
slice 2's ``u_ack.ret_ctx`` registers to the top's ``retire_ctx``
registers, 0.2 ps short in top back end 15, reads +0.7 ps. The miss stays
on the pending list as ``flat_timing``.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 10 threads, 14 for the routes
and the ECO)::

     115.42 s rte_top/synth/rte_top.v
      23.30 s rte_top/floorplan.odb
     115.62 s rte_top/pdn.odb
     669.42 s rte_top/place_global.odb
     280.43 s rte_top/place.odb
     853.99 s rte_top/cts.odb
    1839.74 s rte_top/grt.odb
    4252.16 s rte_top/route.odb
      49.61 s rte_top/eco_routed.odb (extraction)
    3992.26 s rte_top/eco_routed.odb
    3531.78 s rte_top/eco.odb
     158.73 s rte_top/final/rte_top.spef
      46.53 s rte_top/final/rte_top.gds

.. image:: images/top_route_17.png
   :width: 400
