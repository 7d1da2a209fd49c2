# Detailed routing calls of the ECO's two stages
#
# Sourced by flow/eco.tcl and flow/eco_finish.tcl after common.tcl.
#
# The detailed router reads the database once in a session and keeps its own
# copy of the design for later calls. It follows the cells and nets that are
# created, moved or destroyed, but not wires taken off a net or a new routing
# blockage: in top back end 11 two cleanup rounds in the ECO's session routed
# again on the router's old copy, with the root net's wires still in it, and
# left the same short each time. pin_access clears that copy and reads the
# database again, so every call after the first one in a session starts
# from it (reload_router_design).

# Make the detailed router read the database again at its next call
proc reload_router_design {} {
  pin_access
  puts "route: the detailed router reads the database again"
}

# Take the wires off a net, by its name in a report or log
proc destroy_net_wire {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  return 1
}

# Route in detail, and take the net of a pin without access point off as well
#
# A pin that the neighbour search missed stops the router with DRT-1231;
# its net's wires are then taken off and the route runs once more, on the
# database read again. With reload 1 the router reads the database again
# before the first call too, as a call after another one in the same session
# needs.
proc route_in_detail {drc_report {reload 0}} {
  set block [ord::get_db_block]
  file delete -force $drc_report
  if {$reload} {
    reload_router_design
  }
  set route_log ""
  set attempts 0
  while {[catch {tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1]} route_error]} {
    incr attempts
    if {$attempts > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      stop "detailed_route failed: $route_error"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      stop "detailed_route failed on $pin_name, which names no connected pin: $route_error"
    }
    destroy_net_wire [[$iterm getNet] getName]
    puts "eco: $pin_name had no access point, so its net is routed again"
    reload_router_design
  }
  return $route_log
}

# Count the router's violations in its report, else in its log, and list their nets
#
# In slice back end 12 the router ended its ECO route with no violation in a
# stubborn-tiles pass and wrote no report.
proc count_violations {drc_report route_log} {
  set violations 0
  set nets {}
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
    close $handle
  } else {
    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $route_log]
    if {[llength $counts] == 0} {
      stop "detailed_route wrote no $drc_report and logged no count of violations"
    }
    set violations [lindex $counts end]
    puts "eco: no $drc_report, so the count comes from the router's last pass"
  }
  return [list $violations [dict keys $nets]]
}
