# Abstract and timing views of a level

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Read the level with one corner only
#
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold misses at the level above.
read_physical
define_corners $corner
foreach lib $kit(libs,$corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(DB)
set_dont_use $kit(dont_use)
puts "views: $::env(DB) at corner $corner"

# Write the abstract from the slow session
#
# Every layer that the level uses is obstructed over the whole outline, so
# that the level above routes nothing through it on those layers even while
# the database holds no routing yet.
if {$corner eq [lindex $kit(setup_corners) 0]} {
  set abstract $views_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "views: wrote $abstract"
}

# Open the monitor keep-out in the abstract below its open layers
#
# The bloated obstructions cover the keep-out too, where the chip places its
# monitor and routes below M6. Obstructions on the closed routing layers, on
# the cut layers above them and on the other layers (implants) leave it free.
if {$corner eq [lindex $kit(setup_corners) 0] && [info exists keepout_layers]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set hole ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set hole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$hole eq ""} {
    stop "no keep-out blockage at the north-east corner to open in the abstract"
  }

  # Read the abstract and its database units
  set handle [open $abstract]
  set text [read $handle]
  close $handle
  if {![regexp {DATABASE MICRONS (\d+)} $text -> lef_units]} {
    stop "no DATABASE MICRONS in $abstract"
  }
  set scale [expr {double($lef_units) / [$block getDbUnitsPerMicron]}]
  set hole [lmap value $hole {expr {round($value * $scale)}}]
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  set digits [expr {int(round(log10($lef_units)))}]

  # Split each obstruction on a closed layer around the keep-out
  set lines {}
  set in_obstructions 0
  set open_layer 0
  set opened 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING"} {
        set open_layer [expr {$name in $keepout_layers}]
      } elseif {[$layer getType] eq "CUT"} {
        set lower [$layer getLowerLayer]
        set open_layer [expr {$lower eq "NULL" || [$lower getName] in $keepout_layers}]
      } else {
        set open_layer 1
      }
    } elseif {$in_obstructions && $open_layer && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $lef_units)}}] x1 y1 x2 y2
      if {$x1 < $hole_x2 && $x2 > $hole_x1 && $y1 < $hole_y2 && $y2 > $hole_y1} {
        set pieces {}
        if {$y1 < $hole_y1} {
          lappend pieces [list $x1 $y1 $x2 $hole_y1]
        }
        if {$y2 > $hole_y2} {
          lappend pieces [list $x1 $hole_y2 $x2 $y2]
        }
        set low [expr {max($y1, $hole_y1)}]
        set high [expr {min($y2, $hole_y2)}]
        if {$x1 < $hole_x1} {
          lappend pieces [list $x1 $low $hole_x1 $high]
        }
        if {$x2 > $hole_x2} {
          lappend pieces [list $hole_x2 $low $x2 $high]
        }
        foreach piece $pieces {
          set microns [lmap value $piece {format %.${digits}f [expr {double($value) / $lef_units}]}]
          lappend lines "${indent}RECT  [join $microns] ;"
        }
        incr opened
        continue
      }
    }
    lappend lines $line
  }
  if {$opened == 0} {
    stop "no obstruction of $abstract covers the keep-out"
  }
  set handle [open $abstract w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts [format "views: opened the keep-out (%.3f, %.3f) (%.3f, %.3f) in %d obstructions" \
    {*}[lmap value $hole {expr {double($value) / $lef_units}}] $opened]
}

# Find whether a tree drives the flops
#
# The scan enable tree uses the tree's buffer masters too, so judge by what
# the clock port drives: no flip-flop directly once the tree is built.
# Propagated through the bare net of a placed slice, the clock would reach
# its flops several hundred ps late and every output arc would carry that.
set has_tree 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    set has_tree 0
  }
}

# Put the root buffer of the future tree on the clock port of a slice without a tree
#
# Before its tree the port drives every flop, and the view gave the top a
# clock pin of 3.1 pF. The top's tree builder drove that with one buffer,
# read arrivals of 7 to 13 ns at the slices and padded the top's tree with
# 2,728 delay buffers. The tree's root buffer will stand at the port, so the
# view shows the top that buffer's input. The clock stays ideal inside.
if {!$has_tree} {
  insert_buffer -buffer_cell $kit(cts_root) -net [get_nets clk] -buffer_name clock_root
  puts "views: no tree yet, so the clock port drives a $kit(cts_root) for the view"
}

# Read the SDC without its driving cells
#
# write_timing_model counts the clock port's driver into every arc, about
# 25 ps on this kit, so the level above would read hold at a pin better than
# flat timing does. Every other constraint is read as written.
rename set_driving_cell sdc_set_driving_cell
set ::driving_cells_left_out 0
proc set_driving_cell {args} {
  incr ::driving_cells_left_out
}
set ::clock_tree_built $has_tree
set messages ""
set failed [catch {tee -variable messages -quiet [list read_sdc $::env(SDC)]} error]
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
if {$failed || [string trim $messages] ne ""} {
  puts $messages
  stop "the SDC $::env(SDC) gave warnings or errors: $error"
}
puts "views: left out $::driving_cells_left_out set_driving_cell of the SDC"
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

# Annotate the extracted parasitics, else estimate them from the placement
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  set_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Write the timing model under the corner's name in capitals
#
# No timing query may come before it. write_timing_model sets the SDC's
# output loads and derates aside while it works; after a report_checks in
# the same session, its arcs still held the SDC's 6 fF output load (118 ps
# more on rpl_abort_ack at SS). It never carries the derates, which the
# level above therefore applies to the views.
set name [string toupper $corner]
write_timing_model -library_name ${level}_$name -cell_name $level $views_dir/${level}_$name.lib
puts "views: wrote $views_dir/${level}_$name.lib (clock [expr {$has_tree ? "propagated" : "ideal"}], parasitics $parasitics)"
