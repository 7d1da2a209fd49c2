Slice back end, nineteenth run
==============================

The slice with the RTL that mends bursts to one slice (commits 742fb0d to
8414365, and the top's tenth scan chain of a9a4e91, which leaves the slice's
netlist as it was), built from an empty build folder at commit a9a4e91 with
``make THREADS=12 ROUTE_THREADS=14 backend-slice``, then the stage
``port_eco`` of commit 9ee094b on its repaired database. The slice's
sign-off has not run in full on it; it misses the utilization target.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - placement
     - +53.7
     -
     - 47,589 cells, 7,430 um2 of cells, 53.0% of the core; 7.6% SLVT
   * - clock tree
     - +83.8
     - +24.0 (SS), +9.4 (FF)
     - 208 s
   * - global route
     - +54.5
     - +24.4 (SS), +10.1 (FF)
     - no overflow (M2 56.0%, M3 49.1%); 260 s
   * - detailed route
     -
     -
     - 14,930, 1,879, 1,120, 37, 1 and 0 violations in six passes; 1,646 s
   * - ECO, both stages
     - +48.0
     - +24.8 (SS), +9.4 (FF)
     - 0 router violations; repair rounds stopped at their 8 ps floor
   * - ``port_eco``
     - +47.1
     - +24.8 (SS), +7.7 (FF)
     - 181 hold buffers on 178 endpoints; 362 nets routed to 0 violations;
       1,334 s

Hold on the budgets that sign-off reads
---------------------------------------

The finish stage, which reads the SDC after the final extraction as
sign-off does, read hold -4.5 ps at FF on ``eco.odb``, and ``signoff run
signoff/rte_slice.toml --only slack`` on that database agreed::

    FAIL  slack        60 of 63 items passed, 531 s
            fail hold/func/FF: -0.00451 ns (at least 0), rec_desc[19] to u_record.in_desc[19]_reg/D; 71 of 19767 endpoints miss, by 0.1196 ns in all

The SDC's ``at_mean_arrival`` picked ``u_link.g_entry[100].stored[1]_reg``
as the budgets' reference register on that extraction; it sits behind a
clock gate and its clock arrives at 133.5 ps at FF, against 178.1 ps at
``u_record.in_desc[19]_reg``. The ECO's repair rounds had picked their
reference on the route stage's extraction and stopped at 8 ps on it. The
new stage ``port_eco`` (``flow/port_eco.tcl``) reads the repaired database
and its extraction in a session of its own, extraction first, and picked
the same register as the finish stage::

    port_eco: 171 clk inputs, budgets from u_link.g_entry[100].stored[1]_reg/CLK
    port_eco: worst hold from the clk inputs -4.5 ps with the margin of 0 ps, of every endpoint -4.5 ps, floor 8 ps
    [INFO RSZ-0046] Found 178 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 181 hold buffers.
    port_eco: 0 violations after routing the repair
    timing: port_eco   ff  setup WNS    238.7 ps TNS        0.0 ps  hold WNS     7.7 ps TNS      0.0 ps
    timing: port_eco   ss  setup WNS     47.1 ps TNS        0.0 ps  hold WNS    24.8 ps TNS      0.0 ps

The finish stage then read the same figures.

Misses
------

``scripts/check_floorplan.py`` on the final database::

    FAIL utilization: 54.6% (cells and taps 7813 um2, macros 3511 um2, core 20756 um2), routed slice must round to 54%

Before ``port_eco`` it read 54.5% (cells and taps 7,800 um2), which passed
the rounding. Slice back end 18, before the mend, filled 53.9%. The mend
added 0.65% of synthesized cell area, and the routed slice holds 50,132
cells against 49,775.

The finish stage's correlation::

    correlation: 883 of 1000 worst setup endpoints within 25 ps (88.3%, 90% needed), mean global route minus extracted 2.5 ps, 0 endpoints without a global-route slack

Slice back end 18 read 95.0%. The endpoints have not been compared with
that run's.

``scripts/slvt_share.py``: 7.3% SLVT. The slice's full sign-off, its
mutants check on the mended RTL, flat timing and the top on these views
have not run.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 12 threads, 14 for the route
and the ECO). A first start at commit 393134e was stopped in its route when
the tenth scan chain changed the package that the slice reads; its stages
are left out::

     308.62 s rte_slice/synth/rte_slice.v
      28.36 s rte_slice/floorplan.odb
      78.37 s rte_slice/pdn.odb
     557.36 s rte_slice/place_global.odb
      70.33 s rte_slice/place.odb
     207.84 s rte_slice/cts.odb
     260.08 s rte_slice/grt.odb
    1645.99 s rte_slice/route.odb
    1619.80 s rte_slice/eco_routed.odb
    1556.98 s rte_slice/eco.odb
    1334.01 s rte_slice/port_eco.odb

.. image:: images/slice_route_19.png
   :width: 400
