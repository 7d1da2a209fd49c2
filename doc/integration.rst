Integration notes
=================

Niobrara-RTE is delivered as one hardened block, ``rte_top``, with its four
``rte_slice`` partitions placed inside it. You integrate it as a macro with
the views below and the connections that follow. Every figure names the run
that measured it (see the runs table). Both levels are signed off
(SIGNOFF PASS) on the RTL of commit 23377a3: the slice in slice back end 18,
and the top in top back end 17 with its ``port_eco`` stage, on slice back
end 18's views. The RTL on the main branch mends further defects. Its
slice layout of slice back end 25 meets setup and hold on the flow's
extraction, the correlation target (96.4%) and the utilization target
(54.2%) on a core of 145.584 x 148.23 um in the same die, and its sign-off
passes (SIGNOFF PASS, 28 checks). Top back end 20 lays the top out on its
views to GDS, and its sign-off fails on clock slew and port skew alone, so
the top is not signed off on that RTL. Figures on a path through an SRAM rest on the SRAMs'
typical-only views and are estimates, and so is every power and IR figure.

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

No run has built ``build/handoff/rte_top`` yet, because ``make signoff``
does not write the top's views. Timing figures on
SRAM paths rest on typical-only SRAM views with a 10% derate and are
estimates.

``flow/views.tcl`` writes the views of each level from the database after the
ECO with its extracted parasitics, in one OpenROAD run a corner. With several
corners in one run, ``write_timing_model`` gave every view the slow
corner's clock-to-output, which hid hold misses at the top. Each run reads
the level's SDC without its ``set_driving_cell``, since the model writer would
otherwise count the clock port's driver (about 25 ps) into every arc. No
timing query comes before the model is written: after one, its arcs kept the
SDC's 6 fF output load, 118 ps more on ``rpl_abort_ack`` at SS. The clock is
propagated through the slice's own tree. The abstract comes from the SS
run and obstructs every layer that the slice uses (M1 to M6 and the
threshold implant layers) over the whole outline.

What the views leave out
------------------------

- **Derates.** ``write_timing_model`` sets the SDC's derates aside, so the
  slice's Liberty carries no on-chip variation and no 10% SRAM derate. The
  top SDC applies its 5% to the slice views.
- **Heavily loaded outputs.** An output driven by an ``INVx1`` into about
  20 fF of top wire (``rpl_abort_ack``) read 58 ps less in the view than on
  the slice alone (top back end 4 on slice back end 5's views). Flat timing
  across both levels remains the check on this.
- **Power.** The slice's Liberty has no power tables. The top's sign-off
  gives each slice instance 28.7 mW instead (see *IR drop and power*).
- **A constant output.** ``crd_entries[1]`` is always 0, because the bank
  retires one entry a cycle, so the view gives that pin no arc.
- **The top as a macro.** ``make handoff`` writes the top's LEF and one
  Liberty view a corner from its routed database, in the same way as the
  slice's, so the points above apply to them too.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 12 32

   * - Clock
     - func
     - capture, shift
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``clk``
     - 800 MHz
     - 100 MHz
     - 40 ps
     - 8 ps
     - datapath, slices, counters
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - 80 ps
     - 8 ps
     - AHB slave and configuration registers

The two clocks are asynchronous in every mode, and every crossing is a
request and acknowledge handshake through a two-flop synchronizer. Each slice
has its own tree from its ``clk`` pin, and the top balances its own tree
against the slices' views.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Value
     - Run
   * - slice, mean clock arrival at the port registers
     - 234.0 ps (SS), 141.5 ps (FF)
     - slice back end 18, sign-off
   * - slice, clock slew
     - 43.1 ps at TT (limit 60 ps), 0 of 9,487 pins over
     - slice back end 18, sign-off
   * - slice, port skew
     - 42.5 ps at SS (limit 62.5 ps), 0 of 410 port registers over
     - slice back end 18, sign-off
   * - top, mean ``clk`` arrival at its port registers, extracted
     - 470.9 ps (SS), 352.2 ps (TT), 286.3 ps (FF)
     - top back end 17 with ``port_eco``, sign-off
   * - top, ``clk`` port skew
     - 41.5 ps at SS (limit 62.5 ps), 0 of 2,943 port registers over
     - top back end 17 with ``port_eco``, sign-off
   * - top, clock slew
     - 46.8 ps at TT (limit 60 ps), 0 of 8,645 pins over
     - top back end 17 with ``port_eco``, sign-off

Balance the chip's clock against the top's arrival at its port registers
above.

Resets
------

Each domain has one reset pin, active low, which asserts asynchronously and
is released through a two-flop synchronizer in its own domain. Each slice has
its own synchronizer on the raw ``rst_n``. ``test_mode`` bypasses every
synchronizer. You may assert either reset alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Outputs while low
     - ``sch_ready``, ``an_ready``, ``pe_valid`` and ``ret_valid`` fall with
       the pin, even with ``clk`` stopped, and stay low until the
       synchronized reset has ended.
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low, even with ``hclk``
       stopped, as AMBA 3 AHB-Lite requires of a slave in reset.
   * - What is lost
     - Outstanding descriptors, lists, error states, the blocked vector,
       queues and counters.
     - The configuration registers return to their reset values.
   * - What keeps running
     - The AHB slave. Configuration registers and ``STATUS`` answer with
       OKAY, and a counter access or a RESUME write ends with ERROR until
       ``STATUS`` reads 1 again.
     - The datapath, on the configuration copy that ``clk`` already holds.
   * - After the release
     - ``sch_ready`` and ``an_ready`` rise at the third ``clk`` edge after
       ``rst_n`` rises. Every configuration register is sent to the core
       again within 32 ``hclk`` cycles, and ``STATUS`` reads 1 once it has
       arrived. Both also hold after a reset that ``hclk`` does not see,
       and a counter read or RESUME write that waits across such a reset
       ends with ERROR unless the core answered it before the reset.
     - Release ``hresetn`` just after a rising ``hclk`` edge. An access in
       the first cycle after it takes effect after two wait states, four
       for STATUS, since the slave holds it until its synchronized reset
       ends. The reset values are sent to the core, which then uses them
       too.

No port accepts a transfer while the logic behind it is in reset. The bench's
``reset_core`` and ``reset_ahb`` tests reset each domain alone in mid-traffic
and access the block in the first cycle after the release. The interface
specification (*Resets*) gives the full behaviour.

Scan
----

The block has 51 chains, stitched by the flow, each of at most 1,100
flip-flops. Every flip-flop is a scan flip-flop (``SDFH``) except the
synchronizer stages. Clock gates take ``scan_en`` on their test enable.
Shift runs at 100 MHz, with ``test_mode`` and ``scan_en`` at 1. Each
``scan_out`` is gated by ``scan_en`` and stays low outside shift.

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 24

   * - Ports
     - Clock
     - Chains
     - Flip-flops a chain
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``clk``
     - ten a slice, bit ``10s+k`` is chain ``k`` of ``u_slice<s>``
     - 948 or 949 (slice back end 18)
   * - ``scan_in[49:40]``, ``scan_out[49:40]``
     - ``clk``
     - the top's own, ten
     - not yet laid out; nine chains of 942 or 943 in top back end 17
   * - ``scan_in[50]``, ``scan_out[50]``
     - ``hclk``
     - the top's own, one
     - 149 (top back end 17, where it was bit 49)

The tester gets 40% of the 10 ns shift period on each top scan port (4.0 ns),
and each slice scan port has 4.8 ns. ``make scan-shift-slice`` passed all ten
chains of the final netlist of slice back end 18, and ``make scan-shift-top``
passed all 50 chains that the block then had through the slice copies on
the final netlists of top back end 17 with ``port_eco`` and slice back end
18. The top's
tenth ``clk`` chain came with the 39 rows of ACK dispatch, which took its
own ``clk`` flip-flops to 10,007 at global placement, over nine chains of
1,100.

Pins
----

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
groups, from 2.028 to 134.316 um of the slice. Its groups run west to east in
the order in which the top's wires arrive from the band (``rpl_``, ``rec_``,
``crd_``, ``blk_``, clock, reset, test and scan, ``cfg_``, ``evt_``, ``ret_``
and ``ack_``).


Monitor keep-out
----------------

The chip's process and thermal monitor takes a 93.744 um square at the
north-east corner of the outline, from (207.792, 320.976) um, which is 7.03%
of the outline (top back end 7). The block has no rows there, places no cell
there, and blocks M1 to M5 over it, and its grid puts no supply shape on M1 to
M5 there. Those layers are left to the monitor. The block's own wires and
grid may cross the keep-out on M6 and above.

Supplies and layers
-------------------

The block has one supply pair, ``VDD`` and ``VSS``. You connect it at the top's
supply pins on M9.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rte_slice``
     - ``rte_top``
   * - signal routing
     - M2 to M6
     - M2 to M7, only M7 over the slices
   * - clock routing
     - M2 to M6
     - M4 to M7
   * - power grid
     - M1 and M2 rails, M5 and M6 straps every 5.4 um
     - M1 and M2 rails, M5 and M6 straps every 5.4 um outside the slices,
       M7 straps every 10.8 um, M8 and M9 straps 1.6 um wide every 8 um
   * - supply pins
     - M6 straps
     - M9 straps
   * - layers over the outline left for the chip
     - 
     - none, since M8 and M9 carry the block's power

The top's M7 straps drop onto the slices' M6 supply pins, and M8 and M9
carry power alone.

IR drop and power
-----------------

The static IR limit of 2.5% per rail is split between the levels,
because the top's drop down to a slice's pins adds to the slice's own drop.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Level
     - Limit per rail
     - Measured, an estimate
     - Run
   * - ``rte_slice``
     - 1.0% (7.0 mV at 0.7 V)
     - 0.75% (VDD), 0.26% (VSS)
     - slice back end 18, sign-off
   * - ``rte_top``
     - 1.5% (10.5 mV at 0.7 V)
     - 1.15% (VDD), 1.20% (VSS)
     - top back end 17 with ``port_eco``, sign-off
   * - both, added
     - 2.5%
     - 1.90% (VDD), 1.46% (VSS)
     - the two rows above

The top's analysis feeds each rail at bumps on M9, on a 40 um square grid
with the two rails offset by 20 um, each bump a 16 um pad over the M9 straps
of its rail. It gives each SRAM 2.5 mW and each slice instance 28.7 mW at
its M6 supply pins, which is the routed slice's power at TT on the bench's
``workload`` test in slice back end 10 (28.62 mW), rounded up. The
signed-off slice of slice back end 18 reads 28.8 mW in its own sign-off.
The top's sign-off of top back end 17 with ``port_eco`` read 149.1 mW on the
same load.

Port budgets
------------

Every top data port is a flip-flop at the boundary. The budget is the delay
outside the block, counted from the mean clock arrival at the block's
registers, and applies to inputs and outputs alike with a minimum of 0.
Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 6 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Interface
     - Clock
     - Outside the block
     - Left inside
     - Edge
   * - ``sch_``
     - ``clk``
     - 500 ps
     - 750 ps
     - west
   * - ``pe_``
     - ``clk``
     - 550 ps
     - 700 ps
     - west
   * - ``an_``
     - ``clk``
     - 625 ps
     - 625 ps
     - east
   * - ``ret_``
     - ``clk``
     - 450 ps
     - 800 ps
     - north
   * - ``ahb_``
     - ``hclk``
     - 1,100 ps
     - 1,400 ps
     - north
   * - ``scan_``
     - ``clk``, bit 50 ``hclk``
     - 40% of the period
     - 
     - north

Between the levels every slice port is a flip-flop inside the slice, and the
top drives and captures each one with a flip-flop of its own. The slice's
budget is 600 ps outside it on every port, which leaves 610 ps inside after
the 40 ps uncertainty. The slice met every port budget, with +12.6 ps of
setup at SS and +10.0 ps of hold, and its port skew was 42.5 ps at SS (slice
back end 18, sign-off). The top met setup with +25.4 ps at SS and hold with
+8.1 ps (top back end 17 with ``port_eco``, sign-off, on slice back end 18's
views).

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Item
     - State
     - Run
   * - layout of the RTL on the main branch
     - The slice is laid out on the RTL of commit fc8911b (0 routing
       violations, setup +29.1 ps and hold +9.4 ps on the flow's
       extraction, correlation 96.4%, 54.2% of its core); its sign-off
       gives SIGNOFF PASS (28 checks). Top back end 20 lays the top out on
       its views to GDS (0 routing violations, hold +8.5 ps at FF on the
       flow's extraction); its sign-off fails on clock slew (70.4 ps at TT
       against 60) and port skew (142.9 ps at SS against 62.5), and passes
       every other check.
       The last top sign-off (SIGNOFF PASS, 29 checks) is of the RTL of
       commit 23377a3.
     - slice back end 25; top back end 20; top back end 17 with ``port_eco``
   * - top routing held to M7
     - Done: no net above M7, and no routing violation, at sign-off
     - top back end 17 with ``port_eco``
   * - top LEF and Liberty
     - ``make handoff`` writes them from the routed top, and no run has
       built them yet
     -
   * - flat timing across both levels
     - Passes: setup +12.6 ps and hold +3.8 ps at SS, hold +1.4 ps at FF.
       The views read hold 14.1 ps better at SS than flat timing.
     - top back end 17 with ``port_eco`` on slice back end 18
   * - pre-route to extracted slack
     - Passes: 95.0% of the slice's and 98.5% of the top's 1,000 worst
       endpoints within 25 ps, against 90%
     - slice back end 18, top back end 17
   * - SRAM timing and power
     - typical-only views, so every SRAM-path figure is an estimate
     -
