Integration notes
=================

Niobrara-RTE is delivered as one hardened block, ``rte_top``, with its four
``rte_slice`` partitions already placed inside. You integrate it as a macro
with the views below and the connections that follow. Figures that only a
routed database can give are marked as set by the first routed run.

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/rte_top``
and ``build/handoff/rte_slice``. You integrate ``rte_top``. The slice folder
is there for flat timing and simulation inside the top. Each file is a hard
link to the file that the flow wrote and that sign-off and the top read, so
you receive exactly what was signed off. ``SHA256SUMS`` in each folder lists
the files with their checksums. The views of a level are built only from its
routed database, and the target stops with a message while that database is
missing.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout, the top's with the slices' layout merged in
   * - ``LEVEL.lef``
     - abstract with every signal pin, and supply pins on M9 (top) or M6
       (slice). Each layer that the level uses is obstructed over the
       outline, except that the top leaves the monitor keep-out free on M1 to
       M5.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of one corner each, written in a run with only that corner
       loaded, on the extracted parasitics
   * - ``LEVEL.v``
     - routed netlist with scan, fill and tap cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the routed database from OpenRCX
   * - ``LEVEL.func.sdc``, ``LEVEL.capture.sdc``, ``LEVEL.shift.sdc``,
       ``LEVEL.common.sdc``
     - constraints of each mode, which source the common file

The timing models carry no derate, because OpenSTA's ``write_timing_model``
sets the SDC's derates aside. Apply 5% to them in your own constraints, as
the top's SDC does to the slice models. The models are written from the SDC
without its ``set_driving_cell``, which would otherwise add the clock port's
driver to every arc.

The kit has one set of OpenRCX rules, so the three SPEF files hold the same
extraction. The fill and tap cells in the netlist have no timing view, and a
timer reads them as empty black boxes.

The SDC files are the committed constraints that sign-off reads, not a copy
written by OpenSTA, which would drop the comment that gives the reason for
each exception. They count the port budgets from the mean clock arrival at
the registers, through the ``sdc.tcl`` of the ``signoff`` command. Set the
Tcl variable ``clock_tree_built`` to 1 before you read one on the routed
netlist, or the budgets count from the ideal clock edge. Read the SPEF after
the SDC. Read this way in OpenSTA, the slice folder of slice back end 10 gives
+21.1 ps of setup slack at SS and +9.9 ps of hold slack at FF in the func
mode, the figures of its sign-off.

No top has been routed to the end yet, so ``build/handoff/rte_top`` has not
been built. Timing figures on SRAM paths rest on typical-only SRAM views with
a 10% derate and are estimates.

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

The pins of each level are placed from its pin-order file,
``flow/top/pin_order.txt`` for ``rte_top`` and ``flow/slice/pin_order.txt``
for ``rte_slice``. Each file gives the layer, pitch and alignment of every
edge that carries pins, and the pins of each interface in order along it, so
that you can take the order of your own wiring from it. A bus written
``name[0:95]`` is placed from bit 0 to bit 95, south to north on the west and
east edges and west to east on the north edge. Each pin is as wide as the
layer's wires and 0.288 um deep. The floorplan stops when the file leaves a
port out, names one twice or names a pin that is no port, and when an edge
cannot hold its pins.

.. list-table:: Pin groups of ``rte_top``, in order along each edge
   :header-rows: 1
   :widths: 46 10 12 12 20

   * - Group
     - Pins
     - Edge
     - Layer
     - Pitch
   * - ``pe_``
     - 109
     - west
     - M4
     - 0.192 um
   * - ``sch_``
     - 108
     - west
     - M4
     - 0.192 um
   * - ``an_``
     - 38
     - east
     - M4
     - 0.192 um
   * - ``ahb_``
     - 86
     - north
     - M5
     - 0.384 um
   * - ``hclk``, ``hresetn``, ``scan_in``, ``scan_out``, ``test_mode``,
       ``scan_en``, ``clk``, ``rst_n``, each a group of its own
     - 106
     - north
     - M5
     - 0.384 um
   * - ``ret_``
     - 109
     - north
     - M5
     - 0.384 um

On each edge of the top the groups are one pitch further apart than the pins
within a group, and the pins are centred in the free part of the edge. In the
floorplan of the outline at RTL freeze the west pins run from 340.956 to
382.620 um above the south edge, beside the egress banks, and the ``an_`` pins
from 312.444 to 319.548 um, between ``u_slice3`` and the keep-out. The north
pins run from 71.916 to 190.572 um east of the west edge, between the egress
banks and the keep-out. Inside the block, every ``rte_slice`` pin lies on the
slice's north edge on M5 at a pitch of 0.288 um with 0.384 um more between
groups, from 3.084 to 134.796 um of the slice. Its groups run west to east in
the order in which the top's wires arrive from the band (``rpl_``, ``rec_``,
``crd_``, ``blk_``, clock, reset, test and scan, ``cfg_``, ``evt_``, ``ret_``
and ``ack_``).

The chip's process and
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
