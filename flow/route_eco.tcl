# Repair passes of the detailed router on the routed database
#
# The router's first three passes rip up and reroute every net. On a database
# that already holds routes it runs those three on unrouted nets alone, and
# from its fourth pass on it reroutes only the nets around each violation.
# This stage gives the routed database those later passes, so that the costly
# first passes are not run again.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_checkpoint $build_dir/route.odb
read_clocked_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Count the violations in a router report
proc count_violations {report} {
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}
set before [count_violations $reports_dir/route_drc.rpt]

if {![info exists ::env(ROUTE_ECO_END_ITERATION)]} {
  stop "ROUTE_ECO_END_ITERATION is not set"
}
set end_iteration $::env(ROUTE_ECO_END_ITERATION)
puts "route_eco: $before violations after the route stage, last pass $end_iteration, counted from 0"
detailed_route \
  -output_drc $reports_dir/route_eco_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1
set after [count_violations $reports_dir/route_eco_drc.rpt]
puts "route_eco: $after violations after the repair passes, against $before"

# The repair passes must leave no net open and add no antenna violation
set antenna_report $reports_dir/route_eco_antennas.txt
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations > 0} {
  stop "$antenna_violations antenna violations, see $antenna_report"
}
connect_supplies

set handle [open $reports_dir/route_eco_summary.txt w]
puts $handle "router violations $after after the repair passes, $before after the route stage"
close $handle

save_checkpoint route_eco
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
puts "route_eco: wrote $final_dir/$level.odb and .def"
