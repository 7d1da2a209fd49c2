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

# Find a stronger cell of the same function and threshold voltage
proc stronger_cell {master_name} {
  if {![regexp {^(.*)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master_name -> function drive flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${function}x*_$flavour] {
    set name [get_name $cell]
    if {$name in $::kit(dont_use) || ![regexp "^${function}x(\[0-9\]+)f?_$flavour\$" $name -> candidate]} {
      continue
    }
    if {$candidate > $drive && ($best eq "" || $candidate < $best_drive)} {
      set best $name
      set best_drive $candidate
    }
  }
  return $best
}

# Split the nets that still break the slew limit on the extracted wires
#
# repair_design finds these nets on the extracted parasitics but rebuffers on
# its own Steiner estimate, which reads their routed trees as fast. In slice
# back end 7 a BUFx10 drove 54 loads over 207 um of M2 to M4 and 421 vias
# (13.4 kOhm in all), 396 ps at SS once extracted. Each net with four loads
# or more gets a buffer for each half of its loads, split at the median
# across its longer side. A port net or a net with fewer loads gets a
# stronger driver instead, or a buffer beside a driver that has none.
proc split_slow_nets {weak_only} {
  set text ""
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } else {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    }
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set split 0
  set strengthened 0
  set driven 0
  dict for {name net} $nets {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[llength [$net getBTerms]] > 0 || [llength $loads] < 4} {
      set stronger [stronger_cell $driver_master]
      if {$weak_only && ($stronger ne "" || [llength [$net getBTerms]] > 0)} {
        continue
      }
      if {$stronger eq "" && [llength [$net getBTerms]] == 0} {
        # Put a buffer beside a driver that has no stronger cell
        #
        # In slice back end 12 six scan flops (SDFHx1, the strongest
        # scan flop) drove their long output wires at up to 419 ps of slew.
        lassign [$driver getAvgXY] found x y
        set pins [lmap load $loads {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_driver_buffer_${::driver_buffers}_ -net_name eco_driver_net_${::driver_buffers}_
        incr ::driver_buffers
        incr driven
        continue
      }
      if {$stronger eq ""} {
        puts "eco: no stronger cell for [$driver_inst getName] ($driver_master) on $name"
        continue
      }
      $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
      incr strengthened
      continue
    }
    if {$weak_only} {
      continue
    }
    set buffer $driver_master
    if {![string match BUF* $buffer]} {
      set buffer BUFx4_ASAP7_75t_L
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis 2
    if {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0]} {
      set axis 1
    }
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set part 0
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      # Name the buffer and its net apart: insert_buffer appends one number to
      # both, and with equal names the SPEF's nodes of the net read as pins of
      # the buffer, which the timer could not find (STA-1652).
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -location [list $x $y] \
        -buffer_name eco_buffer_${split}_${part}_ -net_name eco_net_${split}_${part}_
      incr part
    }
    incr split
  }
  puts "eco: split $split nets, gave $strengthened nets a stronger driver and $driven a buffer beside their driver"
}

# Put a buffer beside each weak driver of a slow net
#
# repair_design buffers a weak driver's net on its Steiner estimate. In slice
# back end 12 it left five pins of such nets up to 343 ps once extracted.
# With buffers beside the drivers of the violators, and then of every such
# net over 288 ps, one net that the ECO routed again beside a new cell went
# from 257 ps to 335 ps, 1.3 times. So every net of one to three loads whose
# driver has no stronger cell gets the buffer once it reads over three
# quarters of the limit on the extraction.
set weak_driver_slew_share 0.75
proc buffer_weak_drivers {limit_ps} {
  set threshold [expr {$limit_ps * $::weak_driver_slew_share}]
  set weak {}
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] >= 4} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {![dict exists $weak $master_name]} {
      dict set weak $master_name [expr {![$master isBlock] && [stronger_cell $master_name] eq ""}]
    }
    if {![dict get $weak $master_name]} {
      continue
    }
    set worst 0.0
    set pins {}
    foreach iterm [concat [list $driver] $loads] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$iterm ne $driver} {
        lappend pins $pin
      }
    }
    if {$worst > $threshold} {
      lappend nets [list $driver $pins]
    }
  }
  foreach item $nets {
    lassign $item driver pins
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_driver_buffer_${::driver_buffers}_ -net_name eco_driver_net_${::driver_buffers}_
    incr ::driver_buffers
  }
  puts "eco: a buffer beside the driver of [llength $nets] nets over [format %.0f $threshold] ps on weak drivers"
}

# Put a buffer halfway along each long, slow net of one to three loads
#
# Over the slices the top routes signals on M7 alone, and the router takes
# many crossings down the channels on M3 and M5 instead, beside dozens of
# parallel wires. In top back end 10 such nets of 140 to 160 um, driven by
# a BUFx8 or BUFx16f at one end of the channel, read 35 to 50 fF and 320 to
# 425 ps at SS once extracted, where the Steiner estimate of repair_design
# reads them at about half that, so the repair left them alone or buffered
# them beside their driver. A stronger driver does not help a wire whose own
# resistance sets its slew. Each such net that reads over three quarters of
# the limit, with a load at least long_net_min_um from its driver, gets a
# buffer at the middle of the driver and its farthest load, moved out of any
# macro, slice or placement blockage to the nearest side, so that each half
# of the wire carries half its resistance and capacitance. The share covers
# the change that routing every net again brings (1.3 times on one net in
# slice back end 12). The level turns this on with ECO_LONG_NETS=1.
set long_net_slew_share 0.75
set long_net_min_um 40
proc outside_obstacles {x y obstacles margin} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      # Leave by the nearest side, a margin beyond it
      set choices [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  return [list $x $y]
}
proc buffer_long_nets {limit_ps} {
  set block [ord::get_db_block]
  set threshold [expr {$limit_ps * $::long_net_slew_share}]
  set min_dbu [ord::microns_to_dbu $::long_net_min_um]
  set margin [ord::microns_to_dbu 1.0]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set die [$block getDieArea]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] >= 4} {
      continue
    }
    lassign [$driver getAvgXY] found xd yd
    set far ""
    set far_distance 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $xd) + abs($y - $yd)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $x $y]
      }
    }
    if {$far_distance < $min_dbu} {
      continue
    }
    set worst 0.0
    set pins {}
    foreach iterm [concat [list $driver] $loads] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$iterm ne $driver} {
        lappend pins $pin
      }
    }
    if {$worst > $threshold} {
      lappend nets [list $driver $pins $far]
    }
  }
  foreach item $nets {
    lassign $item driver pins far
    lassign [$driver getAvgXY] found xd yd
    lassign $far xl yl
    lassign [outside_obstacles [expr {($xd + $xl) / 2}] [expr {($yd + $yl) / 2}] $obstacles $margin] x y
    set x [expr {max([$die xMin] + $margin, min([$die xMax] - $margin, $x))}]
    set y [expr {max([$die yMin] + $margin, min([$die yMax] - $margin, $y))}]
    set buffer [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $buffer]} {
      set buffer BUFx8_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_long_buffer_${::long_buffers}_ -net_name eco_long_net_${::long_buffers}_
    incr ::long_buffers
  }
  puts "eco: a buffer halfway along [llength $nets] nets over [format %.0f $threshold] ps and $::long_net_min_um um"
}

# Give each register far from its clock driver a buffer of its own
#
# In top back end 10 the tree drove one scan flop in the channel between the
# slice rows from a leaf buffer in the band, 158 um away, with three other
# loads beside the driver: 30 fF of wire and 127 ps of slew at TT, against
# the specification's 60 ps at the registers. A clock buffer beside such a
# register ends the long wire at the buffer's input, which is no register
# pin, and drives the register over a few microns. The timing repairs that
# follow see the buffer's delay on that register's paths. The level turns
# this on with ECO_LONG_NETS=1.
set clock_sink_max_um 60
proc buffer_far_clock_sinks {} {
  set block [ord::get_db_block]
  set max_dbu [ord::microns_to_dbu $::clock_sink_max_um]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found xd yd
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || ![$iterm isClocked] || [$master isBlock] || ![$master isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $xd) + abs($y - $yd) > $max_dbu} {
        lappend far [list $iterm $x $y]
      }
    }
  }
  set buffer [lindex [get_lib_cells */[lindex $::kit(cts_buffers) 0]] 0]
  foreach item $far {
    lassign $item iterm x y
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts "eco: clock buffer beside [get_full_name $pin]"
    insert_buffer -buffer_cell $buffer -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_clock_buffer_${::clock_buffers}_ -net_name eco_clock_net_${::clock_buffers}_
    incr ::clock_buffers
  }
  puts "eco: a clock buffer beside [llength $far] registers over $::clock_sink_max_um um from their clock driver"
}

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
