Slice back end, third run
=========================

This run took the frozen RTL (commit 4c80b0d) on the 145.152 x 146.88 um core
from synthesis to detailed routing, with the fixes that the second run called
for. A run of the same flow on the RTL before the last replay changes (run C
below) was killed by the kernel for lack of memory in its first routing pass,
but its clock tree and global route gave the figures for the fixes.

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
     - 50,635 cells, 10,135 um2
   * - global placement
     - +68.6
     -
     - 10 chains of 942 or 943 flops
   * - placement
     - +65.2
     -
     - 47,911 cells, 51.1%, SLVT 15.0%
   * - clock tree, before repair
     - +32.2
     - -54.3
     - 798 hold endpoints
   * - clock tree, after repair
     - +54.2
     - +8.2
     - 1,649 hold buffers
   * - global route, before repair
     - -15.4
     - -1.5
     - no overflow
   * - global route, after repair
     - +29.9
     - +5.2
     - 52.6% of the core
   * - detailed route, first pass
     -
     -
     - 22,445 violations after 52 minutes on 10 threads
   * - detailed route, second pass
     -
     -
     - 3,911 violations after about 70 more minutes

Global routing ended with M2 at 49%, M3 at 42%, M4 at 31%, M5 at 14% and
M6 at 2% of the reserved tracks, and no overflow.

What the fixes did
------------------

.. list-table:: Second run against run C (same flow on the RTL before the replay changes)
   :header-rows: 1

   * - Figure
     - Second run
     - Run C
   * - buffers below the 512 link clock gates
     - 1,536 and 512 dummy loads
     - 0
   * - hold endpoints after the tree
     - 4,405
     - 818
   * - hold buffers after the tree
     - 5,032
     - 1,671
   * - cells at global route
     - 52,153
     - 46,523
   * - fullest 5 um square at global route
     - 101%
     - 73%
   * - setup WNS at SS after global route
     - +56.2 ps
     - +47.0 ps

The SRAM clock pins now hang on free-running leaves only. Bank 0 sits on a
leaf of the gates' branch of the tree and is clocked 65 ps before bank 1 at
FF, which the sign-off timing of the SRAM paths will have to show is harmless::

    120.64         network latency u_bank.g_bank[0].u_sram.u_ram/clk
            185.51 network latency u_bank.g_bank[1].u_sram.u_ram/clk

The frozen RTL added 2,700 cells over run C (walk yield, parked resume entries
and the 16-deep append queue), and setup after global routing fell from
+47.0 to +29.9 ps.

Detailed routing
----------------

The fixes did not speed up detailed routing. Its first pass took 52 minutes on
10 threads, about the pace of the second run on 8, and left more violations,
most of them still on M2::

    [INFO DRT-0199]   Number of violations = 22445.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    EOL                  0    968      0    123      0     79      0
    Metal Spacing       21   1682      0   2381      0    373      0
    Recheck              2   3125      0   1991      0    424      0
    Short                0   1341     43    752     20    244      5
    eolKeepOut           0   7503      0    561      0    384      0

The second pass took about 70 minutes and brought the count down to 3,911,
still mostly end-of-line keep-out on M2::

    [INFO DRT-0199]   Number of violations = 3911.
    Metal Spacing        9    351      0    637      0     42      0
    eolKeepOut           0   1683      0    125      0     62      0

The density of the link
region was therefore not the main cause. The picture of the placement shows
the other thing that sets this block apart: global placement at a target
density of 0.62 packs the cells into the middle and north of a core that is
51% full and leaves the south-west and south-east corners beside the banks
almost empty. The 9,427 scan flip-flops (SDFHx1, five signal pins each) are
also an unusual share of the cells for this kit. Neither has been tested as a
cause.

.. image:: images/slice_place_3.png
   :width: 400

Utilization
-----------

The cell area grew 4.6% from global placement to global routing (7,366 to
7,701 um2), against the 16% of the plan, so the routed slice would sit at
52.6%, not 54%. The core is therefore 143.424 x 144.72 um (20,756 um2), which
these cells fill to 54.0%, and the pre-route check of the floorplan now
projects with the measured growth.

What did not run
----------------

The stages after global routing were run by hand from make's command lines on
10 threads instead of the build's 4, so make will run them again. Detailed
routing was in its third pass when the run had to stop, so its database was
not written. Nothing of
this run has been extracted, streamed or signed off, and slack on paths
through an SRAM rests on its typical-only view and is an estimate.
