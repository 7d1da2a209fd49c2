# Worst setup path to each endpoint that misses the correlation, on the
# global routes or on the extraction, one JSON report an endpoint
#
# Environment: LEVEL, LEVEL_DIR, BUILD_DIR, SDC, KIT as for the flow;
# SIDE=grt reads grt.odb with the flow's global-route estimate, SIDE=rcx
# reads route.odb with route.spef (the extraction that the correlation
# compares); ENDPOINTS names a file of endpoint pins; OUT_DIR the folder.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

set side $::env(SIDE)
if {$side eq "grt"} {
  load_checkpoint $build_dir/grt.odb
  read_clocked_constraints
  set_parasitics
  estimate_parasitics -global_routing
} elseif {$side eq "rcx"} {
  load_checkpoint $build_dir/route.odb
  read_clocked_constraints
  foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
    read_spef -corner $corner $build_dir/route.spef
  }
} else {
  stop "SIDE must be grt or rcx, not $side"
}

set out_dir [file join $::env(OUT_DIR) $side]
file mkdir $out_dir
set handle [open $::env(ENDPOINTS)]
set count 0
while {[gets $handle endpoint] >= 0} {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] != 1} {
    stop "endpoint $endpoint is not one pin of $level"
  }
  set name [string map {/ _ [ _ ] _} $endpoint]
  report_checks -to $pins -path_delay max -corner ss -format json > [file join $out_dir $name.json]
  incr count
}
close $handle
puts "correlation paths: wrote $count $side paths to $out_dir"
