# Top settings

# Read the slice abstract and its timing views with the kit
set slice_views $::env(SLICE_VIEWS)
lappend kit(macro_lefs) $slice_views/rte_slice.lef
foreach corner $kit(corners) {
  lappend kit(libs,$corner) $slice_views/rte_slice_[string toupper $corner].lib
}

# Slice array in the south, top logic and egress banks in a band across the north
#
# The 38 ACK/NACK pins need about 4 um of east edge between u_slice3 and the
# keep-out. With the 151.2 um slice a 95 um band left 3.4 um, so the band is
# 100 um high.
set slice_channel 10.0
set band_height 100.0

# Margin between the core and the south and north die edges, so that the
# outermost rails lie inside the die
set core_margin 2.16

# Monitor keep-out at the north-east corner, share of the outline
set keepout_share 0.07

# Egress banks at the west end of the band: a pin channel along the west
# edge, then the two banks facing each other across one logic channel
set bank_pin_channel 6.0
set bank_channel 15.0

# Buffer for each south slice output, fixed in the channel above its pin
set channel_buffer_master BUFx6f_ASAP7_75t_L

# Macro halo, also the distance from rows to a macro
set macro_halo 2.0

# Legalizer search
#
# Repair puts the buffers of a long slice output along its straight route,
# over the slices and the keep-out, and the nearest row can be the band's,
# up to 310 um away. With the default search of 500 sites and 100 rows, a
# BUFx16f in the keep-out 26 um from its west edge found no site and
# legalization stopped with DPL-0036.
set legalize_options {-max_displacement {310 410}}

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# Route globally up to M8, which gets no tracks
#
# The global router also closes the last layer of its range over a block
# whose obstructions reach the layer below it. With M7 as the last layer it
# gave M7 no capacity over the slices, which are obstructed up to M6, and
# every crossing net overflowed on M2 to M5. Ending the range on M8 leaves
# M7 open there, and M8 keeps no track for signals.
set global_route_top_layer M8

# Share of each layer's tracks held back from global routing
set routing_layer_adjustments {M2 0.55 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15 M8 1.0}

# Balance the slices' clock pins against the register tree
#
# The views of a slice with a clock tree give its insertion delay as the clock
# pin's clock_tree_path (291 ps at SS for the globally routed slice). The
# tree builder puts the slices' pins on a macro tree of their own and
# balances it against the register tree. On views of the globally routed
# slice this reached +24.2 ps at SS after repair, with 2,319 hold buffers.
# One tree with the slices' pins moved afterwards to the root net, 100 to
# 214 um away, ended at -139.0 ps with 4,653 hold buffers.
#
# The views of a placed slice have no tree. Their clock_tree_path is the bare
# clock net's delay (1.77 ns at SS), and balancing to it put 1.45 ns of delay
# buffers in front of the register tree, which cost 1.2 ns of setup at SS. For
# them the slices' pins join the register tree as plain sinks, which is exact
# for their ideal clock.
set cts_options {}
if {[info exists ::env(SLICE_VIEW_STAGE)] && $::env(SLICE_VIEW_STAGE) eq "place"} {
  set cts_options {-no_insertion_delay -delay_buffer_derate 0}
}

# Layers that the monitor keep-out closes to routing
set keepout_layers {M1 M2 M3 M4 M5}

# Placement density of the standard cells
#
# At 0.60 the band's logic filled 48 to 61% of each 15 um tile with 10 to 15
# signal pins per um2, while its north strip held under 20% (top back end 7).
# The slice, whose router clears its first pass in four more, fills 44 to 53%
# with 9 to 13 pins per um2 at its density of 0.52. The band takes the same.
set place_density 0.52

# Scan chains of each clock, on ports scan_in[k] and scan_out[k]
set scan_chains {clk {40 41 42 43 44 45 46 47 48 49} hclk {50}}
set scan_chain_limit 1100

# Scan enable tree: a buffer for each 12 um tile of loads, and one for each 4 x 4 tiles
set scan_enable_tile 12.0
set scan_enable_group 4

# Largest fanout that placement's repairs leave on a signal net
#
# In top back end 18, a placement buffer (BUFx24) drove
# 127 loads of u_merge's head buffers in a box of 13 x 19 um, and extraction
# read 113 ps of wire delay to its far load where the global-route estimate,
# which joins the pins of a routing cell at one point, read a small part of
# it. Top back end 18 put 47.6% of its 1,000 worst endpoints within 25 ps.
# The bound is the slice's; its effect on the top's correlation has not been
# measured yet.
set placement_max_fanout 40

# Slew margin of every repair_design, in percent of the limit
#
# With the slice's 10%, top back end 8 read 581 pins over the 320 ps limit
# once extracted, up to 571 ps. They are the inputs of long-wire buffers 150
# to 230 um apart over the slices and the loads of nets with 60 to 160 pins.
# Global route had read them at 238 ps on the median, and the extraction
# read 1.45 times that on the median and 1.6 times on the upper quartile.
# At 35% the same ratios leave about 180 of the 581 over the limit for the
# ECO stage, whose repair and route time grow with the cells it changes.
set slew_margin_percent 35
