Slice back end, twenty-fifth run
================================

The RTL of commit fc8911b: that of slice back end 24 with the backlog
report's pace (``crd_backlog`` rises only while the slice is ahead of 34
descriptors in every 64 cycles), on the core of slice back end 24
(145.584 x 148.23 um). Built with ``make THREADS=8 ROUTE_THREADS=8
backend-slice`` in a new build folder on a new machine, from synthesis on.

Results
-------

Synthesis gave 52,189 cells and 10,395.2 um2 (slice back end 24: 52,018
and 10,390.3 um2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global placement
     - +66.1
     -
     - 7,778 um2 of cells and taps, 52.3% of the core; projected 54.3%
       (PASS) with 5.4% growth
   * - placement
     - +64.8
     -
     - 51,275 cells, 7,781 um2 of cells, 52.6% of the core; 9.8% SLVT
   * - clock tree
     - +34.0 before repair, +77.2 after
     - +27.8 (SS), +8.5 (FF)
     - 1,185 hold buffers
   * - global route
     - +45.0
     - +27.5 (SS), +9.9 (FF)
     - overflow 0 on every layer; 63 and 25 more hold buffers
   * - detailed route (7 passes)
     -
     -
     - 0 violations; 53,878 cells, 54.1% of the core; 2,677 s of detailed
       routing, 3,095 s for the stage
   * - extraction of the route
     - +26.2
     - +21.1 (SS), +0.8 (FF)
     -
   * - ECO, first stage (1,913 touched nets routed again)
     - +26.3
     - +25.8 (SS), +8.5 (FF)
     - 135 hold buffers, 55 buffers beside weak drivers; 0 violations;
       2,066 s
   * - ECO, second stage
     - +29.1
     - +25.8 (SS), +9.2 (FF)
     - 3 pins over the slew or capacitance limit on the extraction of the
       routed database, so 5 buffers halfway along long nets, then 0
       violations and 0 pins over a limit; 2,455 s
   * - ``port_eco``
     - +29.1
     - +9.4 (FF)
     - worst hold from the clk inputs 9.4 ps, so the database is left as
       it is

Unlike slice back end 24, whose placement read -12.2 ps on the replay
walker's select, this placement met setup with 64.8 ps to spare; the
worst path after placement is the reset's max-delay path from ``rst_n``.

The flow's own lines::

    route: routed cells 53878, cell area 8090 um2, taps 68 um2, macros 3511 um2, core 21580 um2, utilization 54.1%, router violations 0
    correlation: 964 of 1000 worst setup endpoints within 25 ps (96.4%, 90% needed), mean global route minus extracted 1.2 ps, 0 endpoints without a global-route slack

``scripts/check_floorplan.py`` on the final database::

    PASS utilization: 54.2% (cells and taps 8174 um2, macros 3511 um2, core 21580 um2), routed slice must round to 54%

The layout picture, ``make image-route-slice``:
``runs/images/slice_route_25.png``.

Gate-level simulation ahead of sign-off
---------------------------------------

``signoff run signoff/rte_slice.toml --only gatesim`` on the synthesized
netlist, before the route had finished, passed every test from the three
random starts and from all ones; ``replay_end_alternating_contexts``
carried 522 to 541 descriptors per 1,000 cycles on every port (its floor
is 500). The final netlist was not there yet, so that run's verdict was a
failure of the missing file.

Sign-off
--------

``make -j 2 SIGNOFF_JOBS=6 THREADS=8 ROUTE_THREADS=8 TOP_THREADS=8
TOP_ROUTE_THREADS=8 signoff-slice-level backend-top``, so
``CORES=6 bash scripts/signoff.sh slice`` beside a top back end on this
slice's views, which was stopped in its detailed routing once the slice's
checks were nearly done, to give them the cores. The verdict (5,915 s)::

    SIGNOFF PASS rte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Gate-level simulation passed 24 of 24 items; ``replay_end_alternating_contexts``
read 522 to 541 descriptors per 1,000 cycles on every port in the cases run
of both netlists from the three random starts and from all ones. Setup
+29.1 ps and hold +9.5 ps at sign-off, 29.1 mW. The mutants check caught
28 of 30 and 19 of 20 in control logic; its three survivors are those of
slice back end 24 (``slc_find_first`` line 28, ``slc_record`` line 115 and
``slc_ack`` line 331, one line lower for the new port). The figures are in
``runs/signoff.csv``.

The top back end on these views reached global route: setup -21.7 ps at SS
on ``ahb_hresp`` alone (the test_mode bound, as in top back end 19), every
other endpoint at +50.2 ps or more, hold +10.0 ps at FF. It has no record
of its own.
