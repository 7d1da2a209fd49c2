# Set-up of the ECO's two stages
#
# Sourced by flow/eco.tcl, on the routed checkpoint, and by
# flow/eco_finish.tcl, on the ECO's routed database, after common.tcl, the
# level's settings and backend.tcl, with eco_checkpoint set to the database
# to read. Both stages read the same extraction (SPEF) and constraints, so
# that the second stage reports on the set-up that the first repaired on.

load_checkpoint $eco_checkpoint
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Give the top's incremental global route the layers and track shares of its global route stage
#
# Without them the router closed M7 over the slices and held back no M2 or
# M3 tracks, so the top's new long-wire nets got guides on M2 to M5 through
# full regions. The detailed router then stopped at 3,968 violations in the
# release build's first top ECO. The slice routes globally on its signal
# layers, and its ECO route has converged on the defaults.
if {[info exists global_route_top_layer]} {
  set_routing_layers -signal $min_signal_layer-$global_route_top_layer -clock $min_clock_layer-$global_route_top_layer
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_parasitics
set block [ord::get_db_block]

# Read the extraction of the routed checkpoint at each corner, then the SDC
#
# The SDC takes its port budgets from the register nearest the mean clock
# arrival, and picks it on the parasitics that are loaded when it is read.
# Read before the extraction, it picked a register that the extraction
# clocked earlier than sign-off's: in slice back end 9 the flow read +7.1 ps
# of hold at FF and sign-off -6.1 ps, on the rec_desc inputs.
foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
  read_spef -corner $corner $::env(SPEF)
}
read_clocked_constraints

# Estimate the nets that the repairs change on Steiner trees
#
# Without a parasitics source the repairs fall back to wire-load models
# (EST-0027) and see no wire on a new net. The global-routing and
# detailed-routing sources stop repair_design with RSZ-0074, since the global
# router holds no routes for nets that already have wires.
est::set_parasitics_src placement

# Count slew, capacitance and fanout violations
proc count_electrical {stage} {
  set text ""
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set counts {slew 0 capacitance 0 fanout 0}
  set kind ""
  foreach line [split $text \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> kind
    if {[string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  set line [format "%-10s violations: slew %d, capacitance %d, fanout %d" \
    $stage [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  puts "electrical: $line"
  set handle [open $::reports_dir/eco_electrical.txt a]
  puts $handle $line
  close $handle
}

