Slice back end, eleventh run
============================

This run built the slice with the new boundary at commit 851eb0c, with
``make backend-slice THREADS=5 ROUTE_THREADS=6``. It was the first on the
per-level setup margins, the output loads measured on the top's wires
(``runs/slice-port-loads.txt``), a buffer of each output group's size at
every output pin, a tie cell for every constant load before global
placement, and the pin-order file. The RTL is that of commit e282ce0.

The run was stopped in the second pass of detailed routing. The top's
detailed route of :doc:`top-backend-8` ran beside it, and the kernel's
out-of-memory killer ended the top's router (20.1 GB) while this one held
18.7 GB. The slice was then stopped to give the top the machine, since the
slice will be built again on the timer fix, and the boundary changes had
been judged at global route. Two detailed routes never run side by side
again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global placement
     - +54.7 (+44.8 in slice back end 10)
     -
     - floorplan margin 75 ps
   * - placement
     - +52.1 (+44.2)
     -
     - 48,677 cells, SLVT 13.2%, 52.8% of the core (52.7%)
   * - clock tree, after repair
     - +78.0 (+77.5)
     - +26.2 (SS)
     -
   * - global route, after both repairs
     - +46.0 (+52.0)
     - +27.8 (SS), +10.0 (FF)
     - no overflow; global-route margin 45 ps (50 before)
   * - detailed route
     -
     -
     - 13,494 violations after the first pass (13,550); stopped in the
       second, at 3,474

Each output is now driven by a ``BUFx2`` at its pin (``BUFx3`` on
``scan_out``), where slice back end 10 had 174 outputs on an ``INVx1`` and
some buffers up to 110 um from their pins, and 70 tie cells each drive one
load, where two had driven 67 loads up to 164 um away. The trial of the same
changes to global route read the worst output slew at 161 ps on the new
loads, against 277 ps on 6 fF before, at 6 um2 more cells.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds, five threads)::

    357.31 s rte_slice/synth/rte_slice.v
     28.08 s rte_slice/floorplan.odb
     78.20 s rte_slice/pdn.odb
    746.72 s rte_slice/place_global.odb
    104.14 s rte_slice/place.odb
    274.70 s rte_slice/cts.odb
    359.56 s rte_slice/grt.odb

Global placement took a quarter of an hour, the most of any stage before
routing.

Correlation
-----------

Nothing in this run changes correlation, which stays at 87.8% from slice
back end 10. That run's 122 endpoints outside 25 ps were read again on its
global routes: 114 of them have a net of more than 64 loads on their worst
path, against 73 of 120 endpoints picked at random inside 25 ps. On
``u_replay.current[4]_reg/D`` the stage after a 103-load ``BUFx24`` net
takes 169.4 ps on the global routes and 195.8 ps on the extraction, which is
most of that endpoint's 30.9 ps. A fanout limit of 64 would split 118 nets
with about 236 buffers, about 0.3% of the core, which takes the slice over
its 54%. No limit was set.

What was not done
-----------------

Detailed routing, the ECO, extraction, GDS, views and sign-off of this slice.
