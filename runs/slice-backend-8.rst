Slice back end, eighth run
==========================

This run tried two changes that have not landed, on top of the flow of
commit f329d71: a candidate change to ``slc_ctx`` that takes a time-out
expiry ahead of ACKs and NACKs, and ``set_max_fanout 32`` in the slice's flow
SDC. It went from synthesis to the routed slice by make in a build folder of
its own (``make BUILD=... THREADS=8 route-slice``), and then through the first
version of the ``eco`` stage of commit ec7907a, without its tie step. It has
not been signed off, and its RTL is not the project's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Figures
   * - synthesis
     -
     -
     - 49,915 cells, 10,289.8 um2 against 50,635 and 10,134.5 um2 in the
       seventh run
   * - placement
     - +41.8
     -
     - 48,346 cells, SLVT 12.0%, 53.8% of the core; 337 buffers for 116
       fanout violations
   * - clock tree, after repair
     - +79.5
     - +27.5 (SS), +8.8 (FF)
     -
   * - global route, after repair
     - +35.4
     - +29.0 (SS), +8.3 (FF)
     - no overflow
   * - detailed route
     -
     -
     - 13,723, 1,515, 806, 34, 1, 1 and 0 violations after seven passes,
       65 minutes on 8 threads; 51,022 cells, 55.2% of the core
   * - extracted (OpenRCX)
     - +24.9, the reset bound included
     - +26.6 (SS), +1.3 (FF)
     - 23 slew violations; correlation 98.4% within 25 ps, global route
       0.5 ps pessimistic on the mean
   * - ECO, extracted again
     - +24.6
     - +28.8 (SS), +9.7 (FF)
     - 143 nets routed again, 429, 14, 19 and 0 violations; 3 slew
       violations left

Correlation and the reset bound
-------------------------------

In the seventh run, 927 of the 1,000 worst extracted endpoints were on the
reset bound from ``rst_n``, and global route read them 31.7 ps optimistic on
the mean. The cells and the routed wire length matched global route (2.0%
longer), and so did each net's total resistance and capacitance. The gap lay
in the resistance between a driver and each load on nets of 20 loads and
more, which OpenRCX read 1.27 times the estimate (three reset-tree nets of
59 to 123 loads carried 48 ps of the gap). With nets held to 32 loads this
run read the bound at +24.9 ps where the seventh read -8.0 ps, and
correlation rose from 37.8% to 98.4%.

The fanout limit costs area. At global placement it added 99 um2 of cells
(53.1% against 53.6% of the core on this RTL). On the committed RTL it gives
52.9% at global placement, which the floorplan check projects to 54.5% after
routing, one rounding step over the slice's 54%, so it has not landed. This
run's synthesis also came out 155 um2 larger for a change of a few gates,
and the routed slice filled 55.2% of its core.

ECO stage
---------

The stage repaired the 23 slew violations in its estimate but 3 remained
once extracted again, all on one constant net: synthesis maps every constant
to one tie cell, whose net reached 66 SRAM write-data pins and a port buffer
(758 ps of slew at SS). Split under two BUFx4 it still read 600 ps. The stage
now gives each load of such a net a tie cell of its own. Its second run with
that step was stopped by the kernel's out-of-memory killer during the
router's first pass, while two other detailed routes ran beside it, and was
not repeated.

The candidate RTL change is described under *Known defects* in the README.

.. image:: images/slice_route_8.png
   :width: 400
