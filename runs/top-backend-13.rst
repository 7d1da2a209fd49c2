Top back end, thirteenth run
============================

This run resumed the build of :doc:`top-backend-12` at commit 96499d6 with
``make signoff THREADS=12 ROUTE_THREADS=14 TOP_THREADS=10
TOP_ROUTE_THREADS=14 SIGNOFF_JOBS=3`` from 12:26. The stamps sent the ECO's
second stage of both levels again, since its script changed: commit
9575e03 routes the cleanup on the signal and clock layers alone (up to M7),
and commit 96499d6 repairs hold on the extraction of the routed database.
The ECO's first stage, with its route of every net, was kept.

The slice
---------

The slice's second ECO stage read +9.1 ps of hold on the extraction of its
routed database and changed nothing. Its Liberty views and LEF came out
byte for byte those of :doc:`slice-backend-15`, so the top's floorplan and
route were not built again. A stray ``make signoff`` at commit 37c7fe4,
started and stopped within seconds at 12:25, had begun the slice's sign-off
in ``build/signoff/rte_slice`` and so emptied that folder; the slice's
sign-off therefore ran again in this build, on three cores.

The top's cleanup
-----------------

Held to M7, the cleanup no longer cleared the root net's short:

.. list-table::
   :header-rows: 1

   * - Round
     - Temporary M6 blockage
     - Left
   * - 1
     - strip (144.501, 298.168) - (144.6, 308.2) outside the slice's edge
     - 1 short, ``clknet_0_clk_regs`` against ``u_slice2`` on M6 at
       (144.437, 298.048) - (144.504, 298.080), a wire end 67 nm into the
       obstruction just below the strip
   * - 2
     - (144.341, 297.952) - (144.6, 298.176)
     - 1 short of the same net, 67 nm into the obstruction at (144.437,
       297.792) - (144.504, 297.824), 256 nm further down the edge
   * - 3
     - (144.341, 297.696) - (144.6, 297.92)
     - still running at 13:34, 17 violations at 70% of its first pass

The root net's guides come from the ECO's incremental global route, which
the level runs on layers up to M8 for signals and clocks, while the detailed
router may use M7 at most. In :doc:`top-backend-12` the cleanup, allowed
M8, left the slice's edge by M8; held to M7 the net must come down to M6
beside the slice, where its guide meets the obstruction. Routing the clock
nets globally on M7 at most, or giving the root net a new guide on M7 in
the cleanup, are the next candidates. Each round's small box moved the
short one box further along the edge, so a blockage for a wire end over a
block's edge also needs the span of the net's guides along that edge. The hold repair on the extraction
runs only after the cleanup, and has not yet run on the top.

Stage times so far (wall seconds)::

     122.63 s rte_slice/eco.odb
      56.97 s rte_slice/final/rte_slice.spef
       7.01 s rte_slice/final/rte_slice.gds
      66.01 s rte_slice/views (three corners)
