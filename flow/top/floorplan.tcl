# Top floorplan

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] .. pins.tcl]

# Read the netlist and constraints
read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Round up to a grid, in database units
#
# Macro and slice origins sit on 0.432 um in x, a multiple of the site
# (0.054) and of the M3 and M5 pitches, and on 2.16 um in y, a multiple of
# two rows and of the M4 pitch, so that the slices' pins and the banks' pins
# lie on the top's tracks and rows end flush with every macro.
set x_grid [expr {round(0.432 * $dbu)}]
set y_grid [expr {round(2.16 * $dbu)}]
proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}
proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the slices and egress banks by master
set slices {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rte_slice {
      lappend slices [$inst getName]
    }
    fakeram_256x128 {
      lappend banks [$inst getName]
    }
  }
}
set slices [lsort -dictionary $slices]
set banks [lsort -dictionary $banks]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3} || [llength $banks] != 2} {
  stop "expected u_slice0 to u_slice3 and two fakeram_256x128, found '$slices' and '$banks'"
}
set slice_master [$db findMaster rte_slice]
set bank_master [$db findMaster fakeram_256x128]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# Size the outline from the slice array and the band
set margin [snap_up [to_dbu $core_margin] $y_grid]
set channel_x [snap_up [to_dbu $slice_channel] $x_grid]
set channel_y [snap_up [to_dbu $slice_channel] $y_grid]
set east_x [snap_up [expr {$slice_width + $channel_x}] $x_grid]
set south_y $margin
set north_y [snap_up [expr {$south_y + $slice_height + $channel_y}] $y_grid]
set band_y [expr {$north_y + $slice_height}]
set core_top [expr {$band_y + [snap_up [to_dbu $band_height] $y_grid]}]
set die_width [expr {$east_x + $slice_width}]
set die_height [expr {$core_top + $margin}]
if {$east_x - $slice_width > [to_dbu 12.0] || $north_y - $south_y - $slice_height > [to_dbu 12.0]} {
  stop "a channel between slices exceeds 12 um"
}
puts [format "outline: %.3f x %.3f um, channels %.3f and %.3f um, band %.3f um" \
  [to_um $die_width] [to_um $die_height] [to_um [expr {$east_x - $slice_width}]] \
  [to_um [expr {$north_y - $south_y - $slice_height}]] [to_um [expr {$core_top - $band_y}]]]

# Build the core and rows
initialize_floorplan \
  -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
  -core_area [list 0 [to_um $south_y] [to_um $die_width] [to_um $core_top]] \
  -site $kit(site)
source $kit(tracks)

# Place the slices as a 2 x 2 array in the south
set slice_origins [dict create \
  u_slice0 [list 0 $south_y] \
  u_slice1 [list $east_x $south_y] \
  u_slice2 [list 0 $north_y] \
  u_slice3 [list $east_x $north_y]]
dict for {name origin} $slice_origins {
  lassign $origin x y
  place_macro -macro_name $name -location [list [to_um $x] [to_um $y]] -orientation R0
}

# Close the margins that the slice abstract leaves open below M7 along the die's edges
#
# The abstract obstructs the slice's core only, so strips 1.08 um wide on its
# west and east sides and 2.05 um high at its south side stay open on M1 to
# M6. In the fourth top back end the global router ran nets from the channel
# to the band up the strips along the die's west edge on M3, up to 157 um,
# and the buffers at their ends read up to 0.591 ns of slew once extracted.
# The strips beside the channels stay open: closed too, they took a fifth of
# the channels' tracks, and global routing went on past 17 extra passes
# against 3 in the fourth run.
set slice_strips 0
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered {}
  foreach box [$slice_master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      if {$covered eq ""} {
        set covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $covered x1 y1 x2 y2
        set covered [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
  if {$covered eq ""} {
    continue
  }
  lassign $covered x1 y1 x2 y2
  set strips [list \
    west [list 0 0 $x1 $slice_height] \
    east [list $x2 0 $slice_width $slice_height] \
    south [list $x1 0 $x2 $y1] \
    north [list $x1 $y2 $x2 $slice_height]]
  foreach name $slices {
    lassign [[$block findInst $name] getOrigin] origin_x origin_y
    foreach {side strip} $strips {
      lassign $strip low_x low_y high_x high_y
      set low_x [expr {$origin_x + $low_x}]
      set high_x [expr {$origin_x + $high_x}]
      set low_y [expr {$origin_y + $low_y}]
      set high_y [expr {$origin_y + $high_y}]
      set on_edge [dict get [dict create west [expr {$low_x == 0}] east [expr {$high_x == $die_width}] \
        south [expr {$low_y == $south_y}] north 0] $side]
      if {$high_x <= $low_x || $high_y <= $low_y || !$on_edge} {
        continue
      }
      odb::dbObstruction_create $block $layer $low_x $low_y $high_x $high_y
      incr slice_strips
    }
  }
}
puts "slices: closed $slice_strips open margins of the slice abstract along the die's edges to routing"

# Keep the placer's logic out of the channels
#
# Filled with logic, the channel between u_slice2 and u_slice3 overflowed on
# M2 and M3 at global route. Soft blockages bind global placement only, so
# the channel buffers below and the repair buffers can still be legalized in
# the channels.
set west_channel_box [list [to_um $slice_width] [to_um $south_y] [to_um $east_x] [to_um $band_y]]
set south_channel_box [list 0 [to_um [expr {$south_y + $slice_height}]] [to_um $die_width] [to_um $north_y]]
foreach box [list $west_channel_box $south_channel_box] {
  create_blockage -region $box -soft
  puts [format "channel: soft placement blockage at (%.3f, %.3f) (%.3f, %.3f)" {*}$box]
}

# Size the monitor keep-out at the north-east corner
set outline_area [expr {double($die_width) * $die_height}]
set keepout_side [expr {round(sqrt($keepout_share * $outline_area) / $x_grid) * $x_grid}]
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
if {$keepout_y <= $band_y} {
  stop "the keep-out reaches below the band"
}
puts [format "keep-out: %.3f um square at (%.3f, %.3f), %.2f%% of the outline" \
  [to_um $keepout_side] [to_um $keepout_x] [to_um $keepout_y] \
  [expr {100.0 * $keepout_side * $keepout_side / $outline_area}]]

# Stand the egress banks upright at the west end of the band
#
# The west bank is mirrored so that the two banks face each other across
# one channel, which holds their shared write word, address and read mux.
# The pin channel to the west edge lets the sch_ and pe_ pins on M4 reach
# over the banks on M5 and M6, which the banks leave free.
set bank_y [snap_down [expr {$core_top - $bank_height}] $y_grid]
set west_bank_x [snap_up [to_dbu $bank_pin_channel] $x_grid]
set east_bank_x [snap_up [expr {$west_bank_x + $bank_width + [to_dbu $bank_channel]}] $x_grid]
if {$bank_y < $band_y + [to_dbu $macro_halo]} {
  stop "the egress banks do not fit in the band"
}
lassign $banks west_bank east_bank
place_macro -macro_name $west_bank -location [list [to_um $west_bank_x] [to_um $bank_y]] -orientation MY
place_macro -macro_name $east_bank -location [list [to_um $east_bank_x] [to_um $bank_y]] -orientation R0

# Check the macros: inside the die, on the manufacturing grid, on the pin tracks, no overlap
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set placed {}
foreach name [concat $slices $banks] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width || [$box yMax] > $die_height} {
    stop "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    stop "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] % $x_grid != 0 || [$box yMin] % round(0.048 * $dbu) != 0} {
    stop "macro $name is off the pin tracks"
  }
  foreach other $placed {
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      stop "macros $name and $other overlap"
    }
  }
  lappend placed $name
  $inst setPlacementStatus FIRM
  puts [format "macro: %s (%s) %s at %.3f %.3f" $name [[$inst getMaster] getName] [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]]]
}

# End the rows at the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_x - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
  }
}

# Keep cells and routing below M6 out of the keep-out
set keepout_blockage [odb::dbBlockage_create $block $keepout_x $keepout_y $die_width $die_height]
foreach layer_name $keepout_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $keepout_x $keepout_y $die_width $die_height
}

# Insert taps and cut rows around the slices and banks
tapcell \
  -distance 25 \
  -tapcell_master $kit(tap_cell) \
  -endcap_master $kit(tap_cell) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Buffer the south slices' ports in the channel above their pins
#
# A port of u_slice0 or u_slice1 reaches the band over the north slice on M7,
# about 150 um that the slice's own output flop cannot drive within the slew
# limit, and the router can reach a pin on the slice's edge only from the
# channel. Each port gets a buffer in the channel right above its pin, fixed
# there so that global placement cannot pull it into the band; the long wire
# then runs between the band and the buffer. The clock waits for its tree and
# the scan enable for its own. The buffers are packed, a site apart, into the
# free sites of the channel rows outside the slices' halo, whose rails the
# grid leaves unconnected.
set channel_buffer [$db findMaster $channel_buffer_master]
set buffer_width [$channel_buffer getWidth]
set channel_bottom [expr {$south_y + $slice_height + [to_dbu $macro_halo]}]
set channel_top [expr {$north_y - [to_dbu $macro_halo]}]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
    lappend channel_rows $row
  }
}
if {[llength $channel_rows] == 0} {
  stop "no rows in the channel between the south and north slices"
}

# Record the taps and endcaps that each channel row already holds
set site_width [[[lindex $channel_rows 0] getSite] getWidth]
foreach row $channel_rows {
  set taken($row) {}
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $channel_rows {
    if {[[$row getBBox] yMin] == [$box yMin]} {
      lappend taken($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the first free site at or after x in a row, or nothing
proc free_site {row x width} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  foreach interval [lsort -integer -index 0 $::taken($row)] {
    lassign $interval low high
    if {$x < $high && $x + $width > $low} {
      set x $high
    }
  }
  if {$x + $width > [$box xMax]} {
    return ""
  }
  return $x
}

set channel_buffers 0
foreach slice_name {u_slice0 u_slice1} {
  set slice [$block findInst $slice_name]
  set ports {}
  foreach iterm [$slice getITerms] {
    set port_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && $port_name ni {clk scan_en}} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend ports [list $pin_x $iterm]
    }
  }
  foreach item [lsort -integer -index 0 $ports] {
    lassign $item pin_x iterm

    # Choose the row whose first free site lies nearest the pin
    set best_row ""
    set best_x ""
    foreach row $channel_rows {
      set x [free_site $row [expr {$pin_x - $buffer_width / 2}] $buffer_width]
      if {$x ne "" && ($best_x eq "" || $x < $best_x)} {
        set best_row $row
        set best_x $x
      }
    }
    if {$best_row eq ""} {
      stop "no free site in the channel for the buffer of $slice_name/[[$iterm getMTerm] getName]"
    }
    lappend taken($best_row) [list [expr {$best_x - $site_width}] [expr {$best_x + $buffer_width + $site_width}]]

    # Split the net at the pin and place the buffer
    set net [$iterm getNet]
    set name "${slice_name}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_channel"
    set buffer [odb::dbInst_create $block $channel_buffer $name]
    set pin_net [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    if {[$iterm isOutputSignal]} {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $pin_net
    }
    $buffer setOrient [$best_row getOrient]
    $buffer setLocation $best_x [[$best_row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    incr channel_buffers
  }
}
puts "channel: $channel_buffers port buffers ($channel_buffer_master) fixed in the channel above u_slice0 and u_slice1"

# Place the pins in the order of the pin-order file
set pin_order [read_pin_order [file join [file dirname [info script]] pin_order.txt]]
check_pin_order $pin_order {west east north}
set order_file [open $reports_dir/pin_order.txt w]

# Place the scheduler and packet engine pins in the band
place_pin_side $pin_order west [expr {[to_um $band_y] + $macro_halo}] [expr {[to_um $core_top] - $macro_halo}] $order_file

# Place the ACK/NACK pins between u_slice3 and the keep-out
place_pin_side $pin_order east [expr {[to_um $band_y] + 0.3}] [expr {[to_um $keepout_y] - 0.3}] $order_file

# Place the north pins between the banks and the keep-out
place_pin_side $pin_order north [expr {[to_um [expr {$east_bank_x + $bank_width}]] + $macro_halo}] \
  [expr {[to_um $keepout_x] - $macro_halo}] $order_file
close $order_file

# Replace the top's own flops by scan flops before the first placement
scan_replace scan_en

# Report
report_design_area
save_checkpoint floorplan
