# Slice floorplan

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. pins.tcl]

# Read the netlist and constraints
read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $level
set_dont_use $kit(dont_use)
read_constraints
check_constraints

# Build the core and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $kit(site)
source $kit(tracks)

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by master
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend banks [$inst getName]
    }
    fakeram_256x64 {
      lappend tables [$inst getName]
    }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2 || [llength $tables] != 1} {
  stop "expected two fakeram_256x128 and one fakeram_256x64, found [llength $banks] and [llength $tables]"
}
lassign $banks bank0 bank1
set table [lindex $tables 0]

# Place bank 0 and the context table in a column on the east edge, pins
# facing west. The banks stand on the first M4 track (0.048 um) at or above
# the core's south edge, so that their pins lie on the tracks; the context
# table ends on the last track at or below the core's north edge.
set master_width 16.72
set table_height 42.0
set m4_pitch 0.048
set bank_bottom [expr {ceil($core_bottom / $m4_pitch - 1e-6) * $m4_pitch}]
set table_bottom [expr {floor(($core_top - $table_height) / $m4_pitch + 1e-6) * $m4_pitch}]
place_macro -macro_name $bank0 -location [list [expr {$core_right - $master_width}] $bank_bottom] -orientation R0
place_macro -macro_name $table -location [list [expr {$core_right - $master_width}] $table_bottom] -orientation R0

# Place bank 1 on the west edge, mirrored so that its pins face east
place_macro -macro_name $bank1 -location [list $core_left $bank_bottom] -orientation MY

# Check the macros: inside the core, on the grid, pins on M4 tracks, no overlap
set placed {}
foreach name [list $bank0 $bank1 $table] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stop "macro $name lies outside the core"
  }
  set grid [expr {round(0.001 * $dbu)}]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    stop "macro $name is off the manufacturing grid"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    stop "macro $name has its pins off the M4 tracks"
  }
  foreach other $placed {
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      stop "macros $name and $other overlap"
    }
  }
  lappend placed $name
  $inst setPlacementStatus FIRM
  puts "macro: $name ([[$inst getMaster] getName]) [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# Insert taps and cut rows around the macros
tapcell \
  -distance 25 \
  -tapcell_master $kit(tap_cell) \
  -endcap_master $kit(tap_cell) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Place the pins in the order of the pin-order file
set pin_order [read_pin_order [file join [file dirname [info script]] pin_order.txt]]
check_pin_order $pin_order north
set order_file [open $reports_dir/pin_order.txt w]
place_pin_side $pin_order north [expr {$core_left + 2.0}] [expr {$core_right - 2.0}] $order_file
close $order_file

# Replace flops by scan flops before the first placement
scan_replace scan_en

# Report
report_design_area
save_checkpoint floorplan
