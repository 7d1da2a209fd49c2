Slice back end, fourth run
==========================

This run took the frozen RTL (commit 4c80b0d) on the 143.424 x 144.72 um core
of the RTL freeze from synthesis through detailed routing, from make on 8
threads (``make THREADS=8 grt-slice``, then ``route-slice``), with global
placement at a target density of 0.52 and driven by routability as well as
timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Figures
   * - synthesis
     -
     -
     - 50,635 cells, 10,100 um2
   * - global placement
     - +33.2
     -
     - the cells fill 48.96% of the free area
   * - placement
     - +36.1
     -
     - 48,047 cells, 52.5% of the core, SLVT 14.9%
   * - clock tree, after repair
     - +54.5
     - +8.1
     - 1,452 hold buffers, 50,804 cells
   * - global route, before repair
     - -0.2
     - -4.3
     - no overflow
   * - global route, after repair
     - +31.8
     - +2.3
     - 50,973 cells, no overflow
   * - detailed route, first pass
     -
     -
     - 21,750 violations, 59 minutes on 8 threads
   * - detailed route, second pass
     -
     -
     - 3,215 violations, 84 minutes
   * - detailed route, third pass
     -
     -
     - 2,238 violations, 62 minutes

Global routing reserved 55% of M2's tracks, 40% of M3's, 20% of M4's and
15% of M5's and M6's, and used 57.8% of what was left on M2, 50.2% on M3,
33.5% on M4, 14.0% on M5 and 2.0% on M6.

Placement density
-----------------

The third run placed its cells at a target density of 0.62 and packed them
into the middle and north of the core, leaving the south corners beside the
banks empty. At 0.52, with routability-driven placement, the cells spread
over the whole core except a corner west of bank 1's pins. Setup after
placement fell from +65.2 to +36.1 ps, and after global routing it is about
the same (+31.8 against +29.9 ps).

.. image:: images/slice_place_4.png
   :width: 400

The spread did not help detailed routing. The first pass took 59 minutes on
8 threads (7 h 40 min of processor time) and left 21,750 violations, against
22,445 in the third run, still most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    EOL                  0    893      0    111      0    110      0
    Metal Spacing       19   1735      0   2251      0    439      0
    Recheck              4   2765      0   1798      0    450      0
    Short                0   1272     39    789     20    246      6
    eolKeepOut           0   7569      0    485      0    292      0

The second pass took 84 minutes (10 h 51 min of processor time) and the third
62 minutes, and they left 3,215 and 2,238 violations. The router's pin access
is known to place access points close together under this kit's M2 end-of-line
keep-out rule (``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY``),
which fits the count on M2. Local density was not the cause here, and no
other cause has been found yet.

Bounded trial on every core
---------------------------

To reach a routed database, extraction, GDS and a first full sign-off run
sooner, the make run was stopped in its fourth pass (1,649
violations at 40% of it) and the route stage was started again by hand from
the same global-route database, on 14 threads, meant to stop after one pass
(``ROUTE_END_ITERATION=1``). Its first pass took 41 minutes against 59 on 8
threads, for 8 h 5 min of processor time against 7 h 40 min, and left the
same 21,750 violations. The machine reported 18% of its processor time
stolen by the host while it ran. A pass costs 7.5 to 11 hours of processor
time here.

The router counts its passes from 0 and went on to a second pass, which
would have taken about another hour, so the trial was stopped in it and
wrote no database either. The route stage's bound is now
set as the last pass (5 for the slice, so six passes).

What did not run
----------------

No routed database of the make run was written, so nothing of this run has
been extracted, streamed, viewed or signed off. The views that the top's
rehearsal used came from this run's global-route database (top back end 3).
Slack on paths through an SRAM rests on its typical-only view and is an
estimate.
