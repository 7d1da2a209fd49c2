Flow set-up and cell lists
==========================

The flow reads the ASAP7 kit where it is installed
(``$FLOW_HOME/platforms/asap7``) and copies none of its files into the
repository. At the start of every build, ``make kit`` runs
``flow/kit/make_kit.py``, which reads the kit's ``config.mk``, Liberty, LEF
and ``setRC.tcl`` and writes the technology set-up, the cell lists and the
corners to ``build/kit``. Make runs it again whenever the script or one of
the kit files that it reads changes, so the set-up always follows the
installed kit. Every list starts from the kit's own and only tightens it or
removes cells from it.

Set-up
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File in ``build/kit``
     - Content
   * - ``kit.tcl``
     - Paths of the technology LEF, the LVT, RVT and SLVT cell LEFs and GDS,
       the SRAM LEFs, the kit's track script and the Liberty of each corner,
       with the placement site, the don't-use, clock-tree and hold lists, and
       the tap, tie, buffer and fill cells. Yosys and every OpenROAD stage
       source it.
   * - ``lib/ss``, ``lib/ff``, ``lib/tt``
     - Uncompressed copies of the Liberty views of each corner, because ABC
       reads no gzip. Each corner holds its own copy of the SRAMs' one
       typical view under a library name of its own, because OpenSTA keeps
       one library of a name across corners.
   * - ``layer_rc.tcl``
     - The kit's per-layer resistance and capacitance, via resistance and
       signal-wire estimate from ``setRC.tcl``, used before routing.
   * - ``dont_use.txt``, ``cts_cells.txt``, ``hold_cells.txt``
     - The three lists as plain files for review.

The script takes the AO, INVBUF, OA, SIMPLE and SEQ libraries in LVT, RVT
and SLVT for each corner, 45 standard-cell views and two SRAM views a corner.
Where the kit holds two releases of a library it takes the older one, which
is the one that the kit's ``config.mk`` names. It stops if a view, a LEF or
the kit's ``DONT_USE_CELLS`` is missing, or if a cell of the clock-tree or
hold list is absent from the Liberty or on the don't-use list.

Run alone, it prints what it found::

    $ python3 flow/kit/make_kit.py --platform $FLOW_HOME/platforms/asap7 --out /tmp/kitcheck
    make_kit: copied 51 Liberty views
    make_kit: found 606 standard cells
    make_kit: don't-use holds 276 cells
    make_kit: wrote /tmp/kitcheck/kit.tcl

Its don't-use list is the same as that of the build of slice back end 10.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Corner
     - Liberty (process, voltage, temperature)
     - Use
   * - ``ss``
     - SS, 0.63 V, 100 C
     - synthesis, setup and hold in every OpenROAD stage, sign-off
   * - ``ff``
     - FF, 0.77 V, 0 C
     - hold in every OpenROAD stage, sign-off
   * - ``tt``
     - TT, 0.70 V, 25 C
     - the slice's typical timing view, power and IR drop at sign-off

The script reads each corner's voltage and temperature from the nominal
operating point of its Liberty views, and stops if the SS views are not at
the specification's 0.63 V and 100 C. The SRAMs have a typical view only,
which is used at every corner with the 10% derate that the constraints give
it.

Cell lists
----------

.. list-table::
   :header-rows: 1
   :widths: 16 28 34 22

   * - List
     - The kit's
     - The flow's
     - Read by
   * - don't-use
     - ``DONT_USE_CELLS``: ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``,
       ``ICG*``, which match 243 cells
     - the kit's patterns and five of its own, 276 cells (see below)
     - synthesis (``dfflibmap``, ``abc``) and every OpenROAD stage
   * - clock tree
     - none named
     - ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, root ``BUFx12f`` in LVT
     - the clock tree stage
   * - hold
     - ``HOLD_BUF_CELL``: ``BUFx2`` in the kit's primary threshold (RVT
       unless ``ASAP7_USE_VT`` says otherwise)
     - ``BUFx2``, ``BUFx3`` and ``BUFx4`` in RVT
     - hold repair in every stage and the ECO
   * - fill
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10``
     - ``FILLERxp5`` and ``FILLER`` in each of LVT, RVT and SLVT
     - routing and the ECO

The clock-tree cells are LVT, the threshold of the flip-flops, which
synthesis maps to ``DFFHQNx1_ASAP7_75t_L``. The hold buffers are the slowest
threshold that the kit offers. During hold repair every other buffer is
set don't-use, so that repair can add only these three. The kit's hold cells
(``HB1xp67`` to ``HB4xp67``) are on its own don't-use list. The tap, tie and
synthesis buffer cells are the kit's cells in LVT (``TAPCELL_ASAP7_75t_L``,
``TIEHIx1``, ``TIELOx1``, ``BUFx2``). No list limits the share of SLVT cells,
which the flow measures instead: 12.6% on the routed slice (slice back end 10)
and 15.0% on the placed top (top back end 7), against a limit of 28%.

Cells excluded beyond the kit's list
------------------------------------

Each register must become a scan flip-flop, and scan replacement swaps only
``DFFHQN`` cells, each for the ``SDFH`` of the same drive. The flow therefore
adds to the don't-use list every flip-flop and latch that has no such twin.
Synthesis then maps every register to ``DFFHQNx1`` and each synchronizer stage
to ``DFFASRHQNx1``, which stays out of scan by design. The synthesized slice
of slice back end 10 holds 9,436 ``DFFHQNx1`` and 2 ``DFFASRHQNx1`` and no
other flip-flop, and the top of top back end 7 holds 8,613 and 14.

Each cell below is excluded in all three thresholds (suffixes ``_L``, ``_R``
and ``_SL`` of ``_ASAP7_75t``), 33 cells in all.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Cell
     - Function
     - Reason
   * - ``DFFHQx4``
     - rising-edge flip-flop, Q output
     - No scan twin: scan replacement handles only ``DFFHQN``, and every
       ``SDFH`` has a QN output.
   * - ``DFFLQx4``
     - falling-edge flip-flop, Q output
     - No scan twin in scan replacement, which handles only the rising-edge
       ``DFFHQN``.
   * - ``DFFLQNx1``
     - falling-edge flip-flop, QN output
     - as ``DFFLQx4``
   * - ``DFFLQNx2``
     - falling-edge flip-flop, QN output
     - as ``DFFLQx4``
   * - ``DFFLQNx3``
     - falling-edge flip-flop, QN output
     - as ``DFFLQx4``
   * - ``DHLx1``
     - latch, transparent while the clock is high
     - No scan twin: the kit has no scan latch.
   * - ``DHLx2``
     - latch, transparent while the clock is high
     - as ``DHLx1``
   * - ``DHLx3``
     - latch, transparent while the clock is high
     - as ``DHLx1``
   * - ``DLLx1``
     - latch, transparent while the clock is low
     - as ``DHLx1``
   * - ``DLLx2``
     - latch, transparent while the clock is low
     - as ``DHLx1``
   * - ``DLLx3``
     - latch, transparent while the clock is low
     - as ``DHLx1``

Cells on the kit's list that the flow places itself
---------------------------------------------------

The kit's list holds every scan flip-flop and clock gate, so synthesis and
repair never choose one. The flow places them by name in three places, and
the don't-use list still keeps every tool from resizing or adding them.

- Scan replacement swaps each ``DFFHQNx1`` for ``SDFHx1`` of the same
  threshold.
- The clock gate wrapper (``rte_clock_gate``) instantiates
  ``ICGx1_ASAP7_75t_R``.
- The clock tree stage swaps each clock gate with 16 flip-flops or fewer
  behind it for ``ICGx4_ASAP7_75t_L``, which then drives them without a
  tree, because an ``ICGx1`` gave its nine flip-flops 119 ps of clock slew
  against the limit of 60 ps.

Parasitics before routing
-------------------------

``layer_rc.tcl`` keeps the kit's per-layer values, except that clock wires
take M5's values (19 ohm/um) instead of the kit's average over all layers
(51 ohm/um), because the tree's long wires run on M4 to M6. Every stage then
reads ``flow/kit/layer_rc_fit.tcl`` over it. That file holds the values
that ``flow/kit/fit_layer_rc.py`` fitted on the routed and extracted slice
(49,560 signal nets of slice back end 5), which set M2 to M6 and the
signal-wire estimate to OpenRCX on the routed lengths. Layers that carry
less than 1% of the wire keep the kit's values.

``make layer-rc-fit-slice`` rewrites that file with a fit that also sets
the global-route estimate's capacitance on its own lengths and V1 to V3 on
its delay to the loads. That fit is not committed, because it did not hold
on a second build. Made on slice back end 13, it put all of
that build's 1,000 worst setup endpoints within 25 ps of their extracted
slack, but only 72.4% of the slice correlation trial's, where the values of
slice back end 5 put 80.8%. The record "Slice correlation, cause and fix"
gives the cause and the cross-validation.

Back-end stages and restart points
----------------------------------

Each back-end stage reads the database that the one before it wrote and
writes its own (``build/<level>/<stage>.odb``). Make runs a stage again
when the content of one of its inputs changes: the script, the settings,
the constraints, the thread count or the stamp of the stage before it, each
kept as a SHA-256 sum beside the database. A change to one stage therefore
starts from the database before it.

The ECO on the extracted routes runs in three stages, so that the route
of every net, about an hour at the top on 14 threads, is not run again for
a change after it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - ``eco_routed.odb`` (``flow/eco.tcl``)
     - Reads the routed database and its extraction, buffers long and slow
       nets, repairs slew, setup and hold, legalizes the new cells and
       routes the changed nets again (every net at the top), then writes
       the routed database and the router's count. The top runs it through
       ``flow/top/eco.tcl``, whose setup repair removes no buffers, because
       that move asks the global router for the route of a net that
       already has wires and stopped the stage with GRT-0703 (top back end
       20).
   * - ``eco.odb`` (``flow/eco_finish.tcl``)
     - Routes the nets of the last violations again in up to three cleanup
       rounds (``flow/route_cleanup.tcl``), checks antennas, fills, writes
       the final database and extracts it. It stops, and writes
       ``eco_unfinished.odb``, if a violation is left.
   * - ``port_eco.odb`` (``flow/port_eco.tcl``)
     - Reads ``eco.odb`` and its extraction in a session of its own, the
       extraction before the SDC as sign-off reads them, so that the port
       budgets count from the reference register that sign-off picks.
       Lowers the minimum input delay of the level's ``clk`` inputs by its
       port margin, adds hold buffers where a path then misses the level's
       floor at its corners, legalizes and routes them, fills again, writes
       the final database and extracts it. Slice: no margin, a floor of 8 ps
       at SS and FF (the repair rounds pick the reference on the route
       stage's extraction, and in slice back end 19 the finish stage's
       reading, made as sign-off makes it, picked a gated register clocked
       44.5 ps before the input registers at FF). Top: 41 ps at SS
       alone, for the reference register that flat timing picks 32.4 ps
       earlier at SS than the top's timing on the slice views (top back end
       17), and 8 ps more.

The detailed router keeps its own copy of the design between calls in one
session. It follows cells and nets that are created, moved or destroyed,
but not wires taken off a net or a new routing blockage. Before every
detailed route after the first in a session, ``reload_router_design`` in
``flow/detailed_route.tcl`` runs ``pin_access``, which clears that copy and
reads the database again. On the kit's ``gcd`` routed database, a net whose
wires were taken off and whose path was blocked on M4 came back with a
shape inside the blockage when the router was called again without it,
and was routed around the blockage with it.

A cleanup round takes the wires off the nets that the router's report
names. Where a named net met a block's or SRAM's obstruction or a routing
blockage that is not its own pin, the round puts a temporary routing
blockage a track and a half wide around the violation, or, where the
violation is a sliver along a block's edge, a strip outside that edge,
5 um each way along it, and routes the nets with guides under it again as
well. The blockages are removed before fill.

Setup margins
-------------

Each stage before routing times against the clock less a margin, which
stands for the slack that the level lost further down in its own runs. A
stage's loss is its worst setup slack at SS less the extracted slack before
the ECO, and each margin covers the larger loss of the runs named.
``flow/margins.tcl`` holds the table, and the stages read it from there.
Synthesis passes its margin to ABC as the delay target, the tree and global
route repair setup to their margins, and the floorplan and placement report
the slack that their margins leave.

.. list-table:: Setup margin and loss by stage (ps)
   :header-rows: 1
   :widths: 16 14 28 14 28

   * - Stage
     - Slice margin
     - Slice loss (back ends 9 and 10)
     - Top margin
     - Top loss (back end 8)
   * - synthesis
     - 150
     - 258, 113
     - 150
     - not measured
   * - floorplan
     - 75
     - 72, 24
     - 40
     - 38
   * - placement
     - 75
     - 71, 23
     - 40
     - 40
   * - clock tree
     - 75
     - 74, 56
     - 90
     - 87
   * - global route
     - 45
     - 44, 31
     - 50
     - 46

The stage's figure for synthesis is ABC's mapped delay, which is no timing
of the netlist: it read 985 ps for slice back end 9, whose placement read
1,173 ps. Synthesis keeps 150 ps, which covers the loss of slice back end 10,
the run in which the target bound ABC. The floorplan's figure is the slack
after global placement, before repair, the first point at which the
floorplan's netlist has wires. The top's losses come from top back end 8, the first
top routed to three violations, built with margins of 35 ps before the tree
and 20 ps after it. Top back end 4, extracted on a route that still held
14,998 violations, had read a gain after the tree instead.
