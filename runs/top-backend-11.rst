Top back end, eleventh run
==========================

This run resumed the build of :doc:`top-backend-10` at commit c6812ad, with
``make signoff`` and the same thread counts, from 00:56. The stamps, which
follow the content of each stage's inputs, sent the slice's ECO and views
again (:doc:`slice-backend-14`) and then the top's ECO, whose script had
changed; the top's stages up to its detailed route were kept. The ECO placed
the new long-net and clock buffers, and its route then held one short that
neither the router nor the stage's two cleanup rounds removed, so the stage
stopped without a repaired database. The top's best routed database is
still that of :doc:`top-backend-10`.

The ECO
-------

The repair on the extraction of the routed top read what the trial of
top back end 10 read::

    eco: clock buffer beside u_blocked.request_ctx[8]_reg/CLK
    eco: a clock buffer beside 1 registers over 60 um from their clock driver
    eco: a buffer halfway along 179 nets over 240 ps and 40 um
    eco: split 0 nets, gave 0 nets a stronger driver and 0 a buffer beside their driver
    electrical: eco_repair violations: slew 0, capacitance 0, fanout 0
    eco: 356 new or changed cells to legalize, 54801 locked

Setup at SS stayed at +38.3 ps and hold at +25.1 ps (SS) and +10.0 ps (FF)
on the estimate. The route then took the wires off all 50,264 nets and
routed them on their guides:

.. list-table::
   :header-rows: 1

   * - Call
     - Violations by pass
     - Left
   * - every net
     - 14,100, 1,423, 807, 15, 8, 8, then 4 to 1 from pass 7 to pass 50
     - 1
   * - cleanup round 1, the one net
     - 3 for 20 passes, then 2, then 1 to pass 44
     - 1
   * - cleanup round 2, the one net
     - 4, 7, 5, 4, 4, then 2 to 4, then 1 to pass 47
     - 1

The violation was the same in all three reports::

    violation type: Short
        srcs: net:clknet_0_clk_regs inst:u_slice2
        bbox = (144.5010, 303.1680) - (144.5040, 303.2000) on Layer M6

It is a sliver of 3 by 32 nm where the register tree's root net meets the
obstruction of a slice on M6, at the slice's edge. The cleanup rounds route
only the nets that the report names, on the same guides, so the root net
came back to the same place each time. The stage took 4,456 seconds (74
minutes, 14 threads, peak 24.3 GB) and stopped::

    ERROR: the detailed router left 1 violations, see build/rte_top/reports/eco_drc.rpt

It wrote no database, so nothing of its 74 minutes can be resumed. The ECO
now writes ``eco_unfinished.odb`` before it stops on violations; that change
has not yet run. A fix of this short has not been tried: routing the root
net's neighbours with it, or a new guide for it, are the next candidates.

Sign-off
--------

Commit 50a0c38, made while the build ran its slice's ECO, had
``scripts/signoff.sh`` judge each level with ``--release`` beside
``--record``. The slice's sign-off, which started from that script beside
the top's ECO, stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 605acb2 records the figures in the working runs again and runs the
release bars alone with ``SIGNOFF_RELEASE=1``. Each level was then run
against the release bars outside make, on the slice of this build and on the top
of :doc:`top-backend-10`, the best routed top:
``signoff run signoff/rte_slice.toml -j 8 --release`` and ``signoff run
signoff/rte_top.toml -j 7 --release``, each with its own ``--out``, side by
side.

The slice, in 28 minutes::

    SIGNOFF PASS rte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=51197 die_area_um2=21698 cell_area_um2=7717 power_mw=28.776
      setup_slack_ns=0.029736 hold_slack_ns=0.009134

Its record check compared 18 figures with ``runs/signoff.csv`` and passed;
static IR drop read 0.51% on VDD and 0.26% on VSS against 1.0%, and clock
slew 46.5 ps against 60 ps.

The top, in 48 minutes::

    SIGNOFF FAIL rte_top (not signed off): 27 passed; failed: clocks, electrical, levels;
      not applicable: frozen, antenna, rebuilt, faults

Clocks and electrical failed as in :doc:`top-backend-10`, with the same
pins and figures, now that the release bars fail listed items. Levels failed
with ``rte_slice: no run of its own has judged this GDS``: the slice's GDS
was written again at 01:11 by the resumed build, the slice's sign-off in
``build/signoff/rte_slice`` was the run that stopped with SIGNOFF ERROR,
and the slice's release run wrote to a folder of its own. Routing passed,
now that its pending row is gone.

``scripts/check_floorplan.py`` passed on both routed databases, run outside make:
the top's keep-out holds no cell and no wire shape on M1 to M5. Flat timing,
the top's scan shift and the hand-off views were not run on this build.
A ``make handoff-slice`` started at 02:55 began the slice's ECO again,
since the ECO change that writes ``eco_unfinished.odb``, then uncommitted,
was in the slice's stamp; a 10-minute time-out stopped it, while its router ran on 12 threads
beside the top's release run and oversubscribed the cores, before it wrote
anything but logs and reports, and its stamp now sends the slice's ECO again on the next
build.

Combined IR drop, both levels' estimates added: 1.66% on VDD and 1.46% on
VSS against the specification's 2.5%.

Not signed off
--------------

The top is not signed off. The release is not made and ``v1.0`` is not
tagged: a clean build at this commit would stop at the top's ECO, as this
run did, so it cannot yet build the top's hand-off views.
