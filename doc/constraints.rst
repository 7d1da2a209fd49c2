Timing constraints
==================

Each level has one constraint set for the flow and one for each sign-off
mode. The mode files hold only the case analysis and the clock periods, and
source the common file of their level, so clocks, budgets and exceptions are
written once. Times are in ps and capacitances in fF, as in the ASAP7
Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - File
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``constraints/rte_slice.sdc``, ``constraints/rte_top.sdc``
     - free
     - free
     - read by the flow at every stage, timed at speed
   * - ``constraints/LEVEL.func.sdc``
     - 0
     - 0
     - sign-off, func mode
   * - ``constraints/LEVEL.capture.sdc``
     - 1
     - 0
     - sign-off, capture mode
   * - ``constraints/LEVEL.shift.sdc``
     - 1
     - 1
     - sign-off, shift mode
   * - ``constraints/LEVEL.common.sdc``
     - from the caller
     - from the caller
     - clocks, derates, port budgets and exceptions

The flow leaves ``test_mode`` and ``scan_en`` free, so that the shift paths
through the scan flip-flops get hold repair as well. It bounds both inputs to
one core cycle, because the tester changes them only between cycles of 10 ns.
The sign-off modes hold them by case analysis, so those bounds appear in the
flow files alone.

Clocks and variation
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 18 16 16

   * - Clock
     - func and flow
     - capture and shift
     - Setup uncertainty
     - Hold uncertainty
     - Levels
   * - ``clk``
     - 1,250 ps
     - 10,000 ps
     - 40 ps
     - 8 ps
     - slice, top
   * - ``hclk``
     - 2,500 ps
     - 10,000 ps
     - 80 ps
     - 8 ps
     - top

Every cell and net is derated by 5% early and late. The SRAM macros
(``fakeram_256x128`` and ``fakeram_256x64``) have only a typical view, so
their cells are derated by 10% instead, by library cell. Every figure that
rests on an SRAM path is therefore an estimate. At the top, the 5% applies to
the slices' timing views as well, since a view written by OpenSTA's
``write_timing_model`` carries none of the slice's derates and keeps only the
slow clock-to-output delay. The clock-to-output budget of
240 ps for the SRAMs is a planning figure for the RTL and is not a
constraint.

Every input is driven by a ``BUFx4_ASAP7_75t_R``. Each output group carries
the wire and pin load that its worst pin drives in the top, measured by
``scripts/slice_port_loads.tcl`` on the global routes of top back end 7 and
listed in ``runs/slice-port-loads.txt``: 24 fF on ``blk_``, 25 fF on ``crd_``
and ``scan_out``, 17 fF on ``evt_``, 16 fF on ``rpl_`` and 14 fF on ``ret_``.
A south slice's output drives only the short wire to the top's buffer in the
channel above it, so the north slices set these figures. The placement stage
gives every output a buffer of its group's size at its pin (``BUFx2``, and
``BUFx3`` for ``scan_out``). No maximum transition or fanout is set, so the
Liberty limits apply.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off tool), so after the clock tree is built
you must read the SDC again with ``clock_tree_built`` set. Before the tree
the budgets count from the ideal clock edge.

Top ports
---------

The top's budgets are the specification's. Each applies to inputs and outputs
alike, with a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 44

   * - Ports
     - Clock
     - Delay
     - Note
   * - ``sch_``
     - ``clk``
     - 500 ps
     -
   * - ``pe_``
     - ``clk``
     - 550 ps
     -
   * - ``an_``
     - ``clk``
     - 625 ps
     -
   * - ``ret_``
     - ``clk``
     - 450 ps
     -
   * - ``ahb_``
     - ``hclk``
     - 1,100 ps
     -
   * - ``scan_in[49:0]``, ``scan_out[49:0]``
     - ``clk``
     - 40% of the period
     - 500 ps in the flow, 4,000 ps in capture and shift
   * - ``scan_in[50]``, ``scan_out[50]``
     - ``hclk``
     - 40% of the period
     - the ``hclk`` chain

Slice ports
-----------

Every slice port is a flip-flop inside the slice, and the top drives and
captures each one with a flip-flop of its own. The slice budget is the part
of the cycle that the top needs between its register and the slice pin.
Slices lie up to about 280 um from the north band, and the top reaches them
on M7 over the north slices, with repeaters in the channels. You should allow
another 50 um inside the band.

The wire figure comes from one repeater stage timed in OpenSTA at SS
(0.63 V) with RVT cells, plus the Elmore delay of the kit's M7 resistance
and capacitance (12.5 ohm/um, 0.147 fF/um). A ``BUFx6f`` every 100 um gives
0.60 ps/um and a ``BUFx12f`` every 140 um 0.43 ps/um. The table uses
0.55 ps/um, because the narrow channels will not always let the repeaters sit
where they should.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top's share
     - Into the slice
     - Out of the slice
   * - register clock to output into its first repeater (``SDFHx1``)
     - 131 ps
     -
   * - 330 um of M7 with repeaters
     - 182 ps
     - 182 ps
   * - 5% late derate
     - 16 ps
     - 9 ps
   * - register setup (``SDFHx1``)
     -
     - 40 ps
   * - register skew allowed at a port register
     - 30 ps
     - 30 ps
   * - needed by the top
     - 359 ps
     - 261 ps
   * - slice input or output delay
     - 600 ps
     - 600 ps

The slice keeps 1,250 - 40 - 600 = 610 ps for each port path. Its own worst
case is a register on the far side of the 137 um slice, about 200 um of M5
and M6 from the north pins, which needs about 265 ps out and 175 ps in. The
minimum delay is 0 both ways, so the slice meets its own hold at the pins.

The slice's scan ports take the same 48% of the period in every mode, which
is 600 ps in the flow and 4,800 ps in capture and shift. In shift the top then
has 800 ps for its own wire beyond the tester's 4,000 ps.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Paths
     - Constraint
     - Reason
   * - ``clk`` to ``hclk`` and back (top)
     - ``set_max_delay 1250 -ignore_clock_latency``, ``set_false_path -hold``
     - The clocks are asynchronous. Each crossing is a toggle through a
       two-flop synchronizer with held data, so the data must settle within
       one cycle of the faster clock.
   * - from ``rst_n`` (top)
     - ``set_max_delay 1250 -ignore_clock_latency``, ``set_false_path -hold``
     - The raw reset is asynchronous. It clears the reset synchronizer,
       enters each slice and reaches the core registers through the
       synchronizer's bypass in test mode.
   * - ``rst_n`` to ``sch_ready``, ``an_ready``, ``pe_valid``, ``ret_valid``
       (top)
     - the same bound, less the port's output delay
     - These four outputs are gated by the synchronized reset, which the
       raw pin clears asynchronously. OpenSTA takes the output
       delay off the bound, which leaves 750, 625, 700 and 800 ps. A
       neighbour then sees the handshake low at the first ``clk`` edge a
       full cycle after ``rst_n`` falls, as from a register.
   * - from ``hresetn`` (top)
     - ``set_max_delay 2500 -ignore_clock_latency``, ``set_false_path -hold``
     - The same for the fabric reset, bounded to one ``hclk`` cycle.
       ``ahb_hreadyout`` is held high by it directly and ``ahb_hresp`` low
       through the synchronizer's clear, and each gets 1,400 ps.
   * - from ``rst_n`` (slice)
     - ``set_max_delay 650 -ignore_clock_latency``, ``set_false_path -hold``
     - The slice's part of the core cycle once the top's 600 ps is taken
       off. In test mode this path reaches every slice register through the
       bypass, so it needs a buffer tree of its own.
   * - from ``test_mode`` and ``scan_en`` (flow files only)
     - ``set_max_delay 1250 -ignore_clock_latency``, ``set_false_path -hold``
     - static in every sign-off mode, and changed by the tester only with
       the clock slow

Each reset and test input also has an input delay of 0 against its clock, so
that ``check_setup`` finds no input without one. The bound above replaces
that delay on every path. No clock groups, blanket false paths or multicycle
paths are used.

Checks
------

The constraints were read in OpenSTA at SS on quick Yosys netlists with the
SRAMs as black boxes, one for each level from its RTL (the top with register
models of the slices in their place). The eight
files raised no command error and no unmatched name. ``check_setup -verbose``
was clean in every file but one. In the top's shift mode OpenSTA passes no
clock edge through an ICG whose ``SE`` is held at 1, so it leaves the 32
``ahb_hrdata`` registers behind the read gate unclocked. The sign-off tool
times such registers itself.

The sign-off tool's early run (``--early`` on the same netlists, all three
modes at SS, TT and FF) passed ``constrained``, ``exceptions`` and ``sdc`` at
both levels. For that it needs ``[[timing.port]]`` entries for the capture and
shift modes, for the scan ports and for the driver and load, because the
limits give port budgets for func alone. The slice run must be repeated on
the slice RTL.
