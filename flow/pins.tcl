# Pin placement

source [file join [file dirname [info script]] setup.tcl]
read_db $work/2_1_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc figure {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}

proc bits {name msb lsb} {
  set names {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Tracks lie on the base revision's grid in both revisions: met2 at x = 0.23 + 0.46 k and met3
# at y = 0.34 + 0.68 k. Pins go on every other track (west, east) or every fourth (north, south).
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set pin_depth 1.0

# Pins of a west or east edge, listed from north to south and centred on y_centre.
proc pin_column {names x y_centre} {
  global pin_depth
  set pitch [expr {2 * 0.68}]
  set y [on_track [expr {$y_centre + ([llength $names] - 1) * $pitch / 2}] 0.34 0.68]
  foreach name $names {
    place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size [list $pin_depth 0.3]
    set y [expr {$y - $pitch}]
  }
}

# Pins of a north or south edge, listed from west to east and centred on x_centre.
proc pin_row {names y x_centre} {
  global pin_depth
  set pitch [expr {4 * 0.46}]
  set x [on_track [expr {$x_centre - ([llength $names] - 1) * $pitch / 2}] 0.23 0.46]
  foreach name $names {
    place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size [list 0.14 $pin_depth]
    set x [expr {$x + $pitch}]
  }
}

# The west and east pins sit in the part of the central channel that the cut keeps, so their
# coordinates are the same in both revisions.
set channel_centre [expr {([figure xcor_channel_bottom] + [figure xcor_channel_top]) / 2}]
set middle_centre [expr {([figure xcor_middle_left] + [figure xcor_middle_right]) / 2}]

# west: station streams, clock and reset
set west [concat [bits sta_a_data 7 0] sta_a_valid clk rst_n sta_b_valid [bits sta_b_data 7 0]]
pin_column $west [expr {$die_x0 + $pin_depth / 2}] $channel_centre

# east: aligned pairs and readout stream
set east [concat [bits pair_a_data 7 0] [bits pair_b_data 7 0] pair_valid \
  ro_tvalid ro_tlast ro_tready [bits ro_tdata 31 0]]
pin_column $east [expr {$die_x1 - $pin_depth / 2}] $channel_centre

# north: delay-model port, over the NCO and tracker
set north [concat [bits dm_data 31 0] dm_valid dm_ready]
pin_row $north [expr {$die_y1 - $pin_depth / 2}] $middle_centre

# south: register ring, test and scan; these move up with the edge in the cut
set south [concat ring_clk ring_rst_n [bits ring_in_data 7 0] ring_in_valid \
  [bits ring_out_data 7 0] ring_out_valid test_mode scan_en [bits scan_in 8 0] [bits scan_out 8 0]]
pin_row $south [expr {$die_y0 + $pin_depth / 2}] $middle_centre

# every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a pin: $missing"
}

write_db $work/2_2_pins.odb
