Top back end, second run
========================

This run took the top with the frozen RTL (commit 4c80b0d) from synthesis to
global routing. The slice views came from the placed slice of the third slice
back-end run (``make grt-top SLICE_VIEW_STAGE=place``), on the previous
147.312 x 151.2 um slice outline, so every figure below is an estimate.

Floorplan
---------

The first attempt stopped in the floorplan::

    ERROR: 38 pins do not fit on the east edge

With the 151.2 um high slice the keep-out (7% of the outline) reached down to
3.4 um above ``u_slice3``, and the 38 ``an_`` pins need about 4 um there. The
band is now 100 um high instead of 95, which gave::

    outline: 304.992 x 419.040 um, channels 10.368 and 10.800 um, band 101.520 um
    keep-out: 94.608 um square at (210.384, 324.432), 7.00% of the outline
    pins: 38 on the east edge on M4, every 4 tracks

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Figures
   * - placement
     - -333.1
     -
     - 44,364 own cells, SLVT 14.9%
   * - clock tree, before repair
     - -82.6
     - -108.0
     - 1,217 hold endpoints
   * - clock tree, after repair
     - +42.1
     - +8.3
     - 2,143 hold buffers, skew 30.6 ps at SS
   * - global route, before repair
     - -9.3
     - -43.0
     - no overflow, M7 at 11% of its tracks

The placement figure comes from the ``scan_in`` paths into the slices. The
stand-in views, written from a slice without a clock tree, give its clock pin
a tree delay of 662 ps, which shortens the time that a path into a slice has
with ideal clocks at the top::

    1210.00 ^ u_slice1/clk (rte_slice)
    -661.77  548.23   macro clock tree delay
                     -333.05   slack (VIOLATED)

With the top's tree built, every path has at least +42.1 ps at SS. The tree reaches the top's
registers at 199 ps and the slices' clock pins at 229 ps at SS::

    198.58         network latency u_blocked.blocked[559]_reg/CLK
            229.18 network latency u_slice3/clk
                    30.60 skew

The global route used M2 to M7 with M8 closed, as the first top run set up,
and ended without overflow::

    M5              866712        134608           15.53%
    M6              754388        101814           13.50%
    M7             1432056        162582           11.35%
    M8                   0             0            0.00%

What did not run
----------------

Repair on the global routes ran for more than an hour and a half without
finishing, and stopped with the session, so its database was not written.
Why it takes so long is not known yet. Detailed routing, extraction, GDS and the IR
analysis have not run. The top must be placed again on the frozen slice
outline (145.584 x 149.04 um) and on views of the routed slice.
