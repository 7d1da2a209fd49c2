# Repair on the extracted routes, second stage: cleanup, fill and extraction
#
# Reads the database that the first stage (flow/eco.tcl) routed, routes the
# nets of its last violations again (flow/route_cleanup.tcl), checks
# antennas, fills, writes the final database and extracts it.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] detailed_route.tcl]
source [file join [file dirname [info script]] route_cleanup.tcl]
set eco_prefix eco_final
source [file join [file dirname [info script]] eco_repairs.tcl]

# Read the routed database, the extraction of the routed checkpoint and the constraints
set eco_checkpoint $build_dir/eco_routed.odb
source [file join [file dirname [info script]] eco_setup.tcl]
source $build_dir/eco_routed.tcl
set violations $eco_route_violations
set drc_report $eco_route_report
puts "eco: $violations violations after the first stage's detailed routing, see $drc_report"

# Route the nets of the last few violations again
#
# The router's last passes can leave a violation that it no longer
# touches, such as an M3 spacing to an obstruction that held through the
# top's route stage from pass 6 on (top back end 9). Each round takes the
# wires off the nets that the report names, holds a temporary blockage
# where a net met a fixed shape, and routes them again on the database read
# again (flow/route_cleanup.tcl). A count over the bound is the route's to
# fix, not the cleanup's.
set max_cleanup_violations 100

# Route in detail on the signal and clock layers alone
#
# The set-up gives the top's global route its layers up to M8, and the
# detailed router follows that setting. In top back end 12 the cleanup round,
# routed without this line, took the register tree's root net onto M8 over
# the limit of M7; the first stage resets the layers in the same way before
# its route.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
if {$violations > $max_cleanup_violations} {
  stop "the detailed router left $violations violations, over the cleanup's bound of $max_cleanup_violations, see $drc_report"
}
# Route the nets of the last violations again in up to three rounds; returns {violations report}
proc run_cleanup_rounds {violations drc_report label} {
  set blockages {}
  for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    lassign [prepare_cleanup_round [read_route_violations $drc_report] 500] round_nets round_blockages
    if {[llength $round_nets] == 0} {
      break
    }
    lappend blockages {*}$round_blockages
    puts "eco: cleanup round $round routes [llength $round_nets] nets of and beside $violations violations again"
    set drc_report $::reports_dir/eco_${label}cleanup_${round}_drc.rpt
    # The router may already have run in this session, so it reads the database again
    set route_log [route_in_detail $drc_report 1]
    lassign [count_violations $drc_report $route_log] violations violating_nets
    puts "eco: $violations violations after cleanup round $round"
  }
  finish_cleanup_round $blockages
  puts "eco: $violations violations after detailed routing"
  if {$violations > 0} {
    # Keep the database that the cleanup left, to read its violations
    write_db $::build_dir/eco_unfinished.odb
    puts "eco: wrote $::build_dir/eco_unfinished.odb"
    stop "the detailed router left $violations violations, see $drc_report"
  }
  return [list $violations $drc_report]
}
lassign [run_cleanup_rounds $violations $drc_report ""] violations drc_report

# Repair hold on the extraction of the routed database
#
# The first stage repairs hold on the extraction of the route stage, with
# the nets that it changes estimated on Steiner trees. In top back end 12 the
# register that it gave a clock buffer of its own read +10.0 ps of hold at FF
# on that estimate and -19.2 ps once extracted, since the new clock wires
# delay its clock more than the estimate says. So the routed database is
# extracted in a session of its own (extraction rewrites the routing in
# memory), and where a hold path misses at a hold corner, hold buffers are
# added on that extraction, legalized alone, and their nets routed. A level
# that meets hold on the extraction is left as it is.
proc worst_hold_ps {} {
  set worst 1e9
  foreach corner $::kit(hold_corners) {
    set slack [worst_slack -min -corner $corner]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# Repair rounds on the extraction of the routed database
#
# Each round extracts the routed database in a session of its own, and
# ends when the extraction shows hold at or above the level's floor
# (eco_hold_floor_ps in its settings, else 0) and no pin over the slew
# limit. The route of one round's repairs can lengthen other nets: in top
# back end 15 the route of the 7 nets that the first round buffered moved
# net3774, whose wire capacitance rose from 24.9 to 34.3 fF, and its far
# load then read 357.3 ps at SS against the limit of 320 ps on the final
# extraction. A round whose extraction is clean ends the loop, and after
# the last round the extraction goes to sign-off as it is.
set max_repair_rounds 3
if {![info exists eco_hold_floor_ps]} {
  set eco_hold_floor_ps 0
}
proc placed_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pin_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
for {set repair_round 1} {1} {incr repair_round} {
  set suffix [expr {$repair_round == 1 ? "" : "_$repair_round"}]
  write_db $build_dir/eco_cleaned$suffix.odb
  set ::env(ROUTED_DB) $build_dir/eco_cleaned$suffix.odb
  set ::env(SPEF) $build_dir/eco_cleaned$suffix.spef
  exec openroad -no_init -no_splash -threads [expr {max(1, [info exists ::env(THREADS)] ? $::env(THREADS) : 1)}] -exit \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
    read_spef -corner $corner $build_dir/eco_cleaned$suffix.spef
  }
  report_corners eco_cleaned$suffix
  set worst_hold [worst_hold_ps]
  puts "eco: worst hold on the extraction of the routed database [format %.1f $worst_hold] ps"

  # Buffer the slow nets on the extraction of the routed database
  #
  # The first stage's repair_design buffers long wires on its Steiner
  # estimate. In top back end 14 two of its BUFx16f drove one load each over
  # about 180 um, and once every net had been routed again they read 346.6
  # and 329.0 ps at SS against the limit of 320 ps, with nothing after them
  # to see it. So where a pin breaks the slew limit on this extraction, each
  # long net of one to three loads over nine tenths of the limit gets a
  # buffer halfway along it, and a slow net of more loads is split, as in
  # the first stage (flow/eco_repairs.tcl); their nets are routed with the
  # hold buffers' below.
  set final_long_net_slew_share 0.9
  set text ""
  tee -variable text -quiet {report_check_types -max_slew}
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> slew_limit_ps]} {
    stop "no slew limit in report_check_types: $text"
  }
  set text ""
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  set slew_violations [regexp -all -line {VIOLATED} $text]
  puts "eco: $slew_violations pins over the slew limit of $slew_limit_ps ps or their capacitance limit on the extraction of the routed database"
  if {$worst_hold >= $eco_hold_floor_ps && $slew_violations == 0} {
    puts "eco: hold at or above the floor of $eco_hold_floor_ps ps and no slew or capacitance violation on the extraction of repair round $repair_round"
    break
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [placed_state $inst]
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [pin_state $net]
  }
  if {[info exists global_route_top_layer]} {
    set_routing_layers -signal $min_signal_layer-$global_route_top_layer -clock $min_clock_layer-$global_route_top_layer
  }
  global_route -start_incremental
  if {$slew_violations > 0} {
    buffer_long_nets $slew_limit_ps $final_long_net_slew_share
    split_slow_nets 0
  }
  set other_buffers {}
  foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
    set name [get_name $cell]
    if {$name ni $kit(hold_buffers) && $name ni $kit(dont_use)} {
      lappend other_buffers $cell
    }
  }
  if {$worst_hold < $eco_hold_floor_ps} {
    set_dont_use $other_buffers
    repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations -max_buffer_percent 20
    unset_dont_use $other_buffers
    set_dont_use $kit(dont_use)
  }
  connect_supplies
  report_corners eco_extraction_repair$suffix

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [placed_state $inst]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] new or changed cells after the repairs on the extraction"
  detailed_placement
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  set placement_messages ""
  if {[catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]} {
    puts $placement_messages
    stop "check_placement failed after the repairs on the extraction: $placement_error"
  }

  # Route the nets whose pins changed
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [pin_state $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets to route again after the repairs on the extraction"
  global_route -end_incremental -congestion_report_file $reports_dir/eco_hold${suffix}_congestion.rpt
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
  set drc_report $reports_dir/eco_hold${suffix}_drc.rpt
  set route_log [route_in_detail $drc_report 1]
  lassign [count_violations $drc_report $route_log] violations violating_nets
  puts "eco: $violations violations after routing the repairs on the extraction"
  if {$violations > $max_cleanup_violations} {
    stop "the detailed router left $violations violations after the repairs on the extraction, see $drc_report"
  }
  lassign [run_cleanup_rounds $violations $drc_report hold${suffix}_] violations drc_report
  if {$repair_round >= $max_repair_rounds} {
    puts "eco: the last of $max_repair_rounds repair rounds on the extraction has run"
    break
  }
}

# Check antennas
set antenna_report $reports_dir/eco_antennas.txt
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations > 0} {
  stop "$antenna_violations antenna violations, see $antenna_report"
}
puts "eco: check_antennas is clean"

# Fill every free site in each threshold flavour, as the route stage does
set fillers {}
foreach flavour {L R SL} {
  foreach filler $kit(fill_cells) {
    regsub {_[A-Z]+$} $filler "_$flavour" name
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend fillers $name
    }
  }
}
filler_placement $fillers
connect_supplies
set placement_messages ""
set placement_failed [catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]
if {$placement_failed} {
  puts $placement_messages
  stop "check_placement failed after fill: $placement_error"
}
puts "placement: check_placement is clean after fill"

# Write the checkpoint and the final database before extraction, which drops the router's patches
save_checkpoint eco
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
puts "eco: wrote $final_dir/$level.odb and .def"

# Extract the repaired routes and report them
set rules $kit(platform)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build_dir/eco.spef
foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
  read_spef -corner $corner $build_dir/eco.spef
}
report_corners eco
# Keep one line for this stage in the counts that the first stage began
set handle [open $reports_dir/eco_electrical.txt]
set kept [lsearch -all -inline -not -regexp [split [string trimright [read $handle] \n] \n] {^eco\s}]
close $handle
set handle [open $reports_dir/eco_electrical.txt w]
puts -nonewline $handle [join [lmap line $kept {string cat $line \n}] ""]
close $handle
count_electrical eco
tee -file $reports_dir/eco_checks.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
