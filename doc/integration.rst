Integration notes
=================

Niobrara-RTE is delivered as one hardened block, ``rte_top``, with its four
``rte_slice`` partitions already placed inside. You integrate it as a macro
with the views below and the connections that follow. Figures that only a
routed database can give are marked as set by the first routed run.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.
The slice views are built as well, because the top's sign-off uses them.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - Content
     - Status
   * - GDS
     - full layout of ``rte_top`` with the slices
     - set by the first routed run
   * - LEF
     - abstract, signal pins on the edges below, supply pins on M9
     - outline 270 x 379 um as planned, final figure set by the first routed
       run
   * - Liberty
     - timing model per corner (SS for setup, SS and FF for hold, TT for
       power), one corner per file
     - set by the first routed run
   * - netlist
     - Verilog of the routed block, scan inserted
     - set by the first routed run
   * - SPEF
     - parasitics per corner from OpenRCX
     - set by the first routed run
   * - SDC
     - one set per mode (func, capture, shift) with the clocks, port delays
       and derates the block was signed off with
     - written from the project's constraints

Timing figures on SRAM paths rest on typical-only SRAM views with a 10% derate
and are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Provide
     - Notes
   * - ``clk``
     - 800 MHz
     - 10 ns in capture and shift. Setup uncertainty 40 ps, hold 8 ps.
   * - ``hclk``
     - 400 MHz
     - AHB-Lite fabric clock, asynchronous to ``clk``. 10 ns in capture and
       shift. Setup uncertainty 80 ps, hold 8 ps.
   * - ``rst_n``
     - active low
     - may assert at any time, asynchronously. Synchronized inside.
   * - ``hresetn``
     - active low
     - may assert at any time, asynchronously. Synchronized inside.
   * - ``test_mode``
     - 0 in function
     - 1 in capture and shift, bypasses both reset synchronizers
   * - ``scan_en``
     - 0 in function
     - 1 in shift, also the test enable of every clock gate

Each reset works alone. While ``rst_n`` is low the datapath ports refuse
transfers and the AHB slave keeps answering. While ``hresetn`` is low the
datapath runs on. The interface specification gives the details.

Scan
----

The block has 40 chains, all stitched by the flow, each of at most 1,100
flip-flops. Shift runs at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Chains
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``clk``
     - ten per slice, ``10s+k`` is chain ``k`` of ``u_slice<s>``
   * - ``scan_in[48:40]``, ``scan_out[48:40]``
     - ``clk``
     - the top's own
   * - ``scan_in[49]``, ``scan_out[49]``
     - ``hclk``
     - the top's own

The synchronizer stages are not on any chain. Chain lengths are set by the
first routed run. A slice entry count above 512 raises the number of slice
chains and the width of the scan ports.

Pins and keep-out
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Interface
     - Edge
     - Layer
     - Place
   * - ``sch_``, ``pe_``
     - west
     - M4
     - north 95 um of the edge
   * - ``an_``
     - east
     - M4
     - between the keep-out and ``u_slice3``, from 284 to 294 um
   * - ``ahb_``, ``ret_``
     - north
     - M5
     - west of the keep-out
   * - clocks, resets, test and scan
     - north
     - M5
     - west of the keep-out

Pin coordinates are set by the first routed run. The chip's process and
thermal monitor takes a square of 85 x 85 um at the north-east corner of the
outline. The block places no cells there and routes nothing on M1 to M5 there.
You can route over it on M6 and above.

Power
-----

The block's grid reaches M9, and M8 and M9 carry only power, so you connect
the supplies to its M9 straps and route no signal over the block on M8 or M9.
The top's IR analysis assumes bumps of each rail on a 40 um square grid, the
two rails offset by 20 um, each a 16 um pad over the M9 straps, 2.5 mW per
SRAM, and 49 mW for each slice (three of the SRAMs included) drawn at its M6
supply pins. The block's share of the 2.5% static drop per rail is
1.5% for the top and 1.0% for each slice. The measured drop is set by the
first routed run.
