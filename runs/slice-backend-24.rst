Slice back end, twenty-fourth run
=================================

The RTL on main with every mend of the defects found since the freeze: the
slice's retire backlog report on ``crd_backlog`` and the ACK turn (commit
c013aaa), and put-off flushes parked with a code of their own (commit
2d0f354), on top of the RTL of slice back end 23. Built with ``make
THREADS=8 ROUTE_THREADS=8 backend-slice`` in a new build folder that held
only the technology set-up.

First placement, on the core of slice back end 23
-------------------------------------------------

Synthesis gave 52,018 cells and 10,390.3 um2 (slice back end 23: 51,720
and 10,322.3 um2). The global placement held 7,787 um2 of cells and taps,
126 um2 more than slice back end 23's, and the floorplan check read::

    FAIL utilization: 53.0% (cells and taps 7787 um2, macros 3511 um2, core 21305 um2) before routing, 55.0% with 5.4% more cell area, routed slice must round to 54%

The die is at the 21,700 um2 of the specification, so the core grew in
height within it (commit 510074e): one row from the south edge instead of
two, and two rows from the north edge instead of eight, where the pins are
0.288 um deep and the M5 straps now end 0.25 um from them. The core is
145.584 x 148.23 um (21,579.9 um2), and the context table stands on the
last M4 track below its north edge. The run started again from the
floorplan.

Results on the taller core
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global placement
     - -11.4
     -
     - 7,772 um2 of cells and taps, 52.3% of the core; projected 54.2%
       (PASS) with 5.4% growth
   * - placement
     - -12.2
     -
     - 51,014 cells, 7,771 um2 of cells, 52.6% of the core; 6.3% SLVT
   * - clock tree
     - -34.9 before repair, +75.4 after
     - +26.7 (SS), +8.9 (FF)
     - 1,415 hold buffers
   * - global route
     - +46.7
     - +29.8 (SS), +10.1 (FF)
     - overflow 0 on every layer; 71 more hold buffers
   * - detailed route (7 passes)
     -
     -
     - 0 violations; 53,816 cells, 54.1% of the core; 2,028 s
   * - extraction of the route
     - +17.5
     - +25.2 (SS), +6.7 (FF)
     - 2 pins over the slew limit, none over a capacitance limit
   * - ECO, first stage (850 touched nets routed again)
     - +17.5
     - +25.2 (SS), +10.0 (FF, estimate)
     - 34 hold buffers, 23 buffers beside weak drivers; 0 violations;
       2,254 s
   * - ECO, second stage
     - +19.2
     - +25.1 (SS), +9.8 (FF)
     - 10 pins over the slew limit on the extraction of the routed
       database, so 3 buffers halfway along long nets and 1 split net, then
       0 violations and 0 pins over a limit; 1,493 s
   * - ``port_eco``
     - +19.2
     - +9.8 (FF)
     - worst hold from the clk inputs 11.5 ps, so the database is left as
       it is

The worst setup paths after placement run from the replay walker's context
register (``u_replay.walk_ctx``) through its compare and a 53-load select
into ``u_replay.current``, logic that the mends do not touch; the clock
tree stage's repair took them to +75.4 ps.

The first detailed route was killed by the kernel's out-of-memory killer
at 1,398 s, beside the continuous-integration run's mutant builds, and ran
again from the global-route checkpoint, with the other jobs of the machine
marked to be killed first.

The flow's own lines::

    route: routed cells 53816, cell area 8097 um2, taps 68 um2, macros 3511 um2, core 21580 um2, utilization 54.1%, router violations 0
    correlation: 968 of 1000 worst setup endpoints within 25 ps (96.8%, 90% needed), mean global route minus extracted -0.1 ps, 0 endpoints without a global-route slack

``scripts/check_floorplan.py`` on the final database::

    PASS utilization: 54.1% (cells and taps 8171 um2, macros 3511 um2, core 21580 um2), routed slice must round to 54%

The cells grew 5.1% from global placement to the repaired, routed slice
(7,772 to 8,171 um2 of cells and taps). The setup margin at the slow
corner is smaller than slice back end 23's (+19.2 against +32.9 ps), on
the replay walker's paths named above.

The layout picture, ``make image-route-slice``:
``runs/images/slice_route_24.png``.

Sign-off
--------

``CORES=7 bash scripts/signoff.sh slice``, beside top back end 19::

    FAIL  gatesim      22 of 24 items passed, 3820 s
            fail synth/test=cases: fails from seed2: BENCH FAIL, after: cycle 374 scenario replay_end_nack.scn passed: ...
            fail final/test=cases: fails from seed2: BENCH FAIL, after: cycle 374 scenario replay_end_nack.scn passed: ...

The run's own log of the final netlist::

    BENCH ERROR cycle 50247 scenario replay_end_alternating_contexts.scn: an_ carried 494 per 1,000 cycles over 2000 cycles, below 500

The same scenario read 501 to 516 on the RTL bench of the backlog report
alone on seeds 1 to 8, and passed in the RTL bench of this sign-off, so the
miss is the thin margin of the backlog report's hold on ``sch_`` (two
contexts of one slice fed in turn), seen at another seed, and not a
difference of the netlist. Every other check passed: DRC, LVS, equivalence, the RTL bench, setup and hold
in every mode, electrical, IR drop, the power grid, crossings, coverage and
mutants, whose three survivors are those of slice back end 18 at new line
numbers (``slc_find_first`` line 28, ``slc_record`` line 115 and
``slc_ack`` line 330). The verdict::

    SIGNOFF FAIL rte_slice (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Outcome
-------

The layout meets its physical targets on the RTL on main, but the RTL
misses the slice's rate in one scenario at some seeds, so the backlog
report needs a mend before the slice is laid out again. No top has been
laid out on this slice; top back end 19 was cut after its global route
(setup -23.8 ps at SS on ``ahb_hresp``, hold +10.0 ps at FF).
