# ECO on the repaired database: hold on the budgets that sign-off reads
#
# The SDC counts each port budget from the register nearest the mean clock
# arrival at the registers (at_mean_arrival), and picks that register on
# the parasitics loaded when it is read. Two readings differ from the one
# that the ECO's repair rounds (flow/eco_finish.tcl) repair against, which
# picked it on the route stage's extraction:
#
# - Sign-off and the finish stage read the SDC after the final extraction.
#   In slice back end 19 that picked u_link.g_entry[100].stored[1]_reg,
#   behind a clock gate and clocked 44.5 ps before the input registers at
#   FF, and the finish stage read -4.5 ps of hold at FF from rec_desc[19],
#   where the repair rounds had stopped at their floor of 8 ps.
# - Flat timing counts the slices' registers in the top's mean. In top back
#   end 17 on slice back end 18 it picked a register clocked 32.4 ps earlier
#   at SS (407.2 against 439.6 ps, early) and 2.8 ps earlier at FF, and read
#   -2.9 ps of hold at SS from an_code[1], where the top's timing read +29.5
#   ps on that path.
#
# This stage reads the repaired database (eco.odb) in a session of its own,
# with its extraction read before the SDC, as sign-off reads them. It lowers
# the minimum input delay of the level's clk inputs by its port margin, and
# adds hold buffers where a path then misses hold by the level's floor at
# its corners. The new cells are legalized alone, their nets routed, the
# free sites filled again and the database extracted. The SDC's own input
# delays are set back before the last reports, and the next stage
# (flow/finish.tcl) times every corner on the SDC as sign-off reads it. A
# database that meets them already passes through unchanged.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] detailed_route.tcl]
source [file join [file dirname [info script]] route_cleanup.tcl]

# Each level's clk inputs, port margin, hold floor and corners, in ps
#
# Slice: no port margin, and the 8 ps floor of its repair rounds at both
# hold corners, on the reference that sign-off picks. Top: 41 ps on the
# inputs at SS alone, the SS offset of flat timing's reference (32.4 ps) and
# 8 ps; at FF flat timing read +7.9 ps on those paths, and a margin there
# would buffer some 200 paths that need none.
set port_eco_levels {
  rte_slice {patterns {rec_* ack_* rpl_credit ret_credit cfg_*} margin 0 floor 8 corners {ss ff}}
  rte_top   {patterns {sch_* pe_ready an_* ret_ready} margin 41 floor 0 corners {ss}}
}
set port_patterns [dict get $port_eco_levels $level patterns]
set port_hold_margin_ps [dict get $port_eco_levels $level margin]
set port_hold_floor_ps [dict get $port_eco_levels $level floor]
set kit(setup_corners) [list [lindex $kit(setup_corners) 0]]
set kit(hold_corners) [dict get $port_eco_levels $level corners]

# Read the repaired database, its extraction and the SDC (flow/eco_setup.tcl)
set eco_checkpoint $build_dir/eco.odb
source [file join [file dirname [info script]] eco_setup.tcl]
set ports [get_ports -filter "direction == input" $port_patterns]
if {[llength $ports] == 0} {
  stop "no clk input matches $port_patterns"
}
if {[info commands at_mean_arrival] eq ""} {
  stop "the SDC defined no at_mean_arrival, so the budgets' reference register is unknown"
}
set reference [at_mean_arrival clk]
puts "port_eco: [llength $ports] clk inputs, budgets from [get_full_name [lindex $reference end]]"

# Give the worst hold slack from the clk inputs, in ps
proc worst_port_hold {ports} {
  set worst 1e9
  foreach corner $::kit(hold_corners) {
    set paths [find_timing_paths -path_delay min -from $ports -corner $corner -group_path_count 1]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Set the minimum input delay of the clk inputs, as the SDC does at 0
proc set_port_min_delay {ports reference delay} {
  set_input_delay {*}$reference -min $delay $ports
}

# Give the worst hold slack of every endpoint at the stage's corners, in ps
proc worst_hold {} {
  set worst 1e9
  foreach corner $::kit(hold_corners) {
    set worst [expr {min($worst, [worst_slack -min -corner $corner])}]
  }
  return $worst
}

puts "port_eco: worst hold from the clk inputs [format %.1f [worst_port_hold $ports]] ps on the SDC at $kit(hold_corners)"
set_port_min_delay $ports $reference [expr {-$port_hold_margin_ps}]
set worst [worst_port_hold $ports]
set worst_all [worst_hold]
puts "port_eco: worst hold from the clk inputs [format %.1f $worst] ps with the margin of $port_hold_margin_ps ps, of every endpoint [format %.1f $worst_all] ps, floor $port_hold_floor_ps ps"

if {$worst < $port_hold_floor_ps || $worst_all < $port_hold_floor_ps} {
  # Repair hold with the kit's hold buffers alone, keeping setup
  remove_fillers
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set nets_before [$net getName] [lsort $pins]
  }
  global_route -start_incremental
  set others {}
  foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
    set name [get_name $cell]
    if {$name ni $kit(hold_buffers) && $name ni $kit(dont_use)} {
      lappend others $cell
    }
  }
  set_dont_use $others
  repair_timing -hold -hold_margin $port_hold_floor_ps -max_buffer_percent 5
  unset_dont_use $others
  set_dont_use $kit(dont_use)
  connect_supplies
  puts "port_eco: worst hold from the clk inputs [format %.1f [worst_port_hold $ports]] ps with the margin, after the repair on estimated wires"

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  puts "port_eco: [expr {[llength [$block getInsts]] - [llength $locked]}] new or changed cells"
  detailed_placement
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  set placement_messages ""
  if {[catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]} {
    puts $placement_messages
    stop "check_placement failed after the repair: $placement_error"
  }

  # Route the nets whose pins changed
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "port_eco: $touched nets to route again"
  global_route -end_incremental -congestion_report_file $reports_dir/port_eco_congestion.rpt
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
  set drc_report $reports_dir/port_eco_drc.rpt
  set route_log [route_in_detail $drc_report]
  lassign [count_violations $drc_report $route_log] violations violating_nets
  puts "port_eco: $violations violations after routing the repair"

  # Route the nets of the last violations again, in up to three rounds
  set blockages {}
  for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    lassign [prepare_cleanup_round [read_route_violations $drc_report] 500] round_nets round_blockages
    if {[llength $round_nets] == 0} {
      break
    }
    lappend blockages {*}$round_blockages
    set drc_report $reports_dir/port_eco_cleanup_${round}_drc.rpt
    set route_log [route_in_detail $drc_report 1]
    lassign [count_violations $drc_report $route_log] violations violating_nets
    puts "port_eco: $violations violations after cleanup round $round"
  }
  finish_cleanup_round $blockages
  if {$violations > 0} {
    write_db $build_dir/port_eco_unfinished.odb
    stop "the detailed router left $violations violations, see $drc_report and $build_dir/port_eco_unfinished.odb"
  }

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
  if {[catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]} {
    puts $placement_messages
    stop "check_placement failed after fill: $placement_error"
  }
  set antenna_report $reports_dir/port_eco_antennas.txt
  set antenna_violations [check_antennas -report_file $antenna_report]
  if {$antenna_violations > 0} {
    stop "$antenna_violations antenna violations, see $antenna_report"
  }
  puts "port_eco: placement and antennas are clean"
} else {
  puts "port_eco: hold meets the margin and the floor, so the database is left as it is"
}

# Write the stage's database and the final database before extraction
save_checkpoint port_eco
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
puts "port_eco: wrote $final_dir/$level.odb and .def"

# Extract and report on the SDC, then with the margin on the clk inputs
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build_dir/port_eco.spef
foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
  read_spef -corner $corner $build_dir/port_eco.spef
}
set_port_min_delay $ports $reference 0
report_corners port_eco
puts "port_eco: worst hold from the clk inputs [format %.1f [worst_port_hold $ports]] ps on the SDC, extracted, of every endpoint [format %.1f [worst_hold]] ps"
set_port_min_delay $ports $reference [expr {-$port_hold_margin_ps}]
puts "port_eco: worst hold from the clk inputs [format %.1f [worst_port_hold $ports]] ps with the margin of $port_hold_margin_ps ps, extracted"
