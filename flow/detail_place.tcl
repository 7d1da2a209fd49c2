# Detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]

load_checkpoint $build_dir/place_global.odb
read_constraints

# Bound the fanout that the placement repairs leave, where the level's settings ask
if {[info exists placement_max_fanout]} {
  set_max_fanout $placement_max_fanout [current_design]
}
set_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Release the port buffers that global placement had to leave in the channels
#
# The legalizer does not move a firm cell, so a repair that swapped a
# channel buffer for a wider one overlapped its neighbour. Placed, they stay
# where they are until a repair changes them, and the legalizer then moves
# them by a few sites.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match *_channel [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released > 0} {
  puts "placement: released $released channel buffers to the legalizer"
}

# Repair slew, capacitance and fanout, with the slew margin of backend.tcl
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_percent
connect_supplies

# Legalize
detailed_placement {*}$legalize_options
optimize_mirroring
set placement_messages ""
set placement_failed [catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]
if {$placement_failed} {
  puts $placement_messages
  stop "check_placement failed: $placement_error"
}
puts "placement: check_placement is clean"

# Report timing at the slow corner
estimate_parasitics -placement
set margin_ps [margin place]
set timing_report $reports_dir/place_timing.txt
tee -file $timing_report -quiet {report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $timing_report -append -quiet {report_checks -path_delay min -corner ss -group_path_count 5}
tee -file $timing_report -append {report_worst_slack -max}
tee -file $timing_report -append {report_tns -max}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "timing: WNS %.1f ps, TNS %.1f ps at ss; place margin %d ps leaves WNS %.1f ps" $wns $tns $margin_ps [expr {$wns - $margin_ps}]]

# Count cells, Vt and utilization
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set summary [format "placed cells %d, SLVT %.1f%%, cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area $tap_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts "placement: $summary"
set handle [open $reports_dir/place_summary.txt w]
puts $handle [format "WNS %.1f ps\nTNS %.1f ps\nplace margin %d ps\n%s" $wns $tns $margin_ps $summary]
close $handle

save_checkpoint place
write_def $build_dir/place.def
