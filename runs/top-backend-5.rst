Top back end, fifth run
=======================

This run took the top of the frozen RTL from synthesis into detailed routing on
the views of the routed and extracted slice of :doc:`slice-backend-7`
(``build/rte_slice/views``, each corner written in a session of its own),
with ``make THREADS=6 ROUTE_THREADS=8 TOP_THREADS=6 TOP_ROUTE_THREADS=6
SLICE_VIEW_STAGE=route route-top``. The clock tree and global-route scripts
changed in this run, and the slice's stamps include them, so make was given
every slice stamp with ``-o`` and ran no slice stage. The slice's stamps are
stale against these scripts until the slice is built again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - placement
     - +57.2 (registers), -568.5 (``scan_en`` to ``scan_out``)
     -
     - 44,067 cells, SLVT 15.0%
   * - clock tree, before repair
     - -568.5
     - -54.0 (SS), -35.8 (FF)
     - 28 of the tree builder's delay buffers taken off
   * - clock tree, after repair
     - +56.7 (registers), -402.7
     - +15.0 (SS), +7.8 (FF)
     - 1,528 hold buffers
   * - global route, before repair
     - -578.6
     - -75.4 (SS), -82.3 (FF)
     - no overflow
   * - global route, first repair legalized
     - -444.1
     - +16.2 (SS), -4.3 (FF)
     - 130 slew buffers, 189 hold buffers, legalizing moved cells up to 13.6 um
   * - global route, second repair
     - +59.6 (registers), -444.1
     - +16.2 (SS), +10.0 (FF)
     - 47,925 cells, 1,797 hold buffers, no overflow, 7 slew violations
   * - detailed route, first pass
     -
     -
     - 14,365 violations, about 55 minutes on 6 threads

Global routing used 33.6% of M2, 31.0% of M3, 27.4% of M4, 14.7% of M5,
14.0% of M6 and 12.0% of M7 after the held-back share, with no overflow, for
652,900 um of wire.

The setup figures other than the registers' are the paths from ``scan_en``
through the ``scan_out`` gates to the scan ports, under the flow SDC's bound
of 1,250 ps less the 500 ps output budget. The scan-enable tree has its root
at the middle of the core, over the slice array, and reaches the gates in
about 800 ps. Sign-off holds ``scan_en`` by case analysis in every mode, so
it times none of these paths, but the flow's setup repair spends its passes
on them at every stage.

Clock tree
----------

The tree builder balances each slice's clock pin against the register tree
by the ``max_clock_tree_path`` of the slice's view, with chains of delay
buffers. In the fourth run that left the top's registers 40 to 200 ps behind
the slices' flops at SS. The clock tree stage now takes the delay buffers off
one at a time, at the slow corner, while the latest group (the top's
registers, or one slice's flops taken as its pin's arrival plus the view's
insertion of 258 ps) and every group behind the same buffer lie more than
half a buffer past the earliest::

    clock: at ss u_slice0 510.5, u_slice1 508.9, u_slice2 627.0, u_slice3 591.9, registers 694.9 ps
    ...
    clock: at ss u_slice0 520.6, u_slice1 519.1, u_slice2 494.0, u_slice3 488.9, registers 486.1 ps
    clock: took 28 delay buffers off the tree

The south slices have no delay buffer of their own, so they stay 34 ps
behind the registers. Hold before repair improved from -151.6 ps (SS) and
-88.3 ps (FF) in the fourth run to -54.0 and -35.8 ps, and repair needed
1,528 hold buffers.

The tree builder drove the clock pins of ``u_slice0`` and ``u_slice1`` from
one buffer in the channel between the north slices, about 170 um from each.
Each pin carries the slice's own 18 fF, and on the global routes both read
570 ps of slew at TT against the limit of 60 ps. Each slice clock pin now gets
a BUFx12f of its own beside it before the balancing. On the final global
routes no register clock pin reads more than 45.8 ps at TT, against 268 ps on
146 pins in the fourth run's sign-off.

The crossings on the global routes, with the routed slice's views:

.. list-table::
   :header-rows: 1

   * - Direction
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - slice to top
     - +224.7
     - +16.2
     - +15.4
   * - top to slice
     - +155.7
     - +128.0
     - +46.2

Slice margins and long wires
----------------------------

The slice abstract obstructs only its core, 1.08 um inside its west and east
sides and 2.05 um above its south side. In the fourth run global routing ran
channel-to-band nets up the margins along the die's west edge on M3, up to
157 um (``slice_rpl_desc[2]`` at x = 0.117 um), and those nets' buffers read
up to 0.591 ns of slew once extracted. The top floorplan now obstructs M1 to
M6 over the margins that lie on the die's edges. A first try that closed
every margin took about a fifth of the channels' tracks, and global routing
was stopped after 17 extra passes against 3 in the fourth run; with the
channel sides open it needed 10 and ended with no overflow.

Legalizing the global-route repair moved buffers that stood over a slice by
up to 74 um in the fourth run, and slews and hold then broke again. The
global-route stage now repairs once more on the rerouted nets. Here it found
29 slew violations after legalizing and took FF hold from -4.3 to +10.0 ps.

Seven slew violations remain, all on the top's flops fed straight from a
slice output::

    u_blocked.request_ctx[28]_reg/D       320.00  451.52 -131.52 (VIOLATED)
    u_blocked.request_ctx[30]_reg/D       320.00  407.16  -87.16 (VIOLATED)

The view gives ``u_slice3/blk_clr_ctx[4]`` 18.3 fF of its own capacitance,
and its arc reaches 452 ps into 11 fF of top wire. No top buffer fixes that.
The slice's ``blk_clr_ctx`` outputs need a stronger driver next to their pins.
In the fourth run the global routes showed 307 slew violations, 150 of them
on clock pins.

Detailed route
--------------

The router's first pass left 14,365 violations, about as many as the fourth
run's 14,998, after about 55 minutes on 6 threads beside two slice runs.
Its later passes were still running when this record was written, so the
top has no clean route, extraction, GDS or sign-off from this run yet.

The picture of this run's layout is not committed, since no routed database
was written.
