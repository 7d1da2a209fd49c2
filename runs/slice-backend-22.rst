Slice back end, twenty-second run
=================================

The slice with the RTL on main at commit 89e5437: the timer's turns between
new and parked expiries (commit 129f465) and the replay start's count of one
context's retire jobs (commit 4cfbcb6), with the placement fanout bound of
40 (commit bf43b47). Built with ``make THREADS=8 ROUTE_THREADS=8
backend-slice`` in a build folder that held slice back end 21's stages, all
of which ran again from synthesis. Slice back end 21 (the RTL before these
mends, with the bound) was stopped in its detailed route when the mends
were made.

First placement, on the core of slice back end 20
-------------------------------------------------

Synthesis gave 51,720 cells and 10,322.3 um2 (9,474 flip-flops), against
50,050 cells and 10,212.4 um2 before the mends; each mend alone gave
10,215.1 and 10,179.3 um2 with the same script, so the sum is the mapper's
and not either change's. Placement then held 7,663 um2 of cells, against
7,525 in slice back end 21, and the floorplan check on the global
placement read::

    FAIL utilization: 53.2% (cells and taps 7654 um2, macros 3511 um2, core 21006 um2) before routing, 54.8% with 4.6% more cell area, routed slice must round to 54%

The run was stopped at the start of its detailed route. Commit a0d8409
moved the core's south edge from 2.16 to 0.54 um above the die's, within
the same die (145.152 x 146.34 um, 21,241.5 um2), with the banks on the
first M4 track above it; the run started again from the floorplan.

Results on the deeper core
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global placement
     -
     -
     - 7,660 um2 of cells and taps, 52.6% of the core; projected 54.2%
       (PASS) with 4.6% growth
   * - placement
     - +75.1
     -
     - 50,473 cells, 7,670 um2 of cells, 53.0% of the core; 9.1% SLVT
   * - clock tree
     - +79.3
     - +24.9 (SS), +9.2 (FF)
     - 1,298 hold buffers
   * - global route
     - +49.7
     - +27.2 (SS), +8.5 (FF)
     - overflow 0
   * - detailed route (7 passes)
     -
     -
     - 0 violations; 53,290 cells, 54.48% of the core; 3,069 s
   * - extraction of the route
     - +41.4
     - +23.6 (SS), +3.9 (FF)
     - before the ECO's repair
   * - ECO (repair on the extraction, 1,678 touched nets routed again)
     - +42.0
     - +26.9 (SS), +9.8 (FF)
     - 76 hold buffers and 5 slew buffers; 0 violations after its routes;
       ``check_antennas`` clean; 2,005 s
   * - ``port_eco``
     - +42.0
     - +9.8 (FF)
     - worst hold from the clk inputs 19.1 ps, so the database is left as
       it is

The flow's own lines::

    route: routed cells 53290, cell area 7994 um2, taps 67 um2, macros 3511 um2, core 21242 um2, utilization 54.5%, router violations 0
    correlation: 956 of 1000 worst setup endpoints within 25 ps (95.6%, 90% needed), mean global route minus extracted 8.7 ps, 0 endpoints without a global-route slack

``scripts/correlation.py`` on the finish stage's endpoints: PASS, 95.6%
(slice back end 20: 76.9%, slice trial 22: 98.8%). ``signoff run --early``
on the global placement: PASS (5 checks). ``scripts/check_floorplan.py`` on
the final database::

    FAIL utilization: 54.5% (cells and taps 8071 um2, macros 3511 um2, core 21242 um2), routed slice must round to 54%

The cells grew 5.4% from global placement to the repaired, routed slice
(7,660 to 8,071 um2 of cells and taps), against the 4.6% of the third run
that the projection used; 54.52% misses the rounding to 54% by 0.02 points
(about 4 um2). The ECO's 81 buffers took it over 54.5%.

The layout picture, ``make image-route-slice``:
``runs/images/slice_route_22.png``.

Outcome
-------

The fanout bound holds the correlation on the full run (95.6%), and the
route meets setup and hold with the ECO's small repair. The utilization
target is missed. The flow now measures the growth at 5.4% and lets the
core span the die's full width (commit e999234), where a global
placement on the same netlist, in a build folder of its own, projects
54.4% (PASS, 52.4% before routing, 7,661 um2 of cells and taps in
21,305 um2), and ``signoff run --early`` on it passed its four checks; that
core has not been routed. The slice's sign-off was started on this layout
(``scripts/signoff.sh slice`` on 8 cores).
