Top back end, eighteenth run
============================

This run laid out the top on the RTL of commit 2db31aa (the mends of
bursts to one slice, of the merge's hold and of the timer's parking) and on
the views of :doc:`slice-backend-20`, with ``make THREADS=12
ROUTE_THREADS=14 SIGNOFF_JOBS=4 TOP_THREADS=10 TOP_ROUTE_THREADS=11 -j 2
signoff-slice-level backend-top`` at commit 007e18d, beside the slice's
sign-off. The top's synthesized netlist came from the same build folder.
It was stopped in the ECO's first stage, after the ECO's repair on the
extraction of the route, because its correlation misses (below) need a
change to placement that lays out both levels again. Figures before the
route are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - placement
     - -100.4
     -
     - 49,454 cells, 10.1% SLVT, 7,937 um2 of cells; the miss is the
       ``test_mode`` to ``ahb_hresp`` bound, as in top back end 17
   * - clock tree
     - -23.2
     - +23.0 (SS), +6.8 (FF)
     - 2,892 hold buffers; the same bound misses; 1,254 s
   * - global route
     - -0.8
     - +25.1 (SS), +10.0 (FF)
     - no overflow; 145 and 20 hold buffers; 2,680 s
   * - detailed route (last pass 7)
     -
     -
     - the router's counts 14,280, 1,609, 1,096, 16, 1, 1 and 1; 1
       violation left for the ECO's route; 55,174 cells,
       79.5% of the core with the slices; 5,510 s on 11 threads
   * - extraction of the route
     - -12.4
     - +21.0 (SS), -0.5 (FF)
     - 93 slew violations
   * - ECO repair on that extraction
     - +8.6
     - +28.8 (SS), +10.0 (FF)
     - 172 hold buffers, 0 slew violations on its estimate; stopped in the
       route of every net that follows

Correlation
-----------

The flow's correlation of the 1,000 worst setup endpoints, from
``build/rte_top/reports/grt_endpoints.tsv`` and ``eco_route_endpoints.tsv``
(the files that ``flow/finish.tcl`` compares): 476 within 25 ps (47.6%,
90% needed), the global route 32.2 ps optimistic on the mean. Top back end
17, on the RTL before the mends, read 98.5%. Of the 524 misses, 478 end at
``u_merge.gen_buffer[k].u_buffer.entries`` registers, 42 at
``u_retire`` buffers and 4 at ``u_ackdisp.ack_psn``.

``scripts/correlation_paths.tcl`` on each side and
``scripts/correlation_paths.py`` (as ``make correlation-paths-slice`` runs
them for the slice) found another worst path on extraction for 478 of the
524: the estimate's worst path to ``u_merge.gen_buffer[1].u_buffer
.entries[300]_reg/D`` starts at ``u_ackdisp.stage_ctx[3]_reg`` (+83.4 ps),
the extraction's at ``replay_hold[3]_reg`` (-12.4 ps). On the latter, two
nets that placement built take most of the time: ``place3246`` (BUFx6f, 32
loads over 41 x 20 um) and ``place3245`` (BUFx24, 127 loads within 13 x 19
um, 136.8 fF), whose far load is reached 113 ps after the driver's output
with a slew of 344 ps. The global-route estimate joins the pins in one
routing cell at one point, so a dense net of many loads reads far less
resistance there than its routed tree has. ``replay_hold[3]_reg``, a
capture register of a slice output, drives an INVx1 load through 13.9 fF
with a slew of 175 ps.

What follows
------------

A bound on the fanout that placement's repairs leave (``set_max_fanout``
in the placement stages only, from the level's settings) is under trial on
both levels: :doc:`slice-trial-22`.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 10 threads, 11 for the
route): synthesis 137, floorplan 28, grid 139, global placement 770,
placement 196, clock tree 1,254, global route 2,680, route 5,510,
extraction 50.
