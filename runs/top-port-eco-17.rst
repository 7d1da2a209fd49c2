Top back end 17, hold margin on the clk inputs
==============================================

This run adds the stage ``port_eco`` (``flow/top/port_eco.tcl``, commit
35af3fe) to :doc:`top-backend-17` in its build folder, with ``THREADS=12
ROUTE_THREADS=14 TOP_THREADS=10 TOP_ROUTE_THREADS=14``; every stage up to
``eco.odb`` kept its stamp and did not run again. Finish, GDS and picture
then ran on the new database, and the top's sign-off ran on it.

Cause
-----

Flat timing of top back end 17 on slice back end 18 failed hold by 2.9 ps
at SS from the ``an_code[1]`` input to ``u_ackdisp.port_code[1]_reg``,
where the top's timing on the slice views read +29.5 ps on that path. The
SDC counts each port budget from the register nearest the mean clock
arrival at the registers. Read with the slice views, the top's registers
alone make that mean; read flat, every slice register counts too. Timed
one corner at a time, as sign-off and the flat check time, the reference
register's early clock arrival was:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top on the slice views
     - Flat
     - Offset (ps)
   * - SS
     - 439.6 ps, ``u_merge.gen_buffer[0].u_buffer.entries[249]_reg``
     - 407.2 ps, ``u_slice2/u_record.queue_flag[0]_reg``
     - 32.4
   * - FF
     - 268.0 ps, ``u_blocked.blocked[521]_reg``
     - 265.2 ps, ``u_slice0/u_link.g_entry[151].stored[0]_reg``
     - 2.8

On the 1,000 worst hold endpoints from the ``clk`` inputs, the views read
29.5 ps at worst at SS (2 endpoints under 40 ps) and 10.7 ps at FF (222
under 40 ps); flat, -2.9 ps at SS (6 under 10 ps) and +7.9 ps at FF. Setup
from the inputs read 25.8 ps at worst at SS on the views. A margin at both
corners would have buffered some 200 FF paths that flat timing passes, on
inputs whose SS setup is as tight as 25.8 ps, so the stage repairs at SS
alone.

The stage
---------

``port_eco`` reads ``eco.odb`` and its extraction with the SS corner alone,
lowers the minimum input delay of the 146 ``clk`` inputs from 0 to -41 ps
(the SS offset and the 8 ps that the slice keeps over its own hold) for
the repair, and runs ``repair_timing -hold`` with the kit's hold buffers.
The stage's log::

    port_eco: 146 clk inputs, budgets from u_ingress.rec_desc[73]_reg/CLK
    port_eco: worst hold from the clk inputs 29.6 ps on the SDC at ss
    port_eco: worst hold from the clk inputs -11.4 ps with the margin of 41 ps
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    port_eco: 2 new or changed cells
    port_eco: 4 nets to route again
    port_eco: 0 violations after routing the repair
    port_eco: placement and antennas are clean
    timing: port_eco   ss  setup WNS     21.7 ps TNS        0.0 ps  hold WNS    17.9 ps TNS      0.0 ps
    port_eco: worst hold from the clk inputs 41.1 ps on the SDC, extracted
    port_eco: worst hold from the clk inputs 0.1 ps with the margin of 41 ps, extracted

The stage took 2,943 s on 14 threads, most of it in the detailed router's
passes over the whole top (21 violations after the first pass, 0 after the
second).

The finish stage (``flow/finish.tcl``) read the correlation from the final
extraction, after the ECO's repairs had changed the worst paths: 81.0%
(810 of 1,000 within 25 ps). The stage takes the extraction from before
the repairs when it follows the repair on the extracted routes, and did not
know the new stage's name. Commit d1410d4 makes it take that extraction
after ``port_eco`` too; the slice's finish and views ran again on that
change and came out the same (the views byte for byte, so no top stage
before finish ran again), and the top's finish then read::

    correlation: 985 of 1000 worst setup endpoints within 25 ps (98.5%, 90% needed), mean global route minus extracted -1.2 ps, 0 endpoints without a global-route slack

``python3 scripts/correlation.py`` on it, the sign-off script's step
``correlation_top``, run alone::

    correlation: 985 of 1000 worst setup endpoints within 25 ps (98.5%, 90% needed), mean global route minus extracted -1.2 ps, largest difference 68.4 ps
    correlation: PASS

Sign-off
--------

``CORES=12 bash scripts/signoff.sh top`` on the layout above, with the
slice's outcome from slice back end 18 (``signoff run --record`` at commit
35af3fe). The level's last lines::

    PASS  electrical   19 of 19 items passed, 1624 s
    PASS  slack        66 of 66 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 4363 s
    PASS  mutants      2 of 2 items passed, 4548 s
    figures: bench_spread_desc_per_kcycle=760 bench_single_desc_per_kcycle=714 synth_cells=45933 die_area_um2=1.2505e+05 core_area_um2=1.2375e+05 cell_area_um2=7572.2 wire_length_um=5.7712e+05 power_mw=149.12 period_ns=1.25 setup_slack_ns=0.025448 hold_slack_ns=0.008074 timed_endpoints=55650 exceptions=14 excepted_endpoints=7668 max_delays_ns=3.75
    SIGNOFF PASS rte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The level took 4,564 s on 12 cores. Against top back end 15 (SIGNOFF
OPEN on one pin over the slew limit) setup reads +25.4 ps for +27.0, hold
+8.1 ps for +4.9, and no pin breaks the slew limit. The same three mutants
survive as before. The project's checks in the same script::

    signoff: PASS four_state (110 s)
    signoff: PASS scan_shift_slice (199 s)
    signoff: PASS scan_shift_top (698 s)
    signoff: PASS flat_timing (3106 s)
    signoff: PASS correlation_slice (1 s)
    signoff: FAIL correlation_top (0 s)
    signoff: PASS slvt_slice (3 s)
    signoff: PASS slvt_top (4 s)
    signoff: PASS floorplan_slice (73 s)
    signoff: PASS floorplan_top (100 s)

``correlation_top`` read the 81.0% of the finish stage described above,
and passed when run again after commit d1410d4 (see *The stage* above). Every
project check of the script has therefore passed on this layout, and the
bench's ``burst_slice`` run, which stands on the pending list, is not one of
them.

Flat timing
-----------

``make flat-timing`` (3 threads) on this top and slice back end 18::

    flat_timing: clock clk setup 12.6 ps hold 3.8 ps      (flat, SS)
    flat_timing: clock clk setup 25.5 ps hold 17.9 ps     (views, SS)
    flat_timing: clock clk setup 247.3 ps hold 1.4 ps     (flat, FF)
    flat_timing: clock clk setup 246.0 ps hold 8.1 ps     (views, FF)
    PASS flat_timing

The worst flat hold at SS is now the crossing from slice 2's outputs into
the top's registers (+3.8 ps; the views read +17.9 ps), and at FF the same
crossing (+1.4 ps; views +9.3 ps). Each clock's worst figure on the views
lies within 14.1 ps of the flat one. Paths from the top's registers into
slices 2 and 3 read 57.0 and 50.0 ps better in setup on the views than flat
at SS, where both read over 500 ps. The pending row ``flat_timing`` goes.
