# Slice settings

# Core of 145 x 146 um, on whole rows (0.27 um). The third back-end run grew
# the cell area 4.5% from global placement to global route and filled a
# 145 x 147 um core to 52.6%; a 143.424 um wide core of the same height then
# held the RTL of the freeze at 53.9% routed. Slice back end 19 filled that
# core to 54.6% with the RTL that mends bursts to one slice, and a core
# 1.728 um wider within the same outline held it at 53.9%. The mends of the
# timer's offers and of the replay start took the placed cell area from
# 7,525 um2 (slice back end 21) to 7,663 um2 (a first placement of slice back
# end 22), which the floorplan check projected to 54.8% routed on that core,
# so the core reached 1.62 um further south within the same outline. Slice
# back end 22 then grew its cells 5.4% from global placement to the routed
# and repaired slice (7,660 to 8,071 um2 of cells and taps) and filled that
# core to 54.52%, so the core now also spans the outline's full width.
# The mends of the replay start beside a retire backlog and of put-off
# flushes took the cells and taps of a global placement on that core from
# 7,661 to 7,787 um2, which the floorplan check projected to 55.0% routed,
# so the core now keeps two rows from the north edge and one from the south.
set core_width 145.584
set core_height 148.23
set core_x 0.0
set core_y 0.27

# Keep two rows (0.54 um) between the core and the north die edge, so that
# the ends of the M5 straps stay 0.25 um clear of the 0.288 um deep pins,
# and one row at the south edge, which carries no pins. The west and east
# edges carry no pins either, and the rows reach them. The top keeps its
# rows 2 um from the slice.
set core_north_margin 0.54
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_y + $core_height + $core_north_margin}]

# Macro halo, also the distance from rows to a macro
set macro_halo 2.0

# Legalizer search, the tool's default
set legalize_options {}

# Routing layers
set min_signal_layer M2
set max_signal_layer M6
set max_clock_layer M6

# Clock nets may use every signal layer. With M4 as their lowest layer, the
# detailed router had to leave its guides at each of the 10,000 clock pins on
# M1, and its first pass ran for an hour and a half.
set min_clock_layer M2

# Share of each layer's tracks held back from global routing
#
# In the fourth back-end run global routing used 57.8% of M2 and 50.2% of M3
# but 14.0% of M5 and 2.0% of M6, and M2 held most of the detailed router's
# violations (7,569 of 21,750 after its first pass were end-of-line
# keep-out). Holding back more of M2 and M3 moves wires up to the free layers.
set routing_layer_adjustments {M2 0.65 M3 0.5 M4 0.2 M5 0.15 M6 0.15}

# The detailed router's last pass is set in the Makefile, so that a new bound
# redoes the route stage alone.

# Placement density of the standard cells
#
# The standard cells fill about 45% of the area that the macros and their
# halos leave. At 0.62 the third back-end run packed them into the middle
# and north of the core, left the south corners beside the banks empty, and
# its first detailed-routing pass left 22,445 violations, most on M2. A
# target a little above the cells' own share spreads them over the core.
set place_density 0.52

# Largest fanout that placement's repairs leave on a signal net
#
# In slice back end 20, placement buffers (BUFx6f, BUFx10) drove 58 to 121
# loads each on the reset and select nets of u_replay.pending, u_bank.free_map
# and u_timer.counter, and 210 of the 224 correlation misses that could be
# compared gained over 15 ps of wire delay on such nets on extraction, up to
# 68 ps on one: the routed tree reached their far loads over a longer path
# than the global-route estimate's. With this bound, slice trial 22 put 98.8%
# of its 1,000 worst endpoints within 25 ps (76.9% without it), for 0.5
# points of utilization. A bound of 24 added about twice the buffers.
set placement_max_fanout 40

# Hold that the slice keeps on its final extraction, in ps
#
# Flat timing of top back end 15 read hold at FF 0.2 ps short on the
# crossing from slice 2 to the top, from u_ack.ret_ctx[1]_reg to
# retire_ctx[17]_reg, where slice back end 17 alone read no worse than
# +5.7 ps; flat timing reads hold across a block's edge a few ps worse than
# the block alone. So the ECO's repair rounds
# continue until the slice's worst hold reaches this floor, not 0.
set eco_hold_floor_ps 8

# Scan chains of each clock, on ports scan_in[k] and scan_out[k]
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9}}
set scan_chain_limit 1100

# Growth of the cell area from global placement to the routed and repaired
# slice, as slice back end 22 measured it (7,660 to 8,071 um2 of cells and
# taps; the third back-end run measured 4.6%)
set routed_growth 1.054

# Scan enable tree: a buffer for each 12 um tile of loads, and one for each 4 x 4 tiles
set scan_enable_tile 12.0
set scan_enable_group 4

# Buffer at each output port, by port group
#
# scripts/slice_port_loads.tcl chose each from the worst top wire of its
# group in top back end 7 after global routing, with and without the top's
# repair buffers: the weakest buffer at the pin that keeps the far-end slew
# under 288 ps at SS. The top's wires run up to 157 um from these pins, or
# 203 um without its repair buffers, and the south slices' long wires start
# at the channel buffers.
set output_port_buffers {
  blk_* BUFx2_ASAP7_75t_L
  crd_* BUFx2_ASAP7_75t_L
  evt_* BUFx2_ASAP7_75t_L
  ret_* BUFx2_ASAP7_75t_L
  rpl_* BUFx2_ASAP7_75t_L
  scan_out* BUFx3_ASAP7_75t_L
}
