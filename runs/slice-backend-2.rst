Slice back end, second run
==========================

This run took the slice on the 145.152 x 146.88 um core from synthesis to the
second pass of detailed routing, where it was stopped. It used the RTL of
commit 0fcc529, the clock tree with the double-spacing rule on its root net
alone, and a global-route reserve of 55% on M2, 40% on M3, 20% on M4 and 15%
on M5 and M6 in place of a flat 25%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Figures
   * - global placement
     - +62.0
     -
     - 10 chains of 898 or 899 flops
   * - placement
     - +124.4
     -
     - 43,812 cells, 49.0%, SLVT 13.5%
   * - clock tree, before repair
     - +104.5
     - -44.0
     - 4,405 hold endpoints
   * - clock tree, after repair
     - +105.7
     - +8.7
     - 5,032 hold buffers
   * - global route, after repair
     - +56.2
     - +4.5
     - 52,153 cells, no overflow
   * - detailed route, first pass
     -
     -
     - 18,289 violations after 62 minutes

The global route moved wire off M2 as intended. Compared with the first run,
the M2 demand fell from 168,967 to 118,912 tracks, and M4 and M5 took the
difference (30% and 14% of their tracks). The router's first pass took 62
minutes instead of 95 and left fewer violations, but still far too many::

    [INFO DRT-0199]   Number of violations = 18289.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   1054      0    109      0     58
    Metal Spacing      174      0    425      0    928      0    334
    Recheck              7      0   3003      0   1929      0    462
    Short                0      1    945     29    261     13    178
    eolKeepOut           0      0   7128      0    363      0    299

The second pass had not passed its first tenth after twelve minutes, so the
run was stopped.

Cause
-----

The cell density of the global-routed database, counted in 5 um squares,
shows where the router struggles. The median square is 55% full, but the
squares over the next-pointer table are 92 to 101% full, with 14 to 19 signal
pins per um2::

    (19, 7) 101% pins/um2 15.8 {'link': 66, 'other': 29, 'clk': 12, 'hold': 11}
    (23, 9)  99% pins/um2 19.0 {'other': 46, 'link': 55, 'clk': 9, 'hold': 23}
    (15, 7)  99% pins/um2 17.4 {'link': 60, 'other': 39, 'clk': 10, 'hold': 17}

Two kinds of buffer fill those squares. The tree builder hangs two BUFx12f
under each of the 512 link clock gates, and hold repair put 5,032 buffers on
the shift paths into the link flip-flops. A gated branch reaches its flops
about 25 ps after the free-running flops at FF, and the chains, stitched by
location, enter a link entry from a free-running flop at almost every stage::

    u_record.queue_entry[1][1]_reg/QN -> hold7827 -> hold3251
      -> u_link.g_entry[456].stored[1]_reg/SI     slack +13.6 ps at FF

The same run also showed two faults of the flow. The SRAM clock pins were
hung on the nearest tree leaf, and bank 0 landed on a leaf behind link entry
252's clock gate, so it would have been clocked only when that entry was
written. The tie-low buffer of each ``scan_out`` stayed behind when the port
moved to its chain, and every netlist written from the database drove
``scan_out`` twice.

Fixes for the next run
----------------------

* The chains keep the nine flops of each clock gate together, so that the
  late gated clock costs hold buffers once an entry instead of at every flop.
* Each clock gate drives its flops directly. On this run's tree the arrival
  at a link flop stays at 168 ps at FF without the two buffers.
* The SRAMs hang only on leaves that come from the clock port through tree
  buffers.
* Scan stitching removes the ``scan_out`` tie-low driver.
* Clock nets may use M2 and M3, since every clock pin lies on M1 and the
  guides of a clock net started on M4.

The figures in this record come from the flow's logs and from a count of
cells and pins in the global-route database. No detailed-route report was
written, because the run stopped before its fourth pass. Slack on paths
through an SRAM rests on its typical-only view and is an estimate.
