Top back end, sixteenth run
===========================

This run repeats the ECO's second stage of :doc:`top-backend-15` with the
repair rounds of commit a4e1f17, in a copy of that build folder, with the
same thread counts (``THREADS=12 ROUTE_THREADS=14 TOP_THREADS=10
TOP_ROUTE_THREADS=14``). ``make backend-top`` redid the stages whose
inputs had changed: the slice's ECO second stage, extraction and views,
then the top's ECO second stage, extraction and GDS. Up to the top's
second stage every stage is that of :doc:`top-backend-15`.

The slice's second stage ran two rounds: the first repaired the 4 pins of
:doc:`slice-backend-17` as before, and the second round's extraction was
clean. Its GDS, DEF, netlist, database and three timing views were byte for
byte those of :doc:`slice-backend-17`, and its SPEF differed only in its
date line, so the slice's sign-off of :doc:`slice-backend-17` stands for
it, and its outcome was copied into this build folder for the top's levels
check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Figures
   * - 1
     - +27.5
     - +4.9
     - 2 pins over the slew limit; 7 nets buffered halfway, 14 nets routed
       again: 528, 40, 33 and 0 violations
   * - 2
     - +27.5
     - +4.9
     - 1 pin over the slew limit (the far load of ``net3774``); 1 net
       buffered halfway, 2 nets routed again: 135, 27, 27 and 0 violations
   * - 3
     - +27.5
     - +4.9
     - no pin over the slew limit; the loop ends
   * - final extraction
     - +27.5
     - +4.9
     - ``electrical: eco violations: slew 0, capacitance 0, fanout 0``

Each route of a round's few nets runs whole passes over the top, about
9 minutes each on 14 threads; the stage took 3,565 s (1,593 s with one
round in :doc:`top-backend-15`), beside that run's sign-off on 11 cores.

The picture is ``runs/images/top_route_16.png``.

Sign-off
--------

``signoff run signoff/rte_top.toml -j 11 --record`` ran from 19:02 on
the tree of commit 95c6620, beside the project checks of
:doc:`top-backend-15` and later ``make ci``::

    SIGNOFF FAIL rte_top (not signed off): 28 passed; failed: levels;
      not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_spread_desc_per_kcycle=760 bench_single_desc_per_kcycle=714
      synth_cells=45933 die_area_um2=1.2505e+05 core_area_um2=1.2375e+05
      cell_area_um2=7600.5 wire_length_um=5.7997e+05 power_mw=149.22
      period_ns=1.25 setup_slack_ns=0.02745 hold_slack_ns=0.004883

``electrical`` passed with no pin over the slew limit, and slack (setup
+27.5 ps, hold +4.9 ps), routing, DRC, LVS, clocks, power, IR drop and the
function checks passed. ``levels`` failed::

    fail rte_slice: no run of its own has judged this GDS; see 'signoff help levels'

The slice's sign-off of :doc:`slice-backend-17` ran in the other build
folder, on a GDS that is byte for byte this one, and its records were not
copied into this folder, so this run has no sign-off of the slice that it
can read. A ``make signoff`` from an empty build folder runs both levels
in one folder; it has not run on this commit. The project checks, flat
timing among them, have not run on this layout.
