Top back end, third run
=======================

This run took the top of the frozen RTL (commit 4c80b0d) on the 301.536 x
414.72 um outline to global routing twice: first on views of the placed
slice (rehearsal 1), then on views of the globally routed slice of
:doc:`slice-backend-4` (rehearsal 2). Its purpose was to find what the top
needs before the routed slice's views exist. Neither rehearsal is the top of
record: the routed slice's views will change every timing figure here.

Synthesis, floorplan and placement of rehearsal 2 ran from make
(``make THREADS=8 TOP_THREADS=6 SLICE_VIEW_STAGE=grt grt-top``). Its clock tree
and global routing ran by hand from make's placement, with the same scripts
and environment, in a build folder of their own, after the two fixes below
had been made to that placement database, so make will run them again.

Views of the globally routed slice
----------------------------------

Each corner's view was written in a session of its own, from the SDC without
its driving cell. The clock pin's clock_tree_path gives the slice's own tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - min_clock_tree_path (ps)
     - max_clock_tree_path (ps)
   * - SS
     - 201.7
     - 291.4
   * - FF
     - 125.2
     - 167.3

Results of rehearsal 2
----------------------

.. image:: images/top_place_3.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global placement
     - -144.7
     -
     - before repair; the slices' outputs carry their 291 ps tree against an ideal top clock
   * - placement
     - +16.5
     -
     - 44,290 cells, SLVT 14.9%, 878 channel buffers
   * - clock tree, before repair
     - -26.3
     - -151.3 (SS), -88.4 (FF)
     - macro tree for the slices, 40 delay buffers
   * - clock tree, after repair
     - +24.2
     - -6.1 (SS), +2.9 (FF)
     - 2,319 hold buffers, 48,599 cells
   * - global route, before repair
     - -87.6
     - -32.9 (SS), -27.8 (FF)
     - no overflow; M7 at 11.0%, M2 at 34.0%
   * - global route, after repair
     - -9.3
     - -20.4 (SS), -16.1 (FF)
     - 110 hold buffers, 49,075 cells

The worst setup endpoint after global routing is u_slice1/scan_in[0], a scan
path that the flow times at speed with scan_en free. Before the hold repair,
430 endpoints missed hold, the worst u_blocked.request_ctx[0]_reg/D at
-32.9 ps at SS. After the repair's 110 buffers, its legalization and the
incremental routing, hold stood at -20.4 ps at SS and -16.1 ps at FF; which
endpoints those are was not read.

Clock tree: balancing the slices
--------------------------------

Two ways were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - Method
     - Setup WNS at SS after repair (ps)
     - Hold buffers
     - Slice pins and registers at SS (ps)
   * - macro tree, balanced by the views' clock_tree_path (kept)
     - +24.2
     - 2,319
     - pins 258, registers up to 805
   * - one tree, then each slice pin moved by script to the tree net
       whose arrival best matched the registers' mean less 291 ps
     - -139.0
     - 4,653
     - all four pins on the root net, 100 to 214 um from its driver

The second method could not reach its target: the registers' mean arrival
was 367 ps at SS, so the slices' pins wanted 75 ps, earlier than the root
buffer's output (111 ps). The four long wires on the root net then slowed the
whole tree. The first method is in flow/top/settings.tcl. The tree builder's
latency balancing clocked some registers behind clock gates as late as 805 ps
at SS; that is not yet understood.

Fixes
-----

- The 878 port buffers in the channels stayed firm after global placement. A
  setup repair swapped two of them for BUFx12f, which overlapped their
  neighbours, and the clock tree stage stopped on check_placement. Marked
  don't-touch instead, the hold repair stopped with RSZ-3009 (insert_buffer
  failed on the driver pin u_slice1/blk_clr_ctx[7], whose only load was the
  buffer). The detailed placement step now releases them to the legalizer.
- make evaluates the slice's stamps when it builds the top, and the stamps
  hold the thread count, so a top run at another count restamped the
  slice's placement. TOP_THREADS now sets the top's count apart.

Rehearsal 1: global-route repair on the top
-------------------------------------------

On views of the placed slice (clock ideal inside), the top reached +44.3 ps
at SS after the clock tree and no overflow at global route. Hold repair on
the global routes then found 296 endpoints at up to -70.5 ps (scan_in of
u_slice0) and ran for 25 minutes without a second line of progress before it
was stopped. A stack trace showed where the time goes::

    grt::FastRouteCore::mazeRouteMSMD
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::updateParasitics
    rsz::RepairHold::makeHoldDelay

Each hold buffer reroutes its nets in the global router's maze stage before
the next is judged. In rehearsal 2 the same repair placed 110 buffers in about
ten minutes.

What did not run
----------------

Neither rehearsal reached detailed routing: the slice's detailed routing held
about 20 GB of the 47 GB and all of its cores, and signoff of the slice came
first. No figure here has been extracted or signed off. Slack on paths
through an SRAM rests on its typical-only view and is an estimate.
