Runs
====

Each row is one flow run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation, the 10% SRAM derate and
the setup uncertainty, with ideal clocks before the clock tree. Figures on
paths through an SRAM rest on its typical-only view and are estimates. Hold,
overflow and DRC are blank until the stage that measures them has run.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 8 9 7 22

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - :doc:`trial-placement` A
     - slice
     - placement
     - -252.9
     - -126,703
     -
     -
     -
     - 56,559 cells, 64.9% of 17,976 um2
   * - :doc:`trial-placement` B
     - slice
     - placement
     - +82.6
     - 0
     -
     -
     -
     - 43,756 cells, 57.7% of 17,976 um2
   * - :doc:`trial-placement` C
     - top
     - placement
     - -430.7
     - -1,535.9
     -
     - 3,848
     -
     - 36,196 own cells, band 43.0%
   * - :doc:`trial-placement` D
     - top
     - placement
     - -64.8
     -
     -
     -
     -
     - 39,300 own cells, band 39.5%

   * - :doc:`slice-backend-1`
     - slice
     - global route; detailed route stopped
     - +76.1
     - 0
     - +7.5 (FF)
     - 0
     - 21,138 after the first pass
     - 56.2% of 20,262 um2
   * - :doc:`top-placement-2`
     - top
     - placement
     - +103.0
     - 0
     -
     - 127,978 (trial)
     -
     - 45,466 own cells, band 49.0%
   * - :doc:`slice-backend-2`
     - slice
     - detailed route, stopped in its second pass
     - +56.2
     - 0
     - +4.5 (FF)
     - 0
     - 18,289 after the first pass
     - 52,153 cells at global route
   * - :doc:`top-route-1`
     - top
     - detailed route, stopped in its first pass (stand-in slice views)
     - +36.9
     - 0
     - +18.9 (SS), -20.3 (FF)
     - 0 (127,978 before the fix)
     - 2,244 at 20% of the first pass
     - 45,537 placed cells, 1,702 hold buffers

   * - :doc:`slice-backend-3`
     - slice
     - detailed route, stopped in its third pass (frozen RTL)
     - +29.9
     - 0
     - +5.2 (FF)
     - 0
     - 22,445 after the first pass, 3,911 after the second
     - 53,283 instances, 52.6% at global route

   * - :doc:`top-backend-2`
     - top
     - global route, stopped in repair (frozen RTL, views of the placed slice)
     - +42.1 (tree), -9.3 (routes, before repair)
     - -18.0
     - +8.3 (FF, tree)
     - 0
     -
     - 44,364 own cells, 2,143 hold buffers

   * - :doc:`slice-backend-4`
     - slice
     - detailed route, stopped in its fourth pass (frozen RTL, core of the freeze)
     - +31.8
     - 0
     - +2.3 (FF)
     - 0
     - 21,750, 3,215 and 2,238 after the first three passes
     - 50,973 cells at global route, 52.5% after placement

   * - :doc:`top-backend-3`
     - top
     - global route, rehearsal on views of the globally routed slice
     - +24.2 (tree), -9.3 (routes)
     - -68.9
     - -20.4 (SS), -16.1 (FF)
     - 0
     -
     - 44,290 placed cells, 49,075 at global route

   * - :doc:`slice-backend-5`
     - slice
     - routed, extracted, streamed and signed off (SIGNOFF FAIL), frozen RTL
     - +38.9 (routes), +51.4 (extracted)
     - 0
     - +5.8 (FF, routes), -0.5 (FF, extracted)
     - 0
     - 1,911 router violations after three passes; 76 shorts and 15 deck markers at sign-off
     - 50,939 cells, 54.0% of the core routed

   * - :doc:`top-backend-4`
     - top
     - routed (one pass), extracted and streamed, on views of the globally routed slice
     - +36.1 (routes), +50.1 (extracted)
     - 0
     - -46.4 (FF, routes), -13.2 (SS) and -35.2 (FF) extracted
     - 0
     - 14,998 router violations after one pass
     - 49,152 own cells at global route

   * - :doc:`slice-backend-6`
     - slice
     - routed clean, extracted, streamed and signed off
     - -0.6 (routes, reset bound), -23.6 (extracted, reset bound), +15.1 (extracted, registers)
     - -979.3 (extracted)
     - +6.4 (FF, routes), +4.9 (FF, extracted)
     - 0
     - 0 router violations after six passes
     - 50,391 cells, 53.9% of the core routed

   * - :doc:`slice-backend-7`
     - slice
     - routed clean, extracted and streamed, not signed off
     - +22.7 (routes), -8.0 (extracted, reset bound), +28.4 (extracted, registers)
     - -14.2 (extracted)
     - +6.1 (FF, routes), +6.3 (FF, extracted)
     - 0
     - 0 router violations after six passes
     - 50,395 cells, 53.9% of the core routed

   * - :doc:`slice-backend-8`
     - slice
     - routed clean, ECO, not signed off; candidate RTL and fanout limit not landed
     - +35.4 (routes), +24.6 (extracted after ECO)
     - 0
     - +8.3 (FF, routes), +9.7 (FF, extracted)
     - 0
     - 0 router violations after seven passes
     - 51,022 cells, 55.2% of the core routed

   * - :doc:`top-backend-5`
     - top
     - global route on the routed slice's views; detailed route after one pass
     - +59.6 (registers, routes), -444.1 (scan_en to scan_out, flow SDC only)
     -
     - +10.0 (FF, routes)
     - 0
     - 14,365 router violations after one pass
     - 47,925 cells

   * - :doc:`slice-backend-9`
     - slice
     - routed clean, ECO, signed off: SIGNOFF FAIL (frozen RTL)
     - +50.1 (routes), +20.9 (extracted after ECO)
     - 0
     - +10.0 (FF, routes), -6.1 (FF, sign-off)
     - 0
     - 0 router violations after five passes
     - 50,434 cells, 53.9% of the core routed

   * - :doc:`top-backend-6`
     - top
     - global route on slice back end 9's views; detailed route stopped in its first pass
     - +58.2 (routes)
     - 0
     - +7.0 (FF, routes)
     - 0
     -
     - 44,089 cells placed

   * - :doc:`slice-backend-10`
     - slice
     - routed clean, ECO, SIGNOFF PASS (changed RTL)
     - +52.0 (routes), +21.1 (sign-off)
     - 0
     - +10.0 (FF, routes), +9.9 (sign-off)
     - 0
     - 0 router violations after five passes
     - 51,019 cells, 54.2% of the core routed

   * - :doc:`top-backend-7`
     - top
     - global route on slice back end 10's views
     - +53.8 (routes)
     - 0
     - +9.0 (FF, routes)
     - 0
     -
     - 44,154 cells placed

   * - :doc:`slice-backend-11`
     - slice
     - global route; detailed route stopped in its second pass
     - +46.0 (routes)
     - 0
     - +10.0 (FF, routes)
     - 0
     - 3,474 router violations when stopped
     - 48,677 cells placed, 52.8% of the core

   * - :doc:`top-backend-8`
     - top
     - routed to three violations on slice back end 10's views; ECO stopped in its route
     - +29.3 (routes), -17.1 (extracted), +14.0 (ECO repair)
     - -261.0 (extracted)
     - +10.0 (FF, routes), +6.6 (FF, extracted)
     - 0
     - 3 router violations after seven passes
     - 47,898 cells routed

   * - :doc:`slice-backend-12`
     - slice
     - clean build to GDS, views and SIGNOFF PASS (28 passed)
     - +29.7 (extracted, after the ECO)
     - 0
     - +9.1 (FF, extracted)
     - 0
     - 0 router violations, 0 slew violations
     - 49,036 cells placed, 54.4% of the core routed before the ECO

   * - :doc:`slice-backend-13`
     - slice
     - release build to GDS, views and SIGNOFF PASS (28 passed), at b4103d2 and again from the ECO at f5fd967
     - +29.7 (extracted, after the ECO)
     - 0
     - +9.1 (FF, extracted)
     - 0
     - 0 router violations, 0 slew violations
     - 49,036 cells placed, 54.4% of the core routed before the ECO

   * - :doc:`top-backend-9`
     - top
     - release build; routed to one violation, ECO route stalled at 3,968 and 2,945
     - +65.7 (routes), +38.3 (extracted), +38.3 (ECO repair)
     - 0
     - +8.0 (FF, routes), +5.1 (FF, extracted)
     - 0
     - 1 router violation after eight passes
     - 49,092 cells routed, 78.7% of the core with the slices

   * - :doc:`slice-backend-14`
     - slice
     - release build at 7cf9ae4, its ECO again at c6812ad; SIGNOFF PASS (28 passed)
     - +29.7 (extracted, after the ECO)
     - 0
     - +9.1 (FF, extracted)
     - 0
     - 0 router violations, 0 slew violations
     - the figures of slice back end 13

   * - :doc:`top-backend-10`
     - top
     - build at 7cf9ae4; ECO routes every net again to 0 violations; SIGNOFF FAIL (26 passed; clocks, routing row; electrical open)
     - +38.3 (extracted), +56.6 (after the ECO), +57.2 (sign-off)
     - 0
     - +8.8 (FF, after the ECO and at sign-off)
     - 0
     - 0 router violations after the ECO; 39 slew violations
     - 49,092 cells routed before the ECO

   * - :doc:`top-backend-11`
     - top
     - the build resumed at c6812ad; ECO with 179 long-net buffers and one clock buffer, route stopped on one short; release bars on both levels
     - +38.3 (ECO repair, estimate)
     - 0
     - +10.0 (FF, ECO repair, estimate)
     - 0
     - 1 router violation after the ECO's route and two cleanup rounds
     - no repaired database written

   * - :doc:`slice-backend-15`
     - slice
     - empty build at 37c7fe4, ECO in two stages; SIGNOFF PASS (28 passed)
     - +29.7 (extracted, after the ECO)
     - 0
     - +9.1 (FF, extracted)
     - 0
     - 0 router violations, 0 slew violations
     - the figures of slice back end 14

   * - :doc:`top-backend-12`
     - top
     - the same build; cleanup round clears the short; SIGNOFF FAIL (25 passed; routing, slack, clocks row; electrical open)
     - +53.3 (after the ECO), +52.3 (sign-off)
     - 0
     - -19.2 (FF, after the ECO and at sign-off)
     - 0
     - 0 router violations after the ECO, one net on M8; 2 slew violations
     - 7,686.5 um2 of cells

   * - :doc:`top-backend-13`
     - top
     - the build resumed at 96499d6; cleanup held to M7 leaves the root net's short after its first round
     -
     -
     -
     -
     - 1 router violation after cleanup rounds 1 and 2, walking along the slice's edge
     - no repaired database written by 13:34; the slice's sign-off again SIGNOFF PASS

   * - :doc:`slice-backend-16`
     - slice
     - empty build at 86751f1 on a new machine; SIGNOFF PASS (28 passed)
     - +29.7 (extracted, after the ECO)
     - 0
     - +9.1 (FF, extracted)
     - 0
     - 0 router violations, 0 slew violations
     - the figures of slice back end 15

   * - :doc:`top-backend-14`
     - top
     - the same build, ECO second stage at 86528d0; the cleanup clears the short on M7, hold repair on the extraction; SIGNOFF FAIL (28 passed; electrical: 2 slew pins at TT and FF without a pending row)
     - +52.0 (after the ECO)
     - 0
     - +10.0 (FF, after the ECO)
     - 0
     - 0 router violations after the ECO; 2 slew violations
     - 7,688.1 um2 of cells; flat timing passes

   * - :doc:`slice-backend-17`
     - slice
     - empty build at ba13942 (RTL of 23377a3) on a new machine; SIGNOFF PASS (28 passed)
     - +12.8 (extracted, after the ECO)
     - 0
     - +6.3 (FF, sign-off)
     - 0
     - 0 router violations, 0 slew violations
     - 49,775 cells routed, 53.9% of the core; 7,628.1 um2 of cells

   * - :doc:`top-backend-15`
     - top
     - the same build; SIGNOFF OPEN (28 passed; electrical: 1 slew pin on the pending list)
     - +27.0 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - 0 router violations after the ECO; 1 slew violation (357.3 ps at SS)
     - 7,600.4 um2 of cells; 149.2 mW

   * - :doc:`top-backend-16`
     - top
     - ECO second stage again with repeated repair rounds, in a copy of the build; SIGNOFF FAIL (28 passed; levels: no slice sign-off in that folder)
     - +27.5 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - 0 router violations; 0 slew violations
     - 7,600.5 um2 of cells; 149.2 mW

   * - :doc:`slice-backend-18`
     - slice
     - empty build at e8844df (RTL of 23377a3) on a new machine; the ECO's repair rounds hold 8 ps of hold; SIGNOFF PASS (28 passed)
     - +12.6 (sign-off)
     - 0
     - +10.0 (FF, sign-off)
     - 0
     - 0 router violations, 0 slew violations
     - 49,775 cells routed, 53.9% of the core; 7,629.0 um2 of cells; 28.8 mW

   * - :doc:`top-backend-17`
     - top
     - the same build, on slice back end 18; ECO with two repair rounds; not signed off yet; flat timing fails hold by 2.9 ps at SS
     - +21.7 (extracted, after the ECO)
     - 0
     - +8.1 (FF, extracted)
     - 0
     - 0 router violations, 0 slew violations
     - 49,386 cells, 78.6% of the core with the slices; correlation 98.5%

   * - :doc:`top-port-eco-17`
     - top
     - top back end 17 with the stage ``port_eco`` (commit 35af3fe): 2 hold buffers on the ``clk`` inputs' paths; SIGNOFF PASS (29 passed); flat timing passes
     - +25.4 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0 router violations
     - top back end 17's cells and 2 hold buffers; 7,572.2 um2 of the top's own cells at sign-off; 149.1 mW

   * - :doc:`top-trial-18`
     - top
     - placement trials of the RTL that mends bursts to one slice, on the placed slice's views: the first stopped in scan stitching (10,007 flip-flops over nine chains of 1,100), the second, with a tenth chain (commit a9a4e91), placed clean
     - -311.2 (placement, scan inputs to the slices against the early views' 667 ps)
     - -7,838.2
     -
     -
     -
     - 49,449 cells, band 48.5%

   * - :doc:`slice-backend-19`
     - slice
     - the burst mend (RTL of 8414365, package of a9a4e91), empty build folder; new stage ``port_eco`` (9ee094b) repairs hold against sign-off's reference register; not signed off: utilization 54.6% and correlation 88.3%
     - +47.1 (extracted)
     - 0
     - +7.7 (FF, extracted)
     - 0
     - 0 router violations
     - 50,132 cells routed, 54.6% of the core

   * - :doc:`slice-trial-20`
     - slice
     - the wider core (commit f9e2a6e) on slice back end 19's netlist, stopped at the extraction before the ECO: routes clean at 53.9%
     - +12.4 (route, extracted)
     - 0
     - +4.7 (FF, extracted)
     - 0
     - 0 router violations
     - 50,265 cells routed, 53.9% of the core

   * - :doc:`slice-backend-20`
     - slice
     - RTL of 2db31aa (burst mend, timer mend) on the wider core, empty build folder; routes clean at 53.8%, meets setup and hold on the flow's extraction; correlation 76.9%, a miss; SIGNOFF PASS (28 checks)
     - +34.3 (extracted)
     - 0
     - +9.8 (FF, extracted)
     - 0
     - 0 router violations
     - 50,360 cells routed, 53.8% of the core

   * - :doc:`top-backend-18`
     - top
     - RTL of 2db31aa on slice back end 20's views, beside the slice's sign-off; stopped in the ECO: correlation 47.6%, a miss
     - +8.6 (after the ECO's repair; -12.4 extracted before it)
     - 0
     - +10.0 (FF, ECO estimate)
     - 0
     - 1 router violation left for the ECO
     - 55,174 cells routed, 79.5% of the core with the slices

   * - :doc:`slice-trial-22`
     - slice
     - a fanout bound of 24 and of 40 in placement, on slice back end 20's netlist; 40 stopped at the ECO after its extraction: correlation 98.8%
     - +48.0 (route, extracted, bound 40)
     - 0
     - -0.6 (FF, extracted; +10.0 after the ECO's repair)
     - 0
     - 0 router violations
     - 51,210 cells routed, 54.3% of the core

   * - :doc:`slice-backend-22`
     - slice
     - RTL of 89e5437 (the timer's turns, the replay start's count of retire jobs) with the fanout bound, on a core 1.62 um deeper in the same die; correlation 95.6%; routed utilization 54.52%, a miss of the 54% target by 0.02 points; sign-off not run
     - +42.0 (extracted)
     - 0
     - +9.8 (FF, extracted)
     - 0
     - 0 router violations
     - 53,290 cells routed, 54.5% of the core

   * - :doc:`slice-backend-23`
     - slice
     - RTL of 89e5437 on the core across the die's full width (commit e999234), empty build folder; 54.3% routed, correlation 99.0%; sign-off FAIL on one pin over its capacitance limit (27 checks passed), mended in the ECO by commit 2545cf3
     - +32.9 (extracted)
     - 0
     - +9.5 (FF, extracted)
     - 0
     - 0 router violations
     - 53,048 cells routed, 54.3% of the core

   * - :doc:`slice-backend-24`
     - slice
     - RTL on main (backlog report, put-off parking) on a core of 145.584 x 148.23 um (commit 510074e), new build folder; routes clean at 54.1%, correlation 96.8%; SIGNOFF FAIL: gate-level simulation read 494 against the floor of 500 per 1,000 cycles in replay_end_alternating_contexts
     - +19.2 (extracted)
     - 0
     - +9.8 (FF, extracted)
     - 0
     - 0 router violations
     - 53,816 cells routed, 54.1% of the core

   * - :doc:`slice-backend-25`
     - slice
     - RTL of fc8911b (backlog report with a pace of 34 descriptors in 64 cycles) on the core of slice back end 24, new build folder on a new machine; routes clean at 54.1% (54.2% after the ECO), correlation 96.4%; SIGNOFF PASS, 28 checks
     - +29.1 (extracted)
     - 0
     - +9.4 (FF, extracted)
     - 0
     - 0 router violations
     - 53,878 cells routed, 54.2% of the core after the ECO

   * - :doc:`top-backend-20`
     - top
     - RTL of fc8911b on slice back end 25's views, to GDS; the ECO's first stage stopped with GRT-0703 in buffer removal, then ran without it and routed every net to 0 violations; correlation 99.2%; sign-off fails on clock slew and port skew alone
     - -19.3 (the flow's test_mode bound, which sign-off does not time; final extraction)
     - -19.3
     - +8.5 (FF, extracted)
     - 0
     - 0 router violations
     - 55,765 cells routed, 79.6% of the core with the slices

.. toctree::
   :hidden:

   trial-placement
   slice-backend-1
   top-placement-2
   slice-backend-2
   top-route-1
   slice-backend-3
   top-backend-2
   slice-backend-4
   slice-backend-5
   top-backend-3
   top-backend-4
   slice-backend-6
   slice-backend-7
   slice-backend-8
   top-backend-5
   slice-backend-9
   top-backend-6
   slice-backend-10
   top-backend-7
   slice-backend-11
   slice-backend-12
   top-backend-8
   slice-backend-13
   top-backend-9
   slice-backend-14
   slice-backend-15
   top-backend-10
   top-backend-11
   top-backend-12
   top-backend-13
   slice-backend-16
   top-backend-14
   slice-backend-17
   top-backend-15
   top-backend-16
   slice-backend-18
   top-backend-17
   top-port-eco-17
   top-trial-18
   slice-backend-19
   slice-trial-20
   slice-backend-20
   top-backend-18
   slice-trial-22
   slice-backend-22
   slice-backend-23
   slice-backend-24
   slice-backend-25
   top-backend-20
