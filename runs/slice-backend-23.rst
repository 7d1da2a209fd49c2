Slice back end, twenty-third run
================================

The RTL of commit 89e5437 (the mends of bursts to one slice, the merge's
hold, the timer's parking and turns, and the replay start's count of retire
jobs) on the core that spans the die's full width (145.584 x 146.34 um,
commit e999234), at commit 3b8329c. Built with ``make THREADS=8
ROUTE_THREADS=8 backend-slice`` from an empty build folder, then signed off
with ``CORES=8 bash scripts/signoff.sh slice``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - synthesis
     -
     -
     - 51,720 cells, 10,322.3 um2, the same as slice back end 22; 163 s
   * - global placement
     - +43.8
     -
     - 7,661 um2 of cells and taps, 52.4% of the core; projected 54.4%
       (PASS) with 5.4% growth
   * - placement
     - +41.8
     -
     - 50,466 cells, 7,670 um2 of cells, 52.8% of the core; 9.1% SLVT
   * - clock tree
     - +78.1
     - +24.9 (SS), +9.3 (FF)
     - 1,188 hold buffers
   * - global route
     - +45.5
     - +26.6 (SS), +10.0 (FF)
     - overflow 0; 96 more hold buffers
   * - detailed route (7 passes)
     -
     -
     - 0 violations; 53,048 cells, 54.2% of the core; 1,693 s
   * - extraction of the route
     - +28.8
     - +25.5 (SS), +5.0 (FF)
     - 19 pins over the slew limit and 1 over its capacitance limit
   * - ECO (1,826 touched nets routed again)
     - +32.9
     - +25.6 (SS), +9.5 (FF)
     - 100 hold buffers, 33 buffers beside weak drivers; 0 violations;
       1 pin still over its capacitance limit; 1,443 s
   * - ``port_eco``
     - +32.9
     - +9.5 (FF)
     - worst hold from the clk inputs 10.1 ps, so the database is left as
       it is

The flow's own lines::

    route: routed cells 53048, cell area 7980 um2, taps 67 um2, macros 3511 um2, core 21305 um2, utilization 54.2%, router violations 0
    correlation: 990 of 1000 worst setup endpoints within 25 ps (99.0%, 90% needed), mean global route minus extracted -5.3 ps, 0 endpoints without a global-route slack

``scripts/check_floorplan.py`` on the final database::

    PASS utilization: 54.3% (cells and taps 8057 um2, macros 3511 um2, core 21305 um2), routed slice must round to 54%

The cells grew 5.2% from global placement to the repaired, routed slice
(7,661 to 8,057 um2 of cells and taps). The whole run took 4,500 s of
stage time.

Sign-off
--------

``signoff run`` on the final database (3,746 s on 8 cores)::

    FAIL  electrical   13 of 19 items passed, 1144 s
            fail capacitance/func/TT: 1 pins over; worst _51265_/Y 23.32 fF (at most 23.04)
            fail capacitance/func/FF: 1 pins over; worst _51265_/Y 24.2 fF (at most 23.04)
    SIGNOFF FAIL rte_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +32.9 ps and hold +9.5 ps in every mode,
29.0 mW, DRC, LVS, IR drop, the bench, gate-level simulation, coverage and
mutants (the three survivors of slice back end 18, which ``make
formal-slice`` covers). The pin over its limit is an AOI21x1 (the strongest
AOI21) that drives 12 XNOR2x2 inputs. The ECO's ``repair_design`` sees the
violation on the extraction but rebuffers on its own Steiner estimate, which
reads the net as light, and the flow's own split of slow nets took only
slew violators.

Fix
---

Commit 2545cf3 makes the first ECO stage split capacitance violators with
the slow nets, and the second stage repeat its repair round while any pin
is over either limit. The ECO of this run was made again from its routed
database with that commit: the split took the one net, and the repair then
read 0 slew and 0 capacitance violations on the extraction.

The layout picture, ``make image-route-slice``:
``runs/images/slice_route_23.png``.

Outcome
-------

The RTL of commit 89e5437 fits the wider core (54.3%) and meets setup, hold
and correlation. This layout was kept as a fallback; the mends of the
replay start beside a retire backlog and of put-off flushes followed, and
slice back end 24 lays out the RTL with them.
