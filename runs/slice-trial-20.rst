Slice trial of the wider core
=============================

Slice back end 19 filled its 143.424 um wide core to 54.6% with the RTL
that mends bursts to one slice. Commit f9e2a6e widens the core to
145.152 um within the same die (west and east margins 0.216 um). This trial
ran that floorplan on the same RTL and netlist (main at commit f9e2a6e,
``make BUILD=... THREADS=8 ROUTE_THREADS=8 finish-slice`` in a build folder
of its own, the synthesized netlist of slice back end 19 reused by its
stamp) up to the extraction before the ECO's repair, and was stopped there:
its RTL is not the one to be signed off. Figures before detailed routing
are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global placement
     - +40.8
     -
     - ``scripts/check_floorplan.py``: 52.2% before routing, 53.8% projected
       with 4.6% growth, PASS; pins, macros, ten chains of 948 or 949 PASS
   * - placement
     - +42.5
     -
     - 47,589 cells, 7,426 um2 of cells, 52.4% of the core
   * - clock tree
     - +77.6
     - +25.6 (SS), +9.1 (FF)
     -
   * - global route
     - +46.2
     - +26.7 (SS), +10.0 (FF)
     - overflow 0; M2 60.5%, M3 52.4%, M4 38.3% of their resources
   * - detailed route (7 passes)
     -
     -
     - 0 violations, 0 antenna violations; 50,265 cells, 7,738 um2 of cells
       and 66 um2 of taps: 53.9% of the core; 2,841 s on 8 threads
   * - extraction of the route
     - +12.4
     - +25.8 (SS), +4.7 (FF)
     - before the ECO's repair

The route stage's own line::

    route: routed cells 50265, cell area 7738 um2, taps 66 um2, macros 3511 um2, core 21006 um2, utilization 53.9%, router violations 0

Correlation
-----------

Slice back end 19 put 883 of its 1,000 worst endpoints within 25 ps of
extraction (88.3%). Of the 117 misses, 111 were ``u_bank.free_map``
registers on the reset bound (``set_max_delay`` from ``rst_n``): the reset
tree's nets of 33 and 76 loads (``place2892`` and ``place2880``) read 35 ps
slower extracted than on the global routes (wire delay 70.3 and 89.3 ps,
276 ps of slew at the far pin), and with setup met by +47 ps those paths
made up much of the worst 1,000. In this trial the same comparison, made
from ``grt_endpoints.tsv`` and ``eco_route_endpoints.tsv`` as the finish
stage makes it, gives 940 of 1,000 (94.0%, global route 3.3 ps optimistic
on the mean); 34 of the 60 misses are still ``free_map`` registers.

Decision
--------

The wider core routes clean at 53.9%, which rounds to the 54% target, so
the next slice back end runs on it. The reset tree's estimate error is not
mended; it stays a risk to the correlation check.
