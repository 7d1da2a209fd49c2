Slice back end, fourteenth run
==============================

This run is the slice part of one ``make signoff THREADS=12 ROUTE_THREADS=14
TOP_THREADS=10 TOP_ROUTE_THREADS=14 SIGNOFF_JOBS=4`` in an empty build
folder at commit 7cf9ae4, started at 21:59 on a newly set-up machine of the
same size (15 cores, 47 GB). Commit a5b5d25 then changed the ECO script that
both levels share, so the same build, resumed at commit c6812ad, ran the
slice's ECO, extraction, GDS and views again; the sign-off scripts of commit
50a0c38 then judged it against the release bars (:doc:`top-backend-11`).
The ECO's new steps are the top's alone, and the slice's second ECO gave the
same router counts, slacks and views, byte for byte in the three Liberty
views and the LEF, so the top's floorplan was not built again.

Results
-------

Every figure matches :doc:`slice-backend-13`: 51,200 cells synthesized,
the same slack at every stage, and the same router counts pass by pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - detailed route
     -
     -
     - 13,195, 1,403, 655, 12 and 0 violations in five passes, 14 minutes
       on 14 threads
   * - extraction before the ECO
     -
     -
     - 209 slew violations
   * - ECO repair
     -
     -
     - a buffer beside the driver of 44 nets, 6 nets split; 0 slew
       violations on the estimate
   * - ECO, extracted
     - +29.7
     - +29.1 (SS), +9.1 (FF)
     - 0 slew violations; 4,610, 254, 74, 1, 1 and 0 router violations on
       1,466 nets

Sign-off
--------

``scripts/signoff.sh slice`` ran ``signoff run signoff/rte_slice.toml -j 4
--record`` from 22:41 on the build of commit 7cf9ae4 and took 56 minutes::

    SIGNOFF PASS rte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=51197 die_area_um2=21698 core_area_um2=20756
      cell_area_um2=7717 wire_length_um=3.673e+05 power_mw=28.776
      period_ns=1.25 setup_slack_ns=0.029736 hold_slack_ns=0.009134

The release-bar run on the resumed build is recorded in
:doc:`top-backend-11`.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 12 threads, 14 for the
routes), first the empty build, then the resumed one::

     127.74 s rte_slice/synth/rte_slice.v
      16.18 s rte_slice/floorplan.odb
      40.21 s rte_slice/pdn.odb
     284.37 s rte_slice/place_global.odb
      37.47 s rte_slice/place.odb
     101.22 s rte_slice/cts.odb
     166.26 s rte_slice/grt.odb
     823.70 s rte_slice/route.odb
      26.63 s rte_slice/eco.odb
     744.48 s rte_slice/eco.odb
      75.04 s rte_slice/final/rte_slice.spef
       9.27 s rte_slice/final/rte_slice.gds
      29.58 s rte_slice/views/rte_slice.lef
      25.87 s rte_slice/views/rte_slice.lef
      28.14 s rte_slice/views/rte_slice.lef
       3.98 s rte_slice/reports/route.png

      29.03 s rte_slice/eco.odb
     773.55 s rte_slice/eco.odb
      76.35 s rte_slice/final/rte_slice.spef
       8.90 s rte_slice/final/rte_slice.gds
      32.03 s rte_slice/views/rte_slice.lef
      26.47 s rte_slice/views/rte_slice.lef
      25.37 s rte_slice/views/rte_slice.lef
       4.25 s rte_slice/reports/route.png

The slice took 42 minutes from synthesis to its views on this machine,
against 50 in slice back end 13; global placement (284 s against 440 s)
and detailed routing (824 s against 968 s) account for most of it.
