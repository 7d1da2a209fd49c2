Slice back end, eighteenth run
==============================

This run is the slice part of the build of commit e8844df in an empty build
folder on a newly set-up machine of the same size (15 cores, 47 GB, Xeon at
2.0 GHz), with ``THREADS=12 ROUTE_THREADS=14 TOP_THREADS=10
TOP_ROUTE_THREADS=14``: ``make backend-slice``, then ``scripts/signoff.sh
slice`` on 4 cores beside the top's back end. Its RTL is that of slice back
end 17 (:doc:`slice-backend-17`). The one change is in the ECO's second
stage: its repair rounds on the extraction go on until the slice's worst
hold reaches 8 ps (``eco_hold_floor_ps`` in ``flow/slice/settings.tcl``),
where they stopped at 0 before. Flat timing of top back end 15 had read
hold 0.2 ps short at FF on a path from slice 2's ``u_ack.ret_ctx[1]_reg``
out through the ``ret_ctx`` port to the top's ``retire_ctx[17]_reg``, where
slice back end 17 alone read no hold worse than +5.7 ps, its output ports'
budgets included. The comment at the floor in ``flow/slice/settings.tcl``
calls that path one inside slice 2; it starts there and ends at the top.
The floor holds the slice's part of it, the hold against the ``ret_*``
output budget, to 8 ps.

Results
-------

Every stage up to the ECO's first stage gave the figures of slice back end
17: 49,352 cells from synthesis, +61.0 ps of setup at SS after placement
(52.5% of the core, 11.2% SLVT), no overflow and +10.1 ps of hold at FF at
global route, and 14,081, 1,385, 914, 18, 2, 1 and 1 violations in the
seven passes of detailed routing (49,775 cells, 53.9% of the core). The
ECO's first stage read +24.5 ps of setup at SS and routed its 1,761 nets to
0 violations.

The ECO's second stage read +6.2 ps of hold at FF and 4 pins over the slew
limit on the extraction of that route. Its first repair round added hold
buffers up to the 10 ps repair margin and buffered 2 long nets halfway
(15 new or changed cells, 30 nets routed again, 0 violations); the second
extraction read +9.8 ps of hold, over the floor, and no slew violation, so
the loop ended after two rounds. ``check_antennas`` was clean::

    eco: worst hold on the extraction of the routed database 6.2 ps
    eco: 4 pins over the slew limit of 320.00 ps on the extraction of the routed database
    eco: 15 new or changed cells after the repairs on the extraction
    eco: 0 violations after routing the repairs on the extraction
    eco: worst hold on the extraction of the routed database 9.8 ps
    eco: hold at or above the floor of 8 ps and no slew violation on the extraction of repair round 2
    timing: eco        ff  setup WNS    260.5 ps TNS        0.0 ps  hold WNS     9.8 ps TNS      0.0 ps
    timing: eco        ss  setup WNS     12.6 ps TNS        0.0 ps  hold WNS    24.9 ps TNS      0.0 ps

The flow's correlation of the 1,000 worst setup endpoints, on the
extraction before the ECO, is that of slice back end 17::

    correlation: 950 of 1000 worst setup endpoints within 25 ps (95.0%, 90% needed), mean global route minus extracted -2.0 ps, 0 endpoints without a global-route slack

The clock tree's insertion was 141.5 ps at FF and 234.0 ps at SS on the
mean at the registers.

Sign-off
--------

``scripts/signoff.sh slice`` ran ``signoff run signoff/rte_slice.toml -j 4
--record`` beside the top's back end. Its first run was killed by the
kernel's out-of-memory killer after 7,503 s, with 9 checks passed, when a
formal run of 15 GB started beside the top's detailed route (21 GB). It ran
again from 00:38 beside the top's ECO and passed in 9,133 s::

    SIGNOFF PASS rte_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_spread_desc_per_kcycle=760 bench_single_desc_per_kcycle=714 synth_cells=49349
      die_area_um2=21698 core_area_um2=20756 cell_area_um2=7629 wire_length_um=3.6056e+05
      power_mw=28.842 period_ns=1.25 setup_slack_ns=0.012636 hold_slack_ns=0.010019

Sign-off read hold +10.0 ps, against +6.3 ps in slice back end 17, and
setup +12.6 ps, against +12.8 ps. The mutants check drew the same 30
mutants as before and caught 28, and 19 of 20 in control logic; its three
survivors are those of slice back end 17, described at the end of
``signoff/rte_slice.toml``. The bench's runs took 61 s in all, over the
40 s that the design file names. The project's own checks of the slice
read SLVT 10.6% on the final netlist and correlation 95.0% (both pass).

Stage times
-----------

From ``build/stage_times.txt`` (wall seconds; the ECO's stages on 14
threads, the views three runs of one corner each). Every stage took 1.6 to
2.4 times as long as in slice back end 17 on the earlier machine::

     287.66 s rte_slice/synth/rte_slice.v
      39.91 s rte_slice/floorplan.odb
      78.11 s rte_slice/pdn.odb
     471.30 s rte_slice/place_global.odb
      78.46 s rte_slice/place.odb
     181.87 s rte_slice/cts.odb
     214.52 s rte_slice/grt.odb
    1728.69 s rte_slice/route.odb
      46.13 s rte_slice/eco_routed.odb (extraction)
    1322.28 s rte_slice/eco_routed.odb
    1461.93 s rte_slice/eco.odb
     121.23 s rte_slice/final/rte_slice.spef
      13.17 s rte_slice/final/rte_slice.gds
     144.04 s rte_slice/views (three corners)

The slice took 1 hour 43 minutes from synthesis to its views.

.. image:: images/slice_route_18.png
   :width: 400
