# Repairs of slow nets and far clock sinks on an extraction
#
# Sourced by both stages of the repair on the extracted routes
# (flow/eco.tcl and flow/eco_finish.tcl). The names of the cells and nets
# that they add begin with ::eco_prefix, so that a later stage adds no name
# that an earlier one made.
if {![info exists ::eco_prefix]} {
  set ::eco_prefix eco
}
foreach counter {driver_buffers long_buffers clock_buffers} {
  if {![info exists ::$counter]} {
    set ::$counter 0
  }
}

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

# Split the nets that still break the slew or capacitance limit on the extracted wires
#
# repair_design finds these nets on the extracted parasitics but rebuffers on
# its own Steiner estimate, which reads their routed trees as fast. In slice
# back end 7 a BUFx10 drove 54 loads over 207 um of M2 to M4 and 421 vias
# (13.4 kOhm in all), 396 ps at SS once extracted. Each net with four loads
# or more gets a buffer for each half of its loads, split at the median
# across its longer side. A port net or a net with fewer loads gets a
# stronger driver instead, or a buffer beside a driver that has none.
# Capacitance violators are taken too: in slice back end 23 repair_design
# left an AOI21x1 with 12 XNOR2x2 loads at 24.2 fF against its 23.04 fF.
proc split_slow_nets {weak_only} {
  set text ""
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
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
          -buffer_name ${::eco_prefix}_driver_buffer_${::driver_buffers}_ -net_name ${::eco_prefix}_driver_net_${::driver_buffers}_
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
        -buffer_name ${::eco_prefix}_buffer_${split}_${part}_ -net_name ${::eco_prefix}_net_${split}_${part}_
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
      -buffer_name ${::eco_prefix}_driver_buffer_${::driver_buffers}_ -net_name ${::eco_prefix}_driver_net_${::driver_buffers}_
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
proc buffer_long_nets {limit_ps {share ""}} {
  if {$share eq ""} {
    set share $::long_net_slew_share
  }
  set block [ord::get_db_block]
  set threshold [expr {$limit_ps * $share}]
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
      -buffer_name ${::eco_prefix}_long_buffer_${::long_buffers}_ -net_name ${::eco_prefix}_long_net_${::long_buffers}_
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
      -buffer_name ${::eco_prefix}_clock_buffer_${::clock_buffers}_ -net_name ${::eco_prefix}_clock_net_${::clock_buffers}_
    incr ::clock_buffers
  }
  puts "eco: a clock buffer beside [llength $far] registers over $::clock_sink_max_um um from their clock driver"
}
