# Detailed routing and fill

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_checkpoint $build_dir/grt.odb
read_clocked_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
if {![grt::have_routes]} {
  stop "the global routing checkpoint holds no routes"
}

# Route in detail on the global routes
#
# The router counts its passes from 0 and stops after the pass that make
# gives in ROUTE_END_ITERATION, else after pass 64; the database is then
# written with the violations that remain, which the run reports and
# sign-off's checks count.
set end_iteration 64
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set end_iteration $::env(ROUTE_END_ITERATION)
}
puts "route: last pass $end_iteration, counted from 0"
detailed_route \
  -output_drc $reports_dir/route_drc.rpt \
  -droute_end_iter $end_iteration \
  -drc_report_iter_step 4 \
  -verbose 1

# Count the router's violations
set violations 0
set handle [open $reports_dir/route_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
puts "route: $violations violations after detailed routing"

# Check antennas
#
# The kit's technology LEF has no antenna rules and no diode cell, so any
# violation found here stops the run for a look instead of a repair.
set antenna_report $reports_dir/route_antennas.txt
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations > 0} {
  stop "$antenna_violations antenna violations, see $antenna_report"
}
puts "route: check_antennas is clean"

# Fill every free site
#
# The placer fills beside a cell only with a filler of the same threshold
# implant, and stops with DPL-0050 when that flavour has none, so each filler
# of the kit's list goes in every flavour that the libraries hold.
set fillers {}
foreach flavour {L R SL} {
  foreach filler $kit(fill_cells) {
    regsub {_[A-Z]+$} $filler "_$flavour" name
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend fillers $name
    }
  }
}
puts "route: fillers $fillers"
filler_placement $fillers
connect_supplies
set placement_messages ""
set placement_failed [catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]
if {$placement_failed} {
  puts $placement_messages
  stop "check_placement failed after fill: $placement_error"
}
puts "placement: check_placement is clean after fill"

# Report wire length and utilization of the routed slice
tee -file $reports_dir/route_wire_length.txt -quiet {report_wire_length -detailed_route -summary}
set block [ord::get_db_block]
set cells 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set summary [format "routed cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%, router violations %d" \
  $cells $cell_area $tap_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $violations]
puts "route: $summary"
set handle [open $reports_dir/route_summary.txt w]
puts $handle $summary
close $handle

# Write the final database and DEF before any extraction, which drops the router's patches
save_checkpoint route
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
puts "route: wrote $final_dir/$level.odb and .def"
