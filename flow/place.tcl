# Global placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_checkpoint $build_dir/pdn.odb
read_constraints
check_constraints

# Bound the fanout that the placement repairs leave, where the level's settings ask
if {[info exists placement_max_fanout]} {
  set_max_fanout $placement_max_fanout [current_design]
}
set_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Give each load of a constant its own tie cell, which placement puts beside it
#
# Synthesis maps every constant to one tie cell. In slice back end 8 one
# such net reached 66 SRAM write-data pins and read 758 ps of slew at SS.
foreach tie [list $kit(tie_high) $kit(tie_low)] {
  lassign $tie cell pin
  repair_tie_fanout */$cell/$pin
}

# Place globally, driven by timing and by the global router's congestion
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
scan_stitch $scan_chains $scan_chain_limit $reports_dir/scan_chains.txt
buffer_scan_enable scan_en $scan_enable_tile $scan_enable_group

# Put a buffer between every port and the logic
#
# Sign-off wants a buffer or inverter on each digital port. Most ports meet
# one already, but in the fifth slice back end rst_n met a NAND and the reset
# synchronizers, and rpl_credit met an AND, with nothing between. A clock
# port keeps its net for the tree builder. The buffers are not marked
# dont-touch: the repairs do not remove a buffer on a port net, and hold
# repair stopped with RSZ-3009 on a port whose only load was a dont-touch
# buffer.
#
# An output port also gets a buffer of its own when its driver feeds other
# cells. Synthesis drives rpl_ctx[k] through a buffer from blk_clr_ctx[k],
# and in the sixth slice back end an INVx1 drove both that buffer and the
# blk_clr_ctx[4] port wire, whose slew reached 0.376 ns against 0.32 ns.
#
# A level whose settings size its output drivers gives every output port a
# buffer of the size set for its group, at the pin. A buffer that drives
# only the port already is resized and moved there instead.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  set sized {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set master [$db findMaster [lindex $::kit(buffer) 0]]
    set output_master ""
    if {[$bterm getIoType] eq "OUTPUT"} {
      set output_master [output_port_buffer [$bterm getName]]
    }
    set clocked 0
    set bare 0
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked]} {
        set clocked 1
      }
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[$bterm getIoType] eq "OUTPUT" && $loads > 0} {
      set bare 1
    }
    if {$clocked || [llength [$net getITerms]] == 0} {
      continue
    }

    # Resize and move a buffer that drives only this output
    if {$output_master ne "" && $loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      $driver swapMaster [$db findMaster $output_master]
      place_at_pin $driver $bterm
      lappend sized [$bterm getName]
      continue
    }
    if {$output_master ne ""} {
      set master [$db findMaster $output_master]
    } elseif {!$bare} {
      continue
    }

    # Split the net at the port with a new buffer
    set name "port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    place_at_pin $buffer $bterm
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lappend added [$bterm getName]
  }
  puts "ports: added a buffer on [llength $added] ports: [lrange $added 0 19]"
  puts "ports: resized and moved the buffer of [llength $sized] ports: [lrange $sized 0 19]"
}

# Find the buffer that the level's settings give an output port, if any
proc output_port_buffer {port} {
  if {![info exists ::output_port_buffers]} {
    return ""
  }
  foreach {pattern cell} $::output_port_buffers {
    if {[string match $pattern $port]} {
      return $cell
    }
  }
  return ""
}

# Place a cell on the core edge nearest a port's pin
proc place_at_pin {inst bterm} {
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
buffer_bare_ports
connect_supplies
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
set wns [worst_slack -max]
puts [format "timing: WNS %.1f ps, TNS %.1f ps at ss after global placement; floorplan margin %d ps leaves WNS %.1f ps" \
  $wns [total_negative_slack -max] [margin floorplan] [expr {$wns - [margin floorplan]}]]

save_checkpoint place_global
