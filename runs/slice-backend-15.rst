Slice back end, fifteenth run
=============================

This run is the slice part of one ``make signoff THREADS=12 ROUTE_THREADS=14
TOP_THREADS=10 TOP_ROUTE_THREADS=14 SIGNOFF_JOBS=1`` in an empty build folder
on a newly set-up machine of the same size (15 cores, 47 GB). The stages up
to the detailed route were first built with ``make route-slice`` at commit
5875e5b; ``make signoff`` then ran at commit 9a26fde, which splits the ECO
into two stages, and the slice's second ECO stage, extraction, GDS and views
ran once more at commit 37c7fe4, whose cleanup script changed while the
build ran. The slice's sign-off judged the build of commit 37c7fe4.

Results
-------

Every figure matches :doc:`slice-backend-14`: 51,197 cells synthesized, the
same slack at every stage and the same router counts pass by pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - detailed route
     -
     -
     - 13,195, 1,403, 655, 12 and 0 violations in five passes, 781 s on 14
       threads
   * - ECO, first stage
     -
     -
     - a buffer beside the driver of 44 nets, 6 nets split; 1,466 nets
       routed again, 4,610, 254, 74, 1, 1 and 0 violations; 602 s
   * - ECO, second stage, extracted
     - +29.7
     - +29.1 (SS), +9.1 (FF)
     - 0 slew violations; no cleanup round needed; 81 s

Correlation: 817 of the 1,000 worst setup endpoints within 25 ps (81.7%),
global route 7.8 ps optimistic on the mean.

Sign-off
--------

``scripts/signoff.sh slice`` ran ``signoff run signoff/rte_slice.toml -j 1
--record`` from 07:47 beside the top's back end, on one core so that the two
asked for no more than the machine's 15, and took 6,741 s::

    SIGNOFF PASS rte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=51197 die_area_um2=21698 core_area_um2=20756
      cell_area_um2=7717 wire_length_um=3.673e+05 power_mw=28.776
      period_ns=1.25 setup_slack_ns=0.029736 hold_slack_ns=0.009134

The project's checks on the slice passed: ``scan_shift_slice`` (50 s),
``slvt_slice`` and ``floorplan_slice``. ``correlation_slice`` stays open on
the pending list.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds)::

     110.50 s rte_slice/synth/rte_slice.v
      12.66 s rte_slice/floorplan.odb
      34.18 s rte_slice/pdn.odb
     269.55 s rte_slice/place_global.odb
      33.89 s rte_slice/place.odb
      90.38 s rte_slice/cts.odb
     153.07 s rte_slice/grt.odb
     780.99 s rte_slice/route.odb
      21.51 s rte_slice/eco_routed.odb (extraction)
     601.78 s rte_slice/eco_routed.odb
      80.89 s rte_slice/eco.odb
      58.53 s rte_slice/final/rte_slice.spef
       7.25 s rte_slice/final/rte_slice.gds
      66.59 s rte_slice/views (three corners)

The slice took 38 minutes from synthesis to its views.

.. image:: images/slice_route_15.png
   :width: 400
