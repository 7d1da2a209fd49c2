Slice back end, tenth run
=========================

This run built the slice of the changed RTL (commit e282ce0, the time-out
expiry and replay walker fixes) from synthesis to GDS with ``make THREADS=6
ROUTE_THREADS=8 backend-slice``. Detailed routing and everything after it
ran at commit b935d91, whose ECO and final report read the SDC after the
extraction. It was signed off with ``signoff run signoff/rte_slice.toml -j 9
--record`` at commit a75b1d7, whose pending list no longer holds the slice's
slack and gatesim rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - synthesis
     -
     -
     - 50,805 cells, 10,145.4 um2 (50,632 cells on the frozen RTL)
   * - placement
     - +44.2
     -
     - 48,433 cells, SLVT 13.3%, 52.7% of the core
   * - clock tree, after repair
     - +77.5
     - +25.9 (SS), +9.1 (FF)
     -
   * - global route, after both repairs
     - +52.0
     - +28.7 (SS), +10.0 (FF)
     - no overflow
   * - detailed route
     -
     -
     - 13,550, 1,322, 677, 8 and 0 violations after five passes, 52
       minutes on 8 threads beside another run
   * - extracted (OpenRCX), before the ECO
     - +21.1, the reset bound included
     - +27.9 (SS), +7.0 (FF)
     - 94 slew violations
   * - ECO, extracted again
     - +21.1
     - +27.9 (SS), +9.9 (FF)
     - 3 nets split, hold buffers to a 10 ps margin, 154 nets routed again
       clean; no slew violation
   * - routed
     -
     -
     - 51,019 cells, 54.2% of the core; SLVT 12.6%

Global route read 9.6 ps more slack than extraction on the mean of the
1,000 worst extracted endpoints, and 87.8% of them lay within 25 ps, against
52.3% in the ninth run. The scan-shift simulation passed all ten chains on
the final netlist, and ``scripts/check_floorplan.py`` passed on the routed
database, utilization included.

Hold on the inputs
------------------

With the SDC read after the extraction, the ECO's extracted hold at FF
before repair (+7.0 ps) is the figure that sign-off reads, and the repair
left +9.9 ps. In the ninth run the flow had read +7.1 ps where sign-off read
-6.1 ps on the ``rec_desc`` inputs.

Sign-off
--------

``signoff`` gave SIGNOFF PASS in 55 minutes on 9 jobs::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rte_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice back end 9 (frozen RTL)
     - Slice back end 10
   * - setup at SS
     - +20.9 ps
     - +21.1 ps
   * - hold
     - -6.1 ps (FF)
     - +9.9 ps
   * - ``test=timeout`` at gate level
     - fails with seed 3
     - passes with seeds 1, 2, 3 and all ones, on both netlists
   * - clock slew at TT, port skew at SS
     - 44.3 ps, 42.6 ps
     - 48.6 ps, 37.1 ps
   * - IR drop (VDD, VSS), an estimate
     - 0.52%, 0.28%
     - 0.51%, 0.25%
   * - power at TT on ``test=workload``, an estimate
     - 28.47 mW
     - 28.62 mW
   * - coverage, lines and branches
     - 99.38%, 99.39%
     - 99.40%, 99.41%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20

The IR and power figures rest on the SRAMs' typical-only views and are
estimates. The only miss left on the slice is the project's correlation
target (87.8% against 90%), which ``signoff`` does not measure.
