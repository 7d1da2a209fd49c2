Top back end, sixth run
=======================

This run took the top of the frozen RTL to global route on the views of
:doc:`slice-backend-9`, the rebuilt and ECO-repaired slice, with ``make
THREADS=8 ROUTE_THREADS=8 TOP_THREADS=6 TOP_ROUTE_THREADS=7 backend-top`` at
commit 2517f05 (the flow of 4c18d30 with a wider legalizer search at the
top). It was stopped during the first detailed-route pass, at 60% with 4,801
violations after 29 minutes, because beside the slice's detailed routing it
slowed both runs about twice. It has no routed database.

Flow SDC
--------

The flow SDC no longer times ``scan_en`` to the ``scan_out`` ports (commit
4c18d30). Every sign-off mode holds ``scan_en`` constant, and in the fifth
run these paths missed the flow's one-cycle bound by 444 ps and drew repair
at every stage. The worst setup paths at placement are now the scan inputs
to their first registers (+13.2 ps) and a slice's chain to its ``scan_out``
port (+28.9 ps), both under the flow's at-speed budget for scan ports.

Legalization
------------

The first attempt stopped in detailed placement with DPL-0036 on
``wire2016``, a BUFx16f that repair had put in the monitor keep-out, on the
route of ``u_slice1``'s ``ret_desc[77]`` to ``retire_desc[173]_reg`` in the
band. Such long slice outputs cross the slice array and the keep-out, which
have no rows, and the default search of 500 sites and 100 rows found no
free site. The top's legalizer now searches 310 x 410 um, and the buffer
moved 27 um west, to the keep-out's edge. The slice keeps the default.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - placement
     - +28.9 (scan ports), +41 (registers)
     -
     - 44,089 cells, SLVT 15.0%
   * - clock tree, before repair
     - +40.7
     - -69.0 (SS), -48.7 (FF)
     - 32 delay buffers taken off; slices 479 to 522 ps, registers 486 ps at SS
   * - clock tree, after repair
     - +76.6
     - +16.7 (SS), +4.0 (FF)
     - 898 hold buffers
   * - global route, before repair
     - -82.3
     - +2.9 (SS), -24.3 (FF)
     - no overflow
   * - global route, after both repairs
     - +58.2
     - +14.1 (SS), +7.0 (FF)
     - 144 and 35 slew violations repaired, 104 hold buffers, no overflow
   * - detailed route, first pass
     -
     -
     - stopped at 60% with 4,801 violations

Global routing used 34.9% of M2, 31.2% of M3, 27.3% of M4, 15.8% of M5,
14.4% of M6 and 12.4% of M7, with no overflow.
