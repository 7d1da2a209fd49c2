# Extraction and correlation

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Read the routed checkpoint, or the repaired one where the level has a repair stage
set routed_stage route
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
load_checkpoint $build_dir/$routed_stage.odb
set final_dir $build_dir/final

# Extract with the kit's OpenRCX rules, one set for every corner
set rules $kit(platform)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $final_dir/$level.spef
foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
  read_spef -corner $corner $final_dir/$level.spef
}
puts "extraction: wrote $final_dir/$level.spef"

# Read the SDC on the extraction, as sign-off does, so that the port budgets count from the same register
read_clocked_constraints

# Report timing on the extracted routes
report_corners route
set timing_report $reports_dir/route_timing.txt
tee -file $timing_report -quiet {report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $timing_report -append -quiet {report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded}
tee -file $timing_report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_endpoint_slacks $reports_dir/rcx_endpoints.tsv

# Report insertion delay and skew on the extracted tree
set clock_report $reports_dir/route_clock.txt
file delete -force $clock_report
foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
  set handle [open $clock_report a]
  puts $handle [format "corner %s: mean insertion delay at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
  close $handle
  tee -file $clock_report -append [list report_clock_latency -scenes $corner]
}

# Compare the global-route slack with the extracted one on the 1,000 worst endpoints
#
# An endpoint can stand in the file once for each path group that reaches it
# (a register's data pin under clk and under a set_max_delay from a port), so
# each side keeps an endpoint's worst slack. After a repair stage the
# comparison takes the extracted slack from before the repair, which changed
# the worst paths: the repair on the extracted routes and, at the top, the
# hold margin on the clk inputs' paths that follows it.
proc read_worst_slacks {path} {
  set slacks {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] endpoint slack
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  close $handle
  return $slacks
}
set estimated [read_worst_slacks $reports_dir/grt_endpoints.tsv]
set extracted {}
set extracted_endpoints $reports_dir/rcx_endpoints.tsv
if {$routed_stage in {eco port_eco}} {
  set extracted_endpoints $reports_dir/eco_route_endpoints.tsv
}
dict for {endpoint slack} [read_worst_slacks $extracted_endpoints] {
  lappend extracted [list $endpoint $slack]
}
set worst [lrange [lsort -real -index 1 $extracted] 0 999]
set within 0
set compared 0
set missing 0
set sum 0.0
set handle [open $reports_dir/correlation_endpoints.tsv w]
puts $handle "# endpoint\tgrt_slack_ps\trcx_slack_ps\tdifference_ps"
foreach item $worst {
  lassign $item endpoint slack
  if {![dict exists $estimated $endpoint]} {
    incr missing
    continue
  }
  set difference [expr {[dict get $estimated $endpoint] - $slack}]
  puts $handle [format "%s\t%.2f\t%.2f\t%.2f" $endpoint [dict get $estimated $endpoint] $slack $difference]
  incr compared
  set sum [expr {$sum + $difference}]
  if {abs($difference) <= 25.0} {
    incr within
  }
}
close $handle
if {$compared == 0} {
  stop "no endpoint of the extracted run has a global-route slack"
}
set correlation [format "correlation: %d of %d worst setup endpoints within 25 ps (%.1f%%, 90%% needed), mean global route minus extracted %.1f ps, %d endpoints without a global-route slack" \
  $within $compared [expr {100.0 * $within / $compared}] [expr {$sum / $compared}] $missing]
puts $correlation
set handle [open $reports_dir/correlation.txt w]
puts $handle $correlation
close $handle

# Write each routed net's extracted RC and wire length per layer
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  lappend layers [$layer getName]
}
set scene [sta::cmd_scene]
set handle [open $reports_dir/net_rc.csv w]
puts $handle "net,type,resistance_ohm,wire_capacitance_ff,[join $layers ,]"
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set lengths {}
  set index 0
  foreach length [drt::route_layer_lengths [$db_net getWire]] {
    if {[[$tech findLayer [lindex $layers $index]] getType] eq "ROUTING"} {
      lappend lengths [ord::dbu_to_microns $length]
    } else {
      lappend lengths $length
    }
    incr index
  }
  set resistance [rsz::sum_parasitic_network_resist $net]
  set capacitance [expr {[$net wire_capacitance $scene max] * 1e15}]
  puts $handle "[get_full_name $net],[string tolower [$db_net getSigType]],[format %.3f $resistance],[format %.4f $capacitance],[join $lengths ,]"
}
close $handle
puts "extraction: wrote $reports_dir/net_rc.csv"
