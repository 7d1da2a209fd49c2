# Repair on the extracted routes, first stage: repair, legalize and route
#
# The stage writes the routed database eco_routed.odb and the router's
# count, and the second stage (flow/eco_finish.tcl) routes the last
# violations again, fills, writes the final database and extracts it. A
# change to the cleanup then starts from the routed database: in top back
# end 11 the stage stopped on one short after 74 minutes and left nothing to
# resume from.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] detailed_route.tcl]

# Read the routed checkpoint, its extraction and the constraints (flow/eco_setup.tcl)
set eco_checkpoint $build_dir/route.odb
source [file join [file dirname [info script]] eco_setup.tcl]

# Report the routed checkpoint
file delete -force $reports_dir/eco_electrical.txt
report_corners eco_route
count_electrical eco_route
tee -file $reports_dir/eco_route_checks.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_endpoint_slacks $reports_dir/eco_route_endpoints.tsv

# Record each cell's footprint and place, and each net's pins
#
# A swap to another threshold-voltage flavour keeps the cell's outline and
# pins, so the flavour is left out, and such a cell keeps its place and its
# nets keep their wires. In a first run that counted it as a change, one
# swap on the reset bound's path had two nets of 59 and 94 loads routed
# again, and the bound came out 16 ps under its estimate.
proc cell_state {inst} {
  regsub {_[A-Z]+$} [[$inst getMaster] getName] "" footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# Take the fillers out, so that new and larger cells find room
remove_fillers
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_state $net]
}

# Follow the repairs in the global router
global_route -start_incremental

# Repairs of slow nets and far clock sinks (flow/eco_repairs.tcl)
source [file join [file dirname [info script]] eco_repairs.tcl]

# Read the slew limit from the worst pin
set text ""
tee -variable text -quiet {report_check_types -max_slew}
if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> slew_limit_ps]} {
  stop "no slew limit in report_check_types: $text"
}
puts "eco: slew limit $slew_limit_ps ps"

# Buffer the long nets and the weak drivers, repair slew, capacitance and fanout, then split what is left
set ::driver_buffers 0
set ::long_buffers 0
set ::clock_buffers 0
if {[info exists ::env(ECO_LONG_NETS)] && $::env(ECO_LONG_NETS) eq "1"} {
  buffer_far_clock_sinks
  buffer_long_nets $slew_limit_ps
}
buffer_weak_drivers $slew_limit_ps
repair_design -slew_margin $slew_margin_percent
split_slow_nets 0

# Repair setup at the slow corner, the reset bound included, then hold at every hold corner
#
# Only the nets that the repairs change are estimated, and they are short,
# so setup is repaired to a margin of 5 ps, well under the 30 ps by which
# global route read optimistic on the 1,000 worst endpoints.
set eco_setup_margin_ps 5
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 6

# Repair hold with the kit's hold buffers alone
set other_buffers {}
foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
  set name [get_name $cell]
  if {$name ni $kit(hold_buffers) && $name ni $kit(dont_use)} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations -max_buffer_percent 20
unset_dont_use $other_buffers
set_dont_use $kit(dont_use)
connect_supplies
report_corners eco_repair
count_electrical eco_repair

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] new or changed cells to legalize, [llength $locked] locked"
detailed_placement
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}
set placement_messages ""
set placement_failed [catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]
if {$placement_failed} {
  puts $placement_messages
  stop "check_placement failed: $placement_error"
}
puts "placement: check_placement is clean"

# Read the nets that the route stage left with violations
#
# The router's last passes can leave a few violations that it no longer
# touches (three M5 spacings to the keep-out's blockage in top back end 8),
# so their nets are routed again here with the touched ones.
set violating {}
set handle [open $reports_dir/route_drc.rpt]
while {[gets $handle line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    dict set violating [string map {\\ {}} $name] 1
  }
}
close $handle
puts "eco: [dict size $violating] nets with violations left by the route stage: [lrange [dict keys $violating] 0 9]"

# Read the nets of every cell beside a new or changed one
#
# The router keeps the access points of cells that did not move, and a cell
# legalized beside one can take them away. In top back end 8 the ECO's route
# stopped with DRT-1231 on the scan enable pin of a flop that stood beside a
# new buffer, on a net that the repair had not touched. Routing the
# neighbours' nets again gives their pins new access points.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set neighbour_distance $row_height
set changed_by_row {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $neighbour_distance}]
  set y0 [expr {[$box yMin] - $neighbour_distance}]
  set x1 [expr {[$box xMax] + $neighbour_distance}]
  set y1 [expr {[$box yMax] + $neighbour_distance}]
  for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
    dict lappend changed_by_row $row [list $x0 $y0 $x1 $y1]
  }
}
set neighbour_nets {}
foreach neighbour [$block getInsts] {
  if {[[$neighbour getMaster] isBlock] || [[$neighbour getMaster] isFiller]} {
    continue
  }
  set box [$neighbour getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {![dict exists $changed_by_row $row]} {
    continue
  }
  foreach changed [dict get $changed_by_row $row] {
    lassign $changed x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set neighbour_nets [$net getName] 1
        }
      }
      break
    }
  }
}
puts "eco: [dict size $neighbour_nets] nets on cells beside new or changed ones"

# Choose the nets to route again
#
# With ECO_ROUTE=all, every signal and clock net loses its wires and keeps
# its global route guide, and the router starts as the route stage did. The
# top's ECO routed its 2,599 changed and neighbouring nets around the wires
# of the rest, stopped on a pin without access point (DRT-1231) that no
# changed cell stood beside, and then stalled at 2,945 to 3,968 violations
# on M2 and M3 (top back end 9). Otherwise only the nets whose pins changed
# or moved, that hold a violation or that reach a neighbour are routed again.
set route_all [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "all"}]
puts "eco: route [expr {$route_all ? "every net again" : "the touched nets again"}]"

# Take the wires off the nets to route again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set plain [string map {\\ {}} $name]
  if {!$route_all && ![dict exists $violating $plain] && ![dict exists $neighbour_nets $name] && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_state $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"

# Route the touched nets globally, then in detail
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set drc_report $reports_dir/eco_route_drc.rpt

if {$touched > 0} {
  set route_log [route_in_detail $drc_report]
  lassign [count_violations $drc_report $route_log] violations violating_nets
} else {
  puts "eco: no net changed, so the routing stands"
  set drc_report $reports_dir/route_drc.rpt
  lassign [count_violations $drc_report ""] violations violating_nets
}
puts "eco: $violations violations after detailed routing"

# Write the routed database and the router's count for the second stage
write_db $build_dir/eco_routed.odb
set handle [open $build_dir/eco_routed.tcl w]
puts $handle "# Written by flow/eco.tcl: the detailed router's count on eco_routed.odb and its report"
puts $handle [list set eco_route_violations $violations]
puts $handle [list set eco_route_report $drc_report]
close $handle
puts "eco: wrote $build_dir/eco_routed.odb"
