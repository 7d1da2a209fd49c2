Top back end, first run
=======================

This run found why the top's trial global route left M7 empty over the
slices, fixed it, and took the top from the placement toward routing with
the top's own back-end stages. The slice views are a stand-in: the placed
slice of the integration build (144.288 x 146.88 um, ten scan chains), written
by ``make slice-views SLICE_VIEW_STAGE=place`` with an ideal clock and
placement parasitics. Every figure that follows rests on that stand-in and on
the SRAMs' typical-only views, so all of them are estimates.

Cause and fix
-------------

The first pass of the trial global route overflowed on 127,978 tracks, and
the router put no crossing net on M7 over a slice. The resource table showed
the reason before any net was routed. With the routing range M2 to M7, M7
had about half the tracks that it has once the range goes up to M8 (below)::

    M7         Vertical       933454        933454          0.00%

Each suspect was checked on the same placement. The slice abstract obstructs
M1 to M6 and nothing above. The track grid of M7 is the LEF's 64 nm pitch
(``M7 Track-Pitch = 0.0640``). The trial ran without layer adjustments. The
floorplan places only soft placement blockages over the channels and routing
blockages on M1 to M5 in the monitor keep-out. With every supply wire deleted
M7 rose only to 1,039,765 tracks and the overflow stayed at 127,858, so the
M7 straps were not the cause either.

The cause lies in the global router. Over a block, it gives the last layer
of its routing range the obstruction of the layer right below it. The slices
are obstructed up to M6 and M7 was the last layer, so M7 was closed over all
four slices. With the range extended to M8, M7 held its full capacity::

    M7         Vertical      1778258       1778258          0.00%

The top now routes globally up to M8 and gives M8 a layer adjustment of 1.0,
so that M8 has no track for a signal and M7 stays open
(``global_route_top_layer`` in the top settings). Detailed routing stops at
M7.

.. list-table:: Global route of the top placement, first pass unless noted
   :header-rows: 1

   * - Placement, routing range, adjustments
     - Overflow
     - M7 usage
     - Guides over the slices
   * - old placement, M2 to M7, none (before)
     - 127,978 (M3 119,063)
     - 0.63%
     - M3 614, M2 485, M5 147, M4 79, M7 0
   * - old placement, M2 to M7, supply wires deleted
     - 127,858
     - 0.46%
     - M7 0
   * - old placement, M2 to M8, M8 closed (after)
     - 252
     - 8.74%
     - M7 529
   * - old placement, as above with the layer adjustments
     - 2,150
     - 12.31%
     - M7 519
   * - new placement, ``make route-trial-top``, all iterations
     - 0
     - 11.90%
     - M7 489

The layer adjustments are the slice's (M2 0.55, M3 0.4, M4 0.2, M5 0.15,
M6 0.15) with M7 at 0.15. The trial then read +36.6 ps at SS on the global
routes, against +83.2 ps on placement parasitics.

Clock tree
----------

The first two tree runs failed on the slice views, not on the tree. A placed
slice has no tree, so its view showed the top a clock pin of 3,149 fF, every
flop's clock pin at once. The tree builder drove that with one buffer, read
arrivals of 7 to 13 ns at the slices, and padded the top's tree with 2,728
delay buffers::

    [DEBUG CTS-insertion delay] Sink u_slice3/clk: average sink arrival is 1.267e-08
    [INFO CTS-0036]  inserted 2728 delay buffers

The view script now puts the future root buffer on the clock port of a
slice without a tree (2.3 fF). The next run read sane arrivals (150 to
182 ps at the slices, 247 ps for the register tree), but its latency
balancing still put 1.45 ns of delay buffers in front of the register tree
and left -1,236 ps of setup at SS. The top therefore builds one tree for its
registers and the slices' clock pins (``-no_insertion_delay
-delay_buffer_derate 0``). That is exact for these views, whose clock is
ideal, but it ignores the insertion delay of a routed slice, so the routed
views will need the slices balanced another way. The SRAMs hang on the
register tree as in the slice.

.. list-table:: Clock tree after repair, rising edges
   :header-rows: 1

   * - Clock
     - Latency at SS (ps)
     - Skew at SS (ps)
     - Latency at FF (ps)
     - Skew at FF (ps)
   * - ``clk``
     - 302.5 to 374.0
     - 71.4
     - 184.6 to 228.6
     - 44.0
   * - ``hclk``
     - 65.5 to 177.5
     - 112.0
     - 37.0 to 99.5
     - 62.4

The latest ``clk`` sink at both corners is ``u_slice3/clk``, and the slices'
pins arrive 70 ps after the earliest register, which the views of a routed
slice, with their own insertion delay, would make worse.

Stages
------

All stages ran with four threads. The placement predates the view fix of
the clock pin, which only the tree reads (placement works on an ideal
clock), so the tree started from it without placing again.

.. list-table:: Setup and hold (ps) by stage
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Setup WNS at FF
     - Hold WNS at SS
     - Hold WNS at FF
   * - placement
     - +83.1
     - 0
     -
     -
     -
   * - clock tree, before repair
     - +39.0
     - 0
     - +268.4
     - -96.9
     - -62.5
   * - clock tree, after repair (1,702 hold buffers)
     - +48.1
     - 0
     - +258.1
     - +12.7
     - +8.6
   * - global route, before repair
     - -145.5
     - -23,637
     - +187.1
     - +2.1
     - -8.6
   * - global route, after repair
     - +36.9
     - 0
     - +229.0
     - +18.9
     - -20.3

Global routing converged with no overflow after its rip-up passes, in
9 minutes, on M2 to M7 (M2 37%, M3 34%, M4 29%, M5 18%, M6 15%, M7 10% of
the derated tracks) with 679,486 um of wire. M8 stayed empty::

    M7             1352965        139743           10.33%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total          4710273        995316           21.13%             0 /  0 /  0

The repair on the routes left five hold misses at FF (TNS -59.8 ps). Four
are scan inputs of ``u_slice0`` through their fixed channel buffers (worst
-20.3 ps), and one is a top register path (-0.8 ps). It also left 263 slew
violations at SS, the worst on the long scan input
wires that cross the north slices on M7::

    u_slice0_scan_in_6_channel/A          320.00  457.87 -137.87 (VIOLATED)

Detailed routing
----------------

Detailed routing on M2 to M7 with four threads did not finish in the time
of this run and was stopped in its first pass. Pin access took 12 minutes,
track assignment half a minute, and the first pass then reached 20% of its
work in about 15 minutes::

    [INFO DRT-0267] cpu time = 00:49:35, elapsed time = 00:12:27, memory = 1921.71 (MB), peak = 1969.61 (MB)
        Completing 10% with 0 violations.
        Completing 20% with 2244 violations.

At that rate the first pass alone takes more than an hour at four threads,
so the routed database, the DRC count, extraction and the GDS are open.
No signal reached M8 in the global routes, and detailed routing was given
M2 to M7 only.

What failed or went unchecked
-----------------------------

- Every figure rests on stand-in views of the placed slice, with an ideal
  clock and placement parasitics, and on typical-only SRAM views. The
  integration build's own view files were stale (eight scan chains, a
  132 x 143 um slice against ten chains in the RTL), so the views were
  written afresh from that build's placed slice with this flow's view
  script.
- The tree ignores the slices' insertion delay, which is zero in these
  views. With routed views the slices must be balanced another way, since
  the tree builder's own balancing padded the wrong branch.
- The placement was made before the view fix of the clock pin and was not
  repeated, and the tree and routing ran on the clock-tree script from
  before the clock gates drive their flops directly. A rebuild from the
  floorplan with both is the next run.
- ``gds-top`` was not streamed, because no slice GDS exists yet. It stops
  as it should::

      gds-top: the slice GDS build/rte_slice/final/rte_slice.gds is missing, run make gds-slice first

  The merge of a block's GDS through ghost cells was tried only on a small
  hand-made layout, where each standard cell came out once and the block
  filled.
- The IR analysis of the top with the slice load and the bump sources has
  not run. It needs the routed top, the workload's power and the final
  slice outline, whose bumps ``scripts/power_sources.py`` must then write
  again.
- Extraction, the correlation of global-route slack to extracted slack and
  the layout picture of the routed top wait for detailed routing.
