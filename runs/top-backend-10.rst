Top back end, tenth run
=======================

This run is the top part of one ``make signoff THREADS=12 ROUTE_THREADS=14
TOP_THREADS=10 TOP_ROUTE_THREADS=14 SIGNOFF_JOBS=4`` in an empty build
folder at commit 7cf9ae4, started at 21:59, on the slice of
:doc:`slice-backend-14`. Its ECO routes every net of the top again on its
global-route guide (``ECO_ROUTE=all``). The ECO's route reached zero
violations, the first top ECO to do so, and the top's sign-off passed 26
checks and failed two: one register's clock slew, and a pending row for
routing that no longer fails. Its slew violations stayed open.

Results
-------

Every stage up to the detailed route gave the figures of
:doc:`top-backend-9` again: the same slack at each stage and the same router
counts pass by pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - detailed route
     -
     -
     - 13,492, 1,379, 812, 33, 4, 4, 1 and 1 violations in eight passes,
       29 minutes on 14 threads
   * - extracted, before the ECO
     - +38.3
     - +24.3 (SS), +5.1 (FF)
     - 37 slew violations
   * - ECO repair, on the extraction
     - +38.3
     - +25.1 (SS), +10.0 (FF)
     - 109 hold buffers, 14 drivers made stronger, one buffer beside a weak
       driver; 14 slew violations left on the estimate
   * - ECO, extracted
     - +56.6
     - +21.9 (SS), +8.8 (FF)
     - 0 router violations; 39 slew violations

The ECO's route
---------------

The ECO took the wires off all 50,164 nets and kept their guides. The router
then ran 40 passes in 34 minutes on 14 threads::

    13,698  1,272  722  17  6  3  3  1  1  1  1  1  1  1  2  2
    1 (passes 17 to 39)  0

It found access points for every pin: the DRT-1231 stop of top back end 9
did not recur. The single violation that held from pass 8 to pass 39 was
cleared by the router itself, so the stage's cleanup rounds were not needed.
The stage took 2,069 seconds; the route of top back end 9's ECO had stalled
at 2,945 violations after the same number of minutes.

Sign-off
--------

``signoff run signoff/rte_top.toml -j 12 --record`` took 28 minutes::

    SIGNOFF FAIL rte_top (not signed off): 26 passed; failed: routing, clocks;
      open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=44995 die_area_um2=1.2505e+05 core_area_um2=1.2375e+05
      cell_area_um2=7677.7 wire_length_um=5.8156e+05 power_mw=148.13
      period_ns=1.25 setup_slack_ns=0.057211 hold_slack_ns=0.008821

It is the first top sign-off with DRC, LVS, power, IR drop, slack and the
levels check all passed. The three misses:

- ``routing`` failed only because the pending row ``rte_top:routing`` had
  nothing left to hold: ``nothing fails under the pending row
  rte_top:routing: remove the row``.
- ``clocks``: one register, ``u_blocked.request_ctx[8]_reg`` in the channel
  between the slice rows, read 127.25 ps of clock slew at TT against 60 ps.
  Its leaf buffer stands in the band, 158 um away, with its three other
  loads beside it (30 fF of wire).
- ``electrical``: 39 pins over the 320 ps slew limit at SS, worst
  ``_59518_/A`` at 424.6 ps, 33 at TT and 31 at FF.

The slew violations lie on nets of one to three loads that cross the north
slice row. Over the slices the top may route signals on M7 alone, and the
router took these nets down the channel between the north slices on M3 and
M5 instead, beside dozens of parallel wires. ``net7029`` runs 140 um on M3
there from a BUFx16f, with 34.6 fF of wire; ``net3541`` runs 154 um on M5
from a BUFx8, with 49.5 fF. The repair's Steiner estimate read such nets at
about half their extracted slew, and a stronger driver does not help a wire
whose own resistance sets its slew. Of the 37 violators before the ECO, 16
were still over after it; the others came from the new routes.

Commit a5b5d25 puts a buffer halfway along each net of one to three loads
that reads over three quarters of the limit on the extraction, with a load
40 um or more from its driver, moved out of the slices and blockages. Commit
c6812ad adds a clock buffer beside each register over 60 um from its clock
driver, and takes the rows ``rte_top:routing`` and ``rte_top:electrical``
off the pending list. A trial of both on this run's routed database, run up
to the ECO's legalization, placed 179 long-net buffers and one clock buffer,
legalized all of them in the channels with check_placement clean, and left
no slew violation on the estimate. :doc:`top-backend-11` routes that
repair.

Project checks
--------------

``scripts/signoff.sh`` passed ``four_state`` (10 s) and ``scan_shift_slice``
(77 s). ``scan_shift_top`` had run 17 minutes when the build was stopped to
start :doc:`top-backend-11`; this run has no outcome for it or for the
checks after it.

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 10 threads, 14 for the
routes)::

      56.99 s rte_top/synth/rte_top.v
      13.01 s rte_top/floorplan.odb
      69.03 s rte_top/pdn.odb
     324.95 s rte_top/place_global.odb
     131.57 s rte_top/place.odb
     303.19 s rte_top/cts.odb
    1110.34 s rte_top/grt.odb
    1737.57 s rte_top/route.odb
      29.70 s rte_top/eco.odb
    2069.12 s rte_top/eco.odb
      20.54 s rte_top/final/rte_top.gds
      90.49 s rte_top/final/rte_top.spef

The slice's sign-off (56 minutes on four cores) ran beside the top from its
synthesis into its detailed route; during the route's first 22 minutes the
two asked for 18 threads on 15 cores. The top took 97 minutes from
synthesis to its repaired database, and the build 2 hours 49 minutes from
its start to the top's sign-off verdict.

.. image:: images/top_route_10.png
   :width: 400
