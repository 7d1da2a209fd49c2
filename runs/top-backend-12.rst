Top back end, twelfth run
=========================

This run is the top part of the ``make signoff`` of :doc:`slice-backend-15`,
in an empty build folder, from 07:47 to 10:24. Its stamps were taken at
commit 37c7fe4: the ECO runs in two stages, and the detailed router reads
the database again before each later route in a session. The ECO's cleanup
round cleared the short that stopped :doc:`top-backend-11`, the first top
ECO to finish with its long-net and clock buffers. Sign-off then failed on
a hold miss at the fast corner, on the root clock net routed on M8 by the
cleanup round, and on a pending row for clocks that no longer fails.

Results
-------

Every stage up to the ECO's route gave the figures of :doc:`top-backend-11`:
the same slack, the same 179 long-net buffers and one clock buffer, and the
same router counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - global route
     - +65.7
     - +11.8 (SS), +8.0 (FF)
     - 803 s
   * - detailed route
     -
     -
     - 13,492, 1,379, 812, 33, 4, 4, 1 and 1 violations, 1,559 s on 14
       threads
   * - extracted, before the ECO
     -
     -
     - 37 slew violations
   * - ECO repair, on the extraction
     - +38.3
     - +25.1 (SS), +10.0 (FF)
     - 0 slew violations on the estimate
   * - ECO, first stage: every net routed again
     -
     -
     - 14,100, 1,423, 807, 15, 8, 8, 4 (passes 6 to 20), 3, 2, then 1 from
       pass 36 to pass 49; 2,174 s on 14 threads
   * - ECO, second stage, extracted
     - +53.3
     - +17.6 (SS), -19.2 (FF)
     - 0 router violations after one cleanup round; 2 slew violations;
       1,126 s

The short was the one of :doc:`top-backend-11`::

    violation type: Short
        srcs: net:clknet_0_clk_regs inst:u_slice2
        bbox = (144.5010, 303.1680) - (144.5040, 303.2000) on Layer M6

The cleanup round put a temporary M6 blockage over (144.501, 298.168) -
(144.6, 308.2), a strip outside the slice's edge, took the root net's wires
off and routed it again in a session that had read the database afresh::

    eco: cleanup round 1 routes 1 nets of and beside 1 violations again
    eco: 0 violations after cleanup round 1

Its detailed route kept the global route's layer range of the set-up (up to
M8), so the root net came back with a shape on M8 at (144.912, 300.036).
Commit 9575e03 sets the signal and clock layers before the cleanup.

Sign-off
--------

``signoff run signoff/rte_top.toml -j 12 --record`` from 09:39 took 1,529 s::

    SIGNOFF FAIL rte_top (not signed off): 25 passed; failed: routing, slack, clocks;
      open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=44995 die_area_um2=1.2505e+05 core_area_um2=1.2375e+05
      cell_area_um2=7686.5 wire_length_um=5.8607e+05 power_mw=148.16
      period_ns=1.25 setup_slack_ns=0.052296 hold_slack_ns=-0.019172

- ``routing``: ``top_layer: 1 nets above M7: clknet_0_clk_regs on M8 at
  144.912 300.036 um``.
- ``slack``: hold misses by 19.2 ps at FF and 6.9 ps at TT in every mode on
  ``u_blocked.slice_set_ctx[9]_reg/QN`` to ``u_blocked.request_ctx[8]_reg/SI``,
  one endpoint. That register is the one that the ECO gave a clock buffer
  of its own. The ECO's hold repair read +10.0 ps at FF on the estimate of
  the new clock wires, and the extraction reads 29 ps less.
- ``clocks``: the register's clock slew now passes, so the pending row
  ``rte_top:clocks`` had nothing left to hold.
- ``electrical`` (open): 2 pins over the 320 ps slew limit, ``_59518_/A``
  at 346.5 ps and ``wire2416/A`` at 329.0 ps at SS, against 39 up to
  424.6 ps in :doc:`top-backend-10`.

DRC, LVS, power (148.2 mW), static IR drop, gate-level simulation, the
levels check and the rest passed.

Project checks
--------------

From ``scripts/signoff.sh top``: ``four_state`` passed (9 s),
``scan_shift_slice`` (50 s) and ``scan_shift_top`` (339 s) passed, with 50
chains of 141 to 944 flops at the top. ``flat_timing`` (690 s) passed at SS
(setup +29.7 ps, hold +3.6 ps on the whole design) and missed hold at FF by
19.2 ps on the same path as the views; it stands on the pending list.
``correlation_top`` read 79.8%, as in :doc:`top-backend-10`, and stays on
the pending list: 112 of the 320 ``u_egress.u_head`` endpoints among the
1,000 worst lie outside 25 ps (-27.8 to +68.5 ps), 69 of 643 in
``u_retire``, all 9 of ``u_blocked`` (+34 to +44 ps) and 8 ``scan_out``
ports (+80 to +124 ps). ``slvt_top`` passed. ``floorplan_top`` failed on
the same M8 shape::

    FAIL layers in the database: 50169 routed signal nets, signals up to M7,
      supplies up to M9, 1 above net clknet_0_clk_regs on M8

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; 10 threads, 14 for the routes
and the ECO)::

      48.69 s rte_top/synth/rte_top.v
      10.21 s rte_top/floorplan.odb
      56.84 s rte_top/pdn.odb
     245.70 s rte_top/place_global.odb
     104.90 s rte_top/place.odb
     259.85 s rte_top/cts.odb
     802.72 s rte_top/grt.odb
    1559.00 s rte_top/route.odb
      23.93 s rte_top/eco_routed.odb (extraction)
    2174.26 s rte_top/eco_routed.odb
    1126.48 s rte_top/eco.odb
      67.01 s rte_top/final/rte_top.spef
      17.94 s rte_top/final/rte_top.gds

The top took 108 minutes from synthesis to its repaired database, and the
build about 3 hours 20 minutes from its first stage (about 07:05) to the end of the
project checks (10:24), with the slice's sign-off on one core beside the
top's back end.

Not signed off
--------------

The top is not signed off. A hold repair on the extraction after the
cleanup, and a run at commit 9575e03 or later, are the next steps.

.. image:: images/top_route_12.png
   :width: 400
