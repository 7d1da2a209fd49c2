Top back end, seventh run
=========================

This run took the top of the changed RTL (commit e282ce0) to global route on
the views of :doc:`slice-backend-10`, the slice that gave SIGNOFF PASS, with
``make grt-top THREADS=6 ROUTE_THREADS=8 TOP_THREADS=5`` at commit a75b1d7 in
a build folder of its own, beside the slice's sign-off run. The slice's
stamps were held with ``-o``, since the slice scripts had changed only by the
top's legalizer option after the slice was built. Detailed routing was not
started, because its eight passes do not fit the time that was left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - placement
     - -1.0 (a slice's chain to ``scan_out[12]``), +12.1 (scan inputs)
     -
     - 44,154 cells, SLVT 15.0%
   * - clock tree, after repair
     - +92.7
     - +18.8 (SS)
     - 24 delay buffers taken off; slices 505 to 510 ps, registers 511 ps at SS; 1,568 hold buffers
   * - global route, before repair
     - -5.1
     - +7.3 (SS), -1.4 (FF)
     - no overflow
   * - global route, after both repairs
     - +53.8
     - +20.1 (SS), +9.0 (FF)
     - 136 and 29 slew violations repaired, 150 hold buffers, no overflow

Global routing used 35.4% of M2, 30.8% of M3, 26.6% of M4, 15.9% of M5,
14.5% of M6 and 13.1% of M7. The placement figure on ``scan_out[12]`` is
under the flow's at-speed budget for scan ports; sign-off times scan in the
``shift`` mode at 10 ns.
