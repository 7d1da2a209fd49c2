# Routing of the last violations that the detailed router leaves
#
# Sourced by the ECO's second stage (flow/eco_finish.tcl) after common.tcl
# and flow/detailed_route.tcl. A cleanup round takes the wires off the nets
# that the router's report names and routes them again on their guides, on
# the database read again. Where a violation touches a fixed shape (a
# hardened block's or SRAM's obstruction, or a routing blockage), the round
# also puts a temporary routing blockage over the violation, a track and a
# half wide on each side, so that the router takes another track there. The
# blockages stay through the later rounds, so that a net cannot go back to a
# place that failed, and are removed once the last round has routed.
#
# In top back end 11 the register tree's root net ended a via pad 3 nm into a
# slice's M6 obstruction at the slice's edge. Two rounds that routed the one
# net again in the ECO's own session left it in the same place each time,
# since the router had not read the database again (flow/detailed_route.tcl).

# Violations of a router report, each as {type sources layer xmin ymin xmax ymax} in microns
proc read_route_violations {drc_report} {
  set violations {}
  if {![file exists $drc_report]} {
    return $violations
  }
  set handle [open $drc_report]
  set type ""
  set sources ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend violations [list $type $sources $layer $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $violations
}

# A net by its name in a router report, or NULL
proc find_report_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Nets whose routing guides on a layer reach into a box in database units
#
# The detailed router keeps a net's wires inside its guides, which the
# ECO's global route writes for every net. A guide is a whole routing cell,
# so the nets found are those of every cell that the box touches.
proc nets_with_guides_in {layer xmin ymin xmax ymax} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {[$box xMin] <= $xmax && [$box xMax] >= $xmin && [$box yMin] <= $ymax && [$box yMax] >= $ymin} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Whether a net has a pin on an instance
proc net_reaches_instance {net inst_name} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $inst_name} {
      return 1
    }
  }
  return 0
}

# One cleanup round before a detailed route; returns {nets blockages}
#
# The round takes the wires off every net that a violation names. Where a
# named net met a fixed shape that is not its own pin, it adds a blockage
# a track and a half wide around the violation, or a strip beside a block's
# edge where the violation is a sliver over it, and takes the wires off every net
# with a guide under the blockage on that layer as well, so that no wire
# stays under it. A round that would route more than max_nets nets again
# does nothing.
proc prepare_cleanup_round {violations max_nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  foreach violation $violations {
    lassign $violation type sources layer_name x0 y0 x1 y1
    set named {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [find_report_net $name]
      if {$net ne "NULL"} {
        lappend named $net
        dict set nets [$net getName] $net
      }
    }
    # Standard cells are left out: a blockage over one would take its pins' access
    set fixed [regexp {obstruction:} $sources]
    set own_pin 0
    set block_inst NULL
    foreach {match inst_name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set fixed 1
        set block_inst $inst
      }
      foreach net $named {
        if {[net_reaches_instance $net $inst_name]} {
          set own_pin 1
        }
      }
    }
    set layer [$tech findLayer $layer_name]
    if {!$fixed || $own_pin || [llength $named] == 0 || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    # A violation's edge is the fixed shape's edge. Where the crossing layer
    # has this layer's pitch, as M7 has M6's, a box grown by whole pitches
    # ends where the via pad on the next track overlaps it by the same
    # sliver; half a pitch more leaves that pad clear
    set grow [expr {(3 * [$layer getPitch]) / 2}]
    set bx0 [expr {round($x0 * $dbu)}]
    set by0 [expr {round($y0 * $dbu)}]
    set bx1 [expr {round($x1 * $dbu)}]
    set by1 [expr {round($y1 * $dbu)}]
    set box [list $layer [expr {$bx0 - $grow}] [expr {$by0 - $grow}] [expr {$bx1 + $grow}] [expr {$by1 + $grow}]]
    # A sliver narrower than half the layer's width along a block's
    # obstruction is a via pad or wire end that overlaps the block's edge.
    # The router can put it back a few tracks along that edge, where the
    # sliver recurs, so the blockage is a strip outside the edge, a track and
    # a half wide and strip_along each way along it. In top back end 11 the
    # root net's VIA67 stood on the first M7 track outside a slice's M6
    # obstruction, its M6 pad 3 nm over the edge.
    set sliver [expr {[$layer getWidth] / 2}]
    set strip_along [expr {5 * $dbu}]
    if {$block_inst ne "NULL"} {
      set ibox [$block_inst getBBox]
      set inside_x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
      set inside_y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
      if {$bx1 - $bx0 <= $sliver && $bx1 - $bx0 <= $by1 - $by0} {
        if {$bx0 + $bx1 > 2 * $inside_x} {
          set box [list $layer $bx0 [expr {$by0 - $strip_along}] [expr {$bx1 + $grow}] [expr {$by1 + $strip_along}]]
        } else {
          set box [list $layer [expr {$bx0 - $grow}] [expr {$by0 - $strip_along}] $bx1 [expr {$by1 + $strip_along}]]
        }
      } elseif {$by1 - $by0 <= $sliver} {
        if {$by0 + $by1 > 2 * $inside_y} {
          set box [list $layer [expr {$bx0 - $strip_along}] $by0 [expr {$bx1 + $strip_along}] [expr {$by1 + $grow}]]
        } else {
          set box [list $layer [expr {$bx0 - $strip_along}] [expr {$by0 - $grow}] [expr {$bx1 + $strip_along}] $by1]
        }
      }
    }
    lappend boxes $box
    foreach net [nets_with_guides_in {*}$box] {
      dict set nets [$net getName] $net
    }
  }
  if {[dict size $nets] > $max_nets} {
    puts "cleanup: [dict size $nets] nets to route again, over the bound of $max_nets, so the round does nothing"
    return [list {} {}]
  }
  set blockages {}
  foreach box $boxes {
    lassign $box layer xmin ymin xmax ymax
    lappend blockages [odb::dbObstruction_create $block $layer $xmin $ymin $xmax $ymax]
    puts "cleanup: a temporary [$layer getName] blockage over ([expr {$xmin / double($dbu)}], [expr {$ymin / double($dbu)}]) - ([expr {$xmax / double($dbu)}], [expr {$ymax / double($dbu)}])"
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list [dict keys $nets] $blockages]
}

# Remove the rounds' temporary blockages
proc finish_cleanup_round {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {[llength $blockages] > 0} {
    puts "cleanup: removed [llength $blockages] temporary blockages"
  }
}
