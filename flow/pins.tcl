# Pin placement from a pin-order file

# Expand a bus range such as ret_desc[0:95] into its bits, in the written order
proc expand_pin_range {text} {
  if {![regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $text all base first last]} {
    return [list $text]
  }
  set names {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# Read a pin-order file into its sides and groups
#
# A side line gives the layer, pitch, gap between groups and alignment of one
# die edge. A group line gives the group's name, its side and its pins in
# order, and lines that begin with a space carry on the pin list above.
proc read_pin_order {path} {
  set sides [dict create]
  set groups {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[string is space [string index $line 0]]} {
      if {[llength $groups] == 0} {
        stop "$path line $number: pins before the first group"
      }
      set last [lindex $groups end]
      dict lappend last pins {*}$words
      lset groups end $last
      continue
    }
    switch [lindex $words 0] {
      side {
        if {[llength $words] != 6} {
          stop "$path line $number: a side line needs side, layer, pitch, gap and alignment"
        }
        lassign $words keyword side layer pitch gap align
        if {$side ni {north south west east} || $align ni {start centre}} {
          stop "$path line $number: unknown side $side or alignment $align"
        }
        dict set sides $side [dict create layer $layer pitch $pitch gap $gap align $align]
      }
      group {
        if {[llength $words] < 3} {
          stop "$path line $number: a group line needs a name and a side"
        }
        lassign $words keyword name side
        if {![dict exists $sides $side]} {
          stop "$path line $number: group $name lies on side $side, which no side line gives"
        }
        lappend groups [dict create name $name side $side pins [lrange $words 3 end]]
      }
      default {
        stop "$path line $number: unknown line [lindex $words 0]"
      }
    }
  }
  close $handle

  # Expand the bus ranges
  set expanded {}
  foreach group $groups {
    set names {}
    foreach text [dict get $group pins] {
      lappend names {*}[expand_pin_range $text]
    }
    dict set group pins $names
    lappend expanded $group
  }
  return [dict create path $path sides $sides groups $expanded]
}

# Check that the file names every signal port of the block once, on an edge that the floorplan fills
proc check_pin_order {order edges} {
  set block [ord::get_db_block]
  set path [dict get $order path]
  set listed [dict create]
  foreach group [dict get $order groups] {
    if {[dict get $group side] ni $edges} {
      stop "$path puts group [dict get $group name] on the [dict get $group side] edge, and this level places pins only on $edges"
    }
    foreach name [dict get $group pins] {
      if {[dict exists $listed $name]} {
        stop "$path lists $name twice"
      }
      if {[$block findBTerm $name] eq "NULL"} {
        stop "$path lists $name, which is no port of [$block getName]"
      }
      dict set listed $name [dict get $group name]
    }
  }
  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || ($net ne "NULL" && [$net getSigType] in {POWER GROUND})} {
      continue
    }
    if {![dict exists $listed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    stop "$path leaves [llength $missing] ports without a place: [lrange $missing 0 9]"
  }
  puts "pins: $path places [dict size $listed] ports in [llength [dict get $order groups]] groups"
}

# Place the groups of one side on its layer's tracks between low and high
#
# Low and high are coordinates along the edge in um, west to east on the
# north and south edges and south to north on the west and east edges. The
# pins run in that direction in the file's order.
proc place_pin_side {order side low high report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set path [dict get $order path]
  set settings [dict get $order sides $side]
  set layer [$tech findLayer [dict get $settings layer]]
  if {$layer eq "NULL"} {
    stop "$path: no layer [dict get $settings layer]"
  }

  # Read the layer's tracks across the edge
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    stop "$path: no tracks on [$layer getName]"
  }
  if {$side in {north south}} {
    lassign [$grid getGridPatternX 0] origin track_count track_step
  } else {
    lassign [$grid getGridPatternY 0] origin track_count track_step
  }

  # Convert the pitch and gap to whole tracks
  foreach key {pitch gap} {
    set value [expr {round([dict get $settings $key] * $dbu)}]
    if {$value % $track_step != 0} {
      stop "$path: the $side $key of [dict get $settings $key] um is not a whole number of [$layer getName] tracks"
    }
    set tracks($key) [expr {$value / $track_step}]
  }
  if {$tracks(pitch) < 1} {
    stop "$path: the $side pitch must be at least one track"
  }

  # Collect the side's groups in order
  set groups {}
  set count 0
  foreach group [dict get $order groups] {
    if {[dict get $group side] eq $side} {
      lappend groups [dict get $group pins]
      incr count [llength [dict get $group pins]]
    }
  }
  if {$count == 0} {
    return
  }

  # Fit the pins into the span, from its start or centred
  set first_track [expr {(round($low * $dbu) - $origin + $track_step - 1) / $track_step}]
  set last_track [expr {(round($high * $dbu) - $origin) / $track_step}]
  set used [expr {$tracks(pitch) * ($count - 1) + $tracks(gap) * ([llength $groups] - 1)}]
  if {$used > $last_track - $first_track} {
    stop [format "%s: %d pins on the %s edge need %.3f um, and %.3f to %.3f um holds %.3f um" \
      $path $count $side [expr {$used * $track_step / double($dbu)}] $low $high \
      [expr {($last_track - $first_track) * $track_step / double($dbu)}]]
  }
  set start_track $first_track
  if {[dict get $settings align] eq "centre"} {
    set start_track [expr {$first_track + ($last_track - $first_track - $used) / 2}]
  }

  # Place each pin at the die edge, as wide as the layer's wires and 0.288 um deep
  set die [$block getDieArea]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth 0.288
  set track $start_track
  foreach names $groups {
    foreach name $names {
      set position [expr {($origin + $track * $track_step) / double($dbu)}]
      switch $side {
        north {
          set location [list $position [expr {[$die yMax] / double($dbu) - $depth / 2}]]
          set size [list $width $depth]
        }
        south {
          set location [list $position [expr {[$die yMin] / double($dbu) + $depth / 2}]]
          set size [list $width $depth]
        }
        west {
          set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $position]
          set size [list $depth $width]
        }
        east {
          set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $position]
          set size [list $depth $width]
        }
      }
      place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
      puts $report [format "%-6s %-24s %8.3f" $side $name $position]
      incr track $tracks(pitch)
    }
    incr track $tracks(gap)
  }
  puts [format "pins: %d on the %s edge on %s, every %.3f um, from %.3f to %.3f um" \
    $count $side [$layer getName] [expr {$tracks(pitch) * $track_step / double($dbu)}] \
    [expr {($origin + $start_track * $track_step) / double($dbu)}] \
    [expr {($origin + ($start_track + $used) * $track_step) / double($dbu)}]]
}
