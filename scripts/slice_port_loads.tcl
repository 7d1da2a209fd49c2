# Slice output loads in a routed top

# Take the kit, threads and output folder as every stage does (KIT, THREADS,
# BUILD_DIR), the top's database (TOP_DB), the slice views that it was built
# on (SLICE_VIEWS), the run's name (RUN) and the table's path (TABLE)
set ::env(LEVEL) rte_top
if {![info exists ::env(SDC)]} {
  set ::env(SDC) constraints/rte_top.sdc
}
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]
source [file join $flow top settings.tcl]
source [file join $flow backend.tcl]
set run $::env(RUN)
set table_path $::env(TABLE)

# Read the routed top as its stages do, and write nothing back
load_checkpoint $::env(TOP_DB)
read_clocked_constraints
set_parasitics
set route_top_layer $max_signal_layer
if {[info exists global_route_top_layer]} {
  set route_top_layer $global_route_top_layer
}
set_routing_layers -signal $min_signal_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  stop "$::env(TOP_DB) holds no global routes"
}
estimate_parasitics -global_routing
puts "port loads: read $::env(TOP_DB)"

set block [ord::get_db_block]
set corner [lindex $kit(setup_corners) 0]
set scene [sta::find_scene $corner]

# Slew limit of the top's data pins in the kit's Liberty, less the flow's repair margin
set slew_limit_ps 320.0
set slew_target_ps [expr {$slew_limit_ps * (1 - $slew_margin_percent / 100.0)}]

# Candidate port drivers, weakest first
set candidates {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
set flavour _ASAP7_75t_L

# Read a net's global-route length in um, summed over the routing layers
proc route_length {net} {
  set lengths [grt::route_layer_lengths $net]
  set total 0
  foreach layer [[ord::get_db_tech] getLayers] length $lengths {
    if {$layer ne "" && [$layer getType] eq "ROUTING"} {
      incr total $length
    }
  }
  if {$total == 0} {
    stop "no global route for [$net getName]"
  }
  return [ord::dbu_to_microns $total]
}

# Read the worst slew at a net's loads and output ports, rise or fall, at the setup corner
proc worst_load_slew {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    lappend loads [get_ports [$bterm getName]]
  }
  set worst 0.0
  foreach load $loads {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $load $property])}]
    }
  }
  return $worst
}

# Read a pin's Liberty capacitance
proc pin_capacitance {pin} {
  return [get_property [$pin liberty_port] capacitance]
}

# Tell a repair buffer of the top
#
# The channel buffers of the south slices and the buffers on the top's own
# ports are part of the top's design and end a path.
proc is_repair_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match BUF* [[$inst getMaster] getName]] \
    && ![string match *_channel $name] && ![string match port_buffer_* $name]}]
}

# Find the repair buffers that a net feeds, directly or through each other
proc repair_buffers {net} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![is_repair_buffer $inst]} {
      continue
    }
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[repair_buffers [$output getNet]]
      }
    }
  }
  return $found
}

# Read the longest route from a net through repair buffers to the logic
proc path_length {net} {
  set longest 0.0
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![is_repair_buffer $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set longest [expr {max($longest, [path_length [$output getNet]])}]
      }
    }
  }
  return [expr {[route_length $net] + $longest}]
}

# Measure every output pin of every slice instance
set rows {}
set unused {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rte_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set port [[$iterm getMTerm] getName]
    if {![regexp {^(scan_out|[a-z]+_)} $port -> group]} {
      stop "output $port belongs to no port group"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[[$load getInst] getMaster] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads port
    }
    if {[llength $loads] == 0} {
      lappend unused [$inst getName]/$port
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    set wire_cap [sta::capacitance_sta_ui [$sta_net wire_capacitance $scene max]]
    set load_cap [expr {[sta::capacitance_sta_ui [$sta_net capacitance $scene max]] - $wire_cap}]

    # Leave out the slice's own pin, which its view already counts
    set own_pin [get_pins "[$inst getName]/$port"]
    set load_cap [expr {$load_cap - [pin_capacitance $own_pin]}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend rows [dict create instance [$inst getName] port $port group $group net [$net getName] \
      length [route_length $net] path [path_length $net] wire $wire_cap pins $load_cap \
      slew [worst_load_slew [get_nets -of_objects $own_pin]] loads [lsort -unique $loads] \
      x $pin_x y $pin_y iterm $iterm]
  }
}
puts "port loads: measured [llength $rows] slice outputs, and [llength $unused] drive nothing: $unused"

# Find the worst net of each group by its load, and the longest path
set groups {}
set paths {}
foreach row $rows {
  set group [dict get $row group]
  set load [expr {[dict get $row wire] + [dict get $row pins]}]
  if {![dict exists $groups $group] || $load > [dict get $groups $group load]} {
    dict set groups $group [dict merge $row [dict create load $load count 0]]
  }
  if {[dict get $row path] > [dict get $row length] \
    && (![dict exists $paths $group] || [dict get $row path] > [dict get $paths $group path])} {
    dict set paths $group $row
  }
}
foreach row $rows {
  set group [dict get $row group]
  dict set groups $group count [expr {[dict get $groups $group count] + 1}]
}
dict for {group longest} $paths {
  if {[dict get $longest path] <= [dict get $groups $group length]} {
    dict unset paths $group
  }
}

# Take a buffer out and join its output net to its input net
proc remove_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbNet_destroy $output
}

# Drive a slice pin's net from a buffer on the slice edge at the pin
#
# The buffer takes over the net's routed wire, so each candidate drives the
# top's wire.
proc insert_probe {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster [lindex $::candidates 0]$::flavour]
  set buffer [odb::dbInst_create $block $master port_probe_[incr ::probe_count]]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [[[$iterm getInst] getBBox] yMax]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_probe_${::probe_count}_net]
  $iterm disconnect
  $iterm connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  return [list [$buffer getName] [$net getName]]
}
set probe_count 0

# Probe the worst routed net of each group, and the longest path without the top's repair buffers
#
# With a stronger slice driver the top's repair may leave a long path
# unbuffered, so the driver is sized for that wire too. The router routes
# the joined net again.
global_route -start_incremental
set probes {}
dict for {group worst} $groups {
  if {[dict exists $paths $group] && [dict get $paths $group iterm] eq [dict get $worst iterm]} {
    stop "the worst routed net of $group also leads the longest path, so it cannot be probed both ways"
  }
  dict set probes $group routed [insert_probe [dict get $worst iterm]]
  if {![dict exists $paths $group]} {
    dict set probes $group unbuffered [dict get $probes $group routed]
    continue
  }
  set iterm [dict get $paths $group iterm]
  foreach buffer [repair_buffers [$iterm getNet]] {
    remove_buffer $buffer
  }
  dict set probes $group unbuffered [insert_probe $iterm]
}
global_route -end_incremental
estimate_parasitics -global_routing

# Read each probed wire, and give each buffer the worst input slew that the slice's own repair leaves
set wires {}
dict for {group kinds} $probes {
  dict for {kind probe} $kinds {
    lassign $probe buffer_name net_name
    set sta_net [get_nets $net_name]
    set wire_cap [sta::capacitance_sta_ui [$sta_net wire_capacitance $scene max]]
    set load_cap [expr {[sta::capacitance_sta_ui [$sta_net capacitance $scene max]] - $wire_cap \
      - [pin_capacitance [get_pins $buffer_name/Y]]}]
    dict set wires $group $kind [list [route_length [sta::sta_to_db_net $sta_net]] $wire_cap $load_cap]
    set_assigned_transition -scene $corner $slew_target_ps [get_pins $buffer_name/A]
  }
}

# Read the far-end slew of each candidate and choose the weakest that meets the target on both wires
set far_slews {}
foreach candidate $candidates {
  dict for {group kinds} $probes {
    dict for {kind probe} $kinds {
      lassign $probe buffer_name net_name
      replace_cell $buffer_name $candidate$flavour
      dict set far_slews $group $kind $candidate [worst_load_slew [get_nets $net_name]]
    }
  }
}
set chosen {}
dict for {group kinds} $far_slews {
  dict set chosen $group none
  foreach candidate $candidates {
    if {[dict get $kinds routed $candidate] <= $slew_target_ps && [dict get $kinds unbuffered $candidate] <= $slew_target_ps} {
      dict set chosen $group $candidate
      break
    }
  }
}

# Write the table
set lines {}
lappend lines "Slice output loads in $run, written by scripts/slice_port_loads.tcl"
lappend lines ""
lappend lines "Worst routed net of each group over the four slices, $corner corner"
lappend lines ""
lappend lines [format "%-9s %5s  %-26s %6s %6s %6s %6s %6s  %s" group ports "worst pin" route wire pins load slew "loads of the worst pin"]
lappend lines [format "%-9s %5s  %-26s %6s %6s %6s %6s %6s" "" "" "" um fF fF fF ps]
foreach group [lsort [dict keys $groups]] {
  set worst [dict get $groups $group]
  lappend lines [format "%-9s %5d  %-26s %6.1f %6.2f %6.2f %6.2f %6.1f  %s" \
    $group [dict get $worst count] [dict get $worst instance]/[dict get $worst port] \
    [dict get $worst length] [dict get $worst wire] [dict get $worst pins] \
    [dict get $worst load] [dict get $worst slew] [join [dict get $worst loads] ", "]]
}
lappend lines ""
lappend lines "Paths through the top's repair buffers that are longer than the worst routed net, routed again without the buffers"
lappend lines ""
lappend lines [format "%-9s  %-26s %6s %6s %6s %6s %6s" group pin path route wire pins load]
lappend lines [format "%-9s  %-26s %6s %6s %6s %6s %6s" "" "" um um fF fF fF]
foreach group [lsort [dict keys $groups]] {
  if {![dict exists $paths $group]} {
    lappend lines [format "%-9s  none" $group]
    continue
  }
  set longest [dict get $paths $group]
  lassign [dict get $wires $group unbuffered] length wire_cap load_cap
  lappend lines [format "%-9s  %-26s %6.1f %6.1f %6.2f %6.2f %6.2f" $group \
    [dict get $longest instance]/[dict get $longest port] [dict get $longest path] \
    $length $wire_cap $load_cap [expr {$wire_cap + $load_cap}]]
}
lappend lines ""
lappend lines [format "Far-end slew (ps) driven by each candidate at the slice pin, %.0f ps at its input; target %.0f ps (%.0f ps less %d%%)" \
  $slew_target_ps $slew_target_ps $slew_limit_ps $slew_margin_percent]
lappend lines ""
set header [format "%-9s %-10s" group wire]
foreach candidate $candidates {
  append header [format " %7s" $candidate]
}
lappend lines "$header  chosen"
foreach group [lsort [dict keys $far_slews]] {
  set kinds routed
  if {[dict exists $paths $group]} {
    lappend kinds unbuffered
  }
  foreach kind $kinds {
    set line [format "%-9s %-10s" $group $kind]
    foreach candidate $candidates {
      append line [format " %7.1f" [dict get $far_slews $group $kind $candidate]]
    }
    if {$kind eq "routed"} {
      append line "  [dict get $chosen $group]"
    }
    lappend lines $line
  }
}
set handle [open $table_path w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "port loads: wrote $table_path"

# Write every pin's figures to the reports
set csv_path $reports_dir/slice_port_loads.csv
set handle [open $csv_path w]
puts $handle "instance,port,group,net,route_um,path_um,wire_ff,pins_ff,far_slew_ps,loads"
foreach row $rows {
  puts $handle [format "%s,%s,%s,%s,%.2f,%.2f,%.3f,%.3f,%.1f,%s" [dict get $row instance] [dict get $row port] \
    [dict get $row group] [dict get $row net] [dict get $row length] [dict get $row path] [dict get $row wire] \
    [dict get $row pins] [dict get $row slew] [join [dict get $row loads] " "]]
}
close $handle
puts "port loads: wrote $csv_path"
