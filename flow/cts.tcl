# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_checkpoint $build_dir/place.odb
read_constraints
set_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
file delete -force $reports_dir/slack.txt

# Take the SRAM clock pins off the clock net
#
# The tree builder gives macros a tree of their own, which clocked SRAMs up to
# 150 ps before their flops. Build the register tree alone and hang each SRAM
# on it afterwards. A hardened block stays on the clock net, and the tree
# builder balances it by the insertion delay that its timing view gives.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit(macros)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      puts "clock: took [$inst getName]/[[$iterm getMTerm] getName] off [[$iterm getNet] getName]"
      $iterm disconnect
    }
  }
}

# Build the register tree
#
# Only the root net gets the double-spacing rule. By default 1,033 of the
# 2,789 clock nets carried it, down to the inputs of the 512 link gates, and
# the first detailed route left 21,138 violations in the crowded lower layers.
set tree_options {}
if {[info exists cts_options]} {
  set tree_options $cts_options
}
clock_tree_synthesis \
  -root_buf $kit(cts_root) \
  -buf_list $kit(cts_buffers) \
  -sink_clustering_enable \
  -apply_ndr root_only \
  -repair_clock_nets \
  {*}$tree_options

# Drive each clock gate's flops straight from the gate
#
# The tree builder hangs two BUFx12f under every gate, 1,024 buffers for the
# link entries' nine flops each, in the densest part of the slice. Without
# them the gate drives its own flops at about the same arrival, since the
# gate's output then slows by what the buffers added.
set tree_masters [concat $kit(cts_buffers) [list $kit(cts_root)]]
proc tree_below {net tree_masters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $tree_masters} {
      lappend found $inst
      lappend found {*}[tree_below [[$inst findITerm Y] getNet] $tree_masters]
    }
  }
  return $found
}
#
# Only a gate with few flops is driven so. In the fourth top back end a
# register block's gate lost its tree below 146 flops, which then saw 268 ps
# of clock slew. A gate that keeps its flops directly is swapped for the
# stronger ICGx4: an ICGx1 gave its nine flops 119 ps of slew against the
# 60 ps limit, and ICGx4's table gives about 30 ps at that load.
set direct_flop_limit 16
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
proc flops_below {net tree_masters} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $tree_masters} {
      incr count [flops_below [[$inst findITerm Y] getNet] $tree_masters]
    } elseif {[$iterm isClocked]} {
      incr count
    }
  }
  return $count
}
set dropped_buffers 0
set dropped_loads 0
set kept_trees 0
set strengthened 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[flops_below $gated_net $tree_masters] > $direct_flop_limit} {
    incr kept_trees
    continue
  }
  if {[$gate getMaster] ne $strong_gate} {
    $gate swapMaster $strong_gate
    incr strengthened
  }
  foreach buffer [tree_below $gated_net $tree_masters] {
    set buffer_net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $gated_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr dropped_buffers
  }
  foreach iterm [$gated_net getITerms] {
    if {[string match clkload* [[$iterm getInst] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr dropped_loads
    }
  }
}
puts "clock: removed $dropped_buffers tree buffers and $dropped_loads dummy loads below the clock gates"
puts "clock: swapped $strengthened clock gates for [$strong_gate getName]; $kept_trees gates with more than $direct_flop_limit flops keep their trees"

# Keep the double-spacing rule on the clock port's own tree
#
# The tree builder takes each clock gate's output as the root of a tree of
# its own, so -apply_ndr root_only gave the rule to all 512 link gates'
# outputs too. In the fifth slice back end those outputs ran on M2 and M3 in
# the densest part of the slice, and 478 of the 1,911 violations that the
# detailed router left involved a clock net, most of them a gate's output.
set cleared_rules 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net ne "NULL" && [$gated_net getNonDefaultRule] ne "NULL"} {
    $gated_net setNonDefaultRule NULL
    incr cleared_rules
  }
}
puts "clock: took the non-default rule off $cleared_rules clock gate outputs"

# Tell whether a clock net comes from the clock port through tree buffers alone
#
# Leaves behind a link entry's clock gate also reach register clock pins, and
# an SRAM hung on one of them would only be clocked when that entry is written.
proc is_free_running {net tree_masters} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ni $tree_masters} {
      return 0
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return 0
    }
    return [is_free_running $input $tree_masters]
  }
  return 0
}

# Find the free-running leaf nets: tree buffer outputs that reach register clock pins
set leaves {}
set gated_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_masters} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
      if {[is_free_running $net $tree_masters]} {
        lassign [$output getAvgXY] found x y
        lappend leaves [list $net $x $y]
      } else {
        incr gated_leaves
      }
      break
    }
  }
}
if {[llength $leaves] == 0} {
  stop "the tree has no free-running leaf net"
}
puts "clock: [llength $leaves] free-running leaf nets, $gated_leaves behind clock gates left out"

# Hang each SRAM clock pin on the nearest leaf
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock: hung %s/%s on %s, %.1f um from its driver" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Time with the built tree
read_clocked_constraints
check_constraints
estimate_parasitics -placement

# Drive each hardened block's clock pin from a buffer beside it
#
# A block's clock pin carries its own 124 um net to its root buffers, 18 fF
# in its view. The tree builder drove the two south slices' pins from one
# buffer in the channel between the north slices, over about 170 um each,
# and they read 570 ps of slew at TT against the 60 ps limit.
set block_buffer_master [[ord::get_db] findMaster $kit(cts_root)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $kit(macros)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set outward [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    set sides [list \
      [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $outward}] $pin_y] \
      [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $outward}] $pin_y] \
      [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $outward}]] \
      [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $outward}]]]
    set location [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
    set name "[$inst getName]_[[$iterm getMTerm] getName]_buffer"
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$kit(cts_root)] 0] -load_pins $pin \
      -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}] \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    puts [format "clock: drove %s/%s from %s at (%.1f, %.1f)" [$inst getName] [[$iterm getMTerm] getName] \
      [[[[$iterm getNet] getFirstOutput] getInst] getName] {*}[lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}]]
  }
}
estimate_parasitics -placement

# Bring the register tree and the hardened blocks' flops together
#
# The tree builder balances a block's clock pin against the register tree by
# the max_clock_tree_path of the block's view, with delay buffers. In the
# fourth top back end it put 17 of them ahead of the register tree's root and
# up to 9 ahead of the slices: the top's registers were clocked at a mean of
# 622 ps at SS and the slices' flops at 420 to 580 ps, and hold from the
# slices into the top failed by 89 ps. A slice's output flops sit at the late
# end of its tree, so each block's flops are taken as its pin's arrival plus
# that insertion. At the slow corner, the latest group (the registers' mean,
# or one block) loses the delay buffer nearest to it while it and every other
# group behind that buffer lie more than half a buffer past the earliest.
set setup_corner [lindex $kit(setup_corners) 0]
proc view_insertion {master corner} {
  foreach path $::kit(libs,$corner) {
    if {[file extension $path] ne ".lib"} {
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp "cell \\(\"$master\"\\)" $text]} {
      continue
    }
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);} $text all rise fall]} {
      stop "no max_clock_tree_path for $master in $path"
    }
    return [expr {($rise + $fall) / 2.0}]
  }
  stop "no view of $master at $corner"
}
proc clock_pins_below {net tree_masters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $tree_masters || [string match ICG* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[clock_pins_below $output $tree_masters]
      }
    } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    lappend path $inst
    set net [[$inst getFirstInput] getNet]
  }
  return $path
}
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set net [[[[$net getFirstOutput] getInst] getFirstInput] getNet]
  }
  return $net
}
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set sinks [dict create]
set insertions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $kit(macros)} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        dict set sinks [$inst getName] $iterm
        dict set insertions [$inst getName] [view_insertion [[$inst getMaster] getName] $setup_corner]
      }
    }
  }
}
if {[dict size $sinks] > 0} {
  set block_source [clock_source [lindex [dict values $sinks] 0]]
  set tree_root ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_* [$inst getName]] && [clock_source [$inst getFirstInput]] eq $block_source} {
      set tree_root $inst
    }
  }
  if {$tree_root eq ""} {
    stop "found no register tree root on the blocks' clock"
  }
  set register_pins [clock_pins_below [[$tree_root getFirstOutput] getNet] $tree_masters]
  dict set sinks registers [$tree_root getFirstInput]
  set buffer_delay 0
  dict for {name iterm} $sinks {
    foreach inst [clock_path $iterm] {
      if {$buffer_delay == 0 && [string match delaybuf_* [$inst getName]]} {
        set buffer_delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      }
    }
  }
  set removed 0
  while {1} {
    set arrivals [dict create]
    dict for {name iterm} $sinks {
      if {$name eq "registers"} {
        set sum 0.0
        foreach pin $register_pins {
          set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        dict set arrivals $name [expr {$sum / [llength $register_pins]}]
      } else {
        dict set arrivals $name [expr {[pin_arrival $iterm] + [dict get $insertions $name]}]
      }
    }
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set line {}
    dict for {name arrival} $arrivals {
      lappend line [format "%s %.1f" $name $arrival]
    }
    puts "clock: at $setup_corner [join $line {, }] ps"

    # Find the latest group whose nearest delay buffer drives only late groups
    set nearest ""
    foreach {name arrival} [lsort -stride 2 -index 1 -real -decreasing $arrivals] {
      if {$arrival - $earliest <= $buffer_delay / 2.0} {
        break
      }
      set candidate ""
      foreach inst [clock_path [dict get $sinks $name]] {
        if {[string match delaybuf_* [$inst getName]]} {
          set candidate $inst
          break
        }
      }
      if {$candidate eq ""} {
        continue
      }
      set behind_late 1
      dict for {other iterm} $sinks {
        if {$candidate in [clock_path $iterm] && [dict get $arrivals $other] - $earliest <= $buffer_delay / 2.0} {
          set behind_late 0
        }
      }
      if {$behind_late} {
        set nearest $candidate
        break
      }
    }
    if {$nearest eq ""} {
      break
    }

    # Take it off
    set input_net [[$nearest findITerm A] getNet]
    set output_net [[$nearest findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $nearest} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $nearest
    odb::dbNet_destroy $output_net
    incr removed
    estimate_parasitics -placement
  }
  puts "clock: took $removed delay buffers off the tree"
}
report_corners cts_tree

# Legalize the tree buffers
detailed_placement {*}$legalize_options
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_stage_timing cts
connect_supplies

# Legalize the repair
detailed_placement {*}$legalize_options
optimize_mirroring
set placement_messages ""
set placement_failed [catch {tee -variable placement_messages -quiet {check_placement -verbose}} placement_error]
if {$placement_failed} {
  puts $placement_messages
  stop "check_placement failed: $placement_error"
}
puts "placement: check_placement is clean"

# Report timing after repair
estimate_parasitics -placement
report_corners cts
set timing_report $reports_dir/cts_timing.txt
tee -file $timing_report -quiet {report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}}
tee -file $timing_report -append -quiet {report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded}
tee -file $timing_report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Report insertion delay and skew at each corner
set clock_report $reports_dir/cts_clock.txt
file delete -force $clock_report
foreach corner [lsort -unique [concat $kit(setup_corners) $kit(hold_corners)]] {
  tee -file $clock_report -append [list report_clock_latency -scenes $corner]
  tee -file $clock_report -append [list report_clock_skew -setup -scenes $corner]
}
report_cts -out_file $reports_dir/cts_tree.txt

save_checkpoint cts
