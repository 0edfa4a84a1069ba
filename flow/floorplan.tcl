# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(XCOR_NETLIST_DB)
set block [ord::get_db_block]

# measured cell area
# The stitched netlist's cells, before taps, fill or later buffers
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
}

# macros
set delays [macros_of $delay_master]
set banks [macros_of $bank_master]
if {[llength $delays] != 4 || [llength $banks] != 4} {
  error "expected four $delay_master and four $bank_master, found [llength $delays] and [llength $banks]"
}
set delay_width [microns [[[lindex $delays 0] getMaster] getWidth]]
set delay_height [microns [[[lindex $delays 0] getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# grid and margins
set row 2.72
set site 0.46
set x_grid 4.6
set margin_x 4.6
set margin_y 5.44
set halo 20.0
# core edge to a macro row: the halo and eight rows for the port that faces the edge
set edge [expr {16 * $row}]
set side_gap 41.4
set column_channel 60.0
set channel_min 60.0
set middle_min 200.0
set util_limit 0.43
set cut_util_limit 0.48
set aspect 2.5

# outline
# Size the core from the measured cell area at 43% of the free area (core less macros and
# halos), then take a full-width strip of whole rows from the south edge for the cut revision,
# covering a tenth of the base free area. The height is set by the west cluster: two delay
# macros, the rows along both core edges, and a central channel that holds the strip too, so
# that the cut's channel keeps channel_min. Whole rows make the strip a little over a tenth,
# so the width is also held to the cut's 48%, which can need more than the base's 43%.
proc ring_area {width height margin} {
  return [expr {($width + 2 * $margin) * ($height + 2 * $margin) - $width * $height}]
}
set macro_area [expr {4 * $delay_width * $delay_height + 4 * $bank_width * $bank_height}]
set halo_area [expr {4 * [ring_area $delay_width $delay_height $halo] + 4 * [ring_area $bank_width $bank_height $halo]}]
set core_needed [expr {$cell_area / $util_limit + $macro_area + $halo_area}]
set width_min [expr {2 * $side_gap + 2 * $delay_width + 2 * $bank_width + 2 * $column_channel + $middle_min}]
set strip_rows 0
for {set pass 0} {$pass < 10} {incr pass} {
  set stack [expr {2 * ceil(($edge + $delay_height) / $row) * $row + $channel_min + $strip_rows * $row}]
  set height [expr {max($stack, sqrt($core_needed / $aspect))}]
  set height [expr {ceil($height / $row - 1e-9) * $row}]
  set cut_needed [expr {$cell_area / $cut_util_limit + $macro_area + $halo_area}]
  set width [expr {max($core_needed / $height, $cut_needed / ($height - $strip_rows * $row), $width_min)}]
  set width [expr {ceil($width / $x_grid - 1e-9) * $x_grid}]
  set free [expr {$width * $height - $macro_area - $halo_area}]
  set rows_needed [expr {int(ceil(0.1 * $free / ($width * $row) - 1e-9))}]
  if {$rows_needed == $strip_rows} break
  set strip_rows $rows_needed
}
set strip [expr {$strip_rows * $row}]
set cut_free [expr {$free - $strip * $width}]
set util_base [expr {$cell_area / $free}]
set util_cut [expr {$cell_area / $cut_free}]
puts [format "cells: %d, %.1f um2" $cell_count $cell_area]
puts [format "core %.2f x %.2f um, aspect %.2f, macros %.0f um2, halos %.0f um2" \
  $width $height [expr {$width / $height}] $macro_area $halo_area]
puts [format "base: free %.0f um2, utilization %.2f%%" $free [expr {100 * $util_base}]]
puts [format "cut: strip %d rows (%.2f um, %.0f um2 = %.1f%% of base free), free %.0f um2, utilization %.2f%%" \
  $strip_rows $strip [expr {$strip * $width}] [expr {100 * $strip * $width / $free}] $cut_free [expr {100 * $util_cut}]]
if {$util_base > $util_limit || $util_cut > $cut_util_limit} {
  error "utilization over its limit"
}

# die and core, in the base revision's frame
set shift [expr {$revision eq "cut" ? $strip : 0.0}]
set core_x0 $margin_x
set core_y0 [expr {$margin_y + $shift}]
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
# After an odd number of rows the base grid's next row is flipped, so the cut starts flipped too
# and its rails land where the base revision has them.
set flip {}
if {$revision eq "cut" && $strip_rows % 2} {
  set flip [list -flip_sites unithd]
}
initialize_floorplan -site unithd {*}$flip \
  -die_area [list 0 $shift $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
# make_tracks counts offsets from the die's lower edge, which the cut moves up by the strip,
# so every y offset is taken back by the strip to keep the tracks on the base grid.
proc tracks {layer x_offset x_pitch y_offset y_pitch} {
  global shift
  set y_offset [expr {fmod($y_offset - fmod($shift, $y_pitch) + $y_pitch, $y_pitch)}]
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
tracks li1 0.23 0.46 0.17 0.34
tracks met1 0.17 0.34 0.17 0.34
tracks met2 0.23 0.46 0.23 0.46
tracks met3 0.34 0.68 0.34 0.68
tracks met4 0.46 0.92 0.46 0.92
tracks met5 1.70 3.40 1.70 3.40

# macro positions
# Delay-buffer macros stand at the west end and banks at the east end, each as two columns with
# a 60 um channel between them. Port 1 of every macro faces the central channel (MX in the
# north row, R0 in the south row), and the south row moves up with the strip in the cut.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set delay_x0 [snap [expr {$core_x0 + $side_gap}] $site]
set delay_x1 [snap_up [expr {$delay_x0 + $delay_width + $column_channel}] $site]
set bank_x1 [snap_down [expr {$core_x1 - $side_gap - $bank_width}] $site]
set bank_x0 [snap_down [expr {$bank_x1 - $column_channel - $bank_width}] $site]
set south_y [expr {$margin_y + $shift + $edge}]
set delay_north_y [snap_down [expr {$core_y1 - $edge - $delay_height}] $row]
set channel_bottom [expr {$south_y + $delay_height}]
set channel_top $delay_north_y
# Banks are lower than delay macros, so their channel is opened by eight rows on each side for
# the 52 east pins, and the rest of the height goes to the rows along the core edges, where the
# banks' port 0 logic sits.
set bank_spread [expr {8 * $row}]
set bank_south_y [snap_down [expr {$channel_bottom - $bank_height - $bank_spread}] $row]
set bank_north_y [expr {$channel_top + $bank_spread}]
if {$bank_south_y - $core_y0 < $edge || $core_y1 - $bank_north_y - $bank_height < $edge} {
  error "bank rows along the core edges are under [expr {$edge}] um"
}
if {$channel_top - $channel_bottom < $channel_min - 1e-6} {
  error "central channel [expr {$channel_top - $channel_bottom}] um is under $channel_min um"
}
if {$delay_x1 - $delay_x0 - $delay_width < $column_channel - 1e-6 || $bank_x1 - $bank_x0 - $bank_width < $column_channel - 1e-6} {
  error "a column channel is under $column_channel um"
}

set slots [list \
  [list [lindex $delays 0] $delay_x0 $delay_north_y MX] \
  [list [lindex $delays 1] $delay_x1 $delay_north_y MX] \
  [list [lindex $delays 2] $delay_x0 $south_y R0] \
  [list [lindex $delays 3] $delay_x1 $south_y R0] \
  [list [lindex $banks 0] $bank_x0 $bank_north_y MX] \
  [list [lindex $banks 1] $bank_x1 $bank_north_y MX] \
  [list [lindex $banks 2] $bank_x0 $bank_south_y R0] \
  [list [lindex $banks 3] $bank_x1 $bank_south_y R0]]
foreach slot $slots {
  lassign $slot inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# macro legality
set mfg [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [concat $delays $banks] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % $mfg || [$box yMin] % $mfg} {
    error "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "$name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}

# halos
foreach inst [concat $delays $banks] {
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo $halo $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 15

# channel blockages
# The column channels carry the side pins of the macros and their wiring, so global placement
# keeps out of them (soft blockages); legalization and repair may still use them.
create_blockage -soft -region [list [expr {$delay_x0 + $delay_width}] $south_y $delay_x1 $channel_bottom]
create_blockage -soft -region [list [expr {$delay_x0 + $delay_width}] $channel_top $delay_x1 [expr {$delay_north_y + $delay_height}]]
create_blockage -soft -region [list [expr {$bank_x0 + $bank_width}] $bank_south_y $bank_x1 [expr {$bank_south_y + $bank_height}]]
create_blockage -soft -region [list [expr {$bank_x0 + $bank_width}] $bank_north_y $bank_x1 [expr {$bank_north_y + $bank_height}]]

# density screen
# The macros block met1 to met4, so every net from the rows around the delay cluster to the middle
# region runs along those rows or the side gap. Every row west of the middle region is held to a
# fifth of its area, enough for the input registers, write path, capture flops and address drivers.
# The screens cover rows only, because global placement counts their area twice where they overlap
# a macro or its halo.
set delay_right [expr {$delay_x1 + $delay_width}]
set middle_left [expr {$delay_right + $halo}]
set middle_right [expr {$bank_x0 - $halo}]
set side_right [expr {$delay_x0 - $halo}]
set south_rows [expr {$south_y - $halo}]
set north_rows [expr {$delay_north_y + $delay_height + $halo}]
set screens [list \
  [list $core_x0 $core_y0 $middle_left $south_rows] \
  [list $core_x0 $north_rows $middle_left $core_y1] \
  [list $core_x0 [expr {$channel_bottom + $halo}] $middle_left [expr {$channel_top - $halo}]] \
  [list $core_x0 $south_rows $side_right [expr {$channel_bottom + $halo}]] \
  [list $core_x0 [expr {$channel_top - $halo}] $side_right $north_rows]]
foreach screen $screens {
  create_blockage -max_density 20 -region $screen
}

# bank cluster screens
# The west banks' port 1 address, the east banks' port 0 address and the east banks' read data
# cross at the mouths of the bank column channel, so the rows at each mouth are held to a quarter.
# The edge rows and east side gap are held to 60%, which the placer scales to about 30%, and the
# bank channel outside the mouths to 70%, to keep the tracker and read-data nets on met1 routable.
if {$revision eq "base"} {
  set bank_left [expr {$bank_x0 + $bank_width}]
  set bank_right [expr {$bank_x1 + $bank_width}]
  set mouth_x0 [expr {$bank_left - 50.0}]
  set mouth_x1 [expr {$bank_x1 + 40.0}]
  set bands [list \
    [list $core_y0 [expr {$bank_south_y - $halo}] 60] \
    [list [expr {$bank_south_y + $bank_height + $halo}] [expr {$bank_north_y - $halo}] 70] \
    [list [expr {$bank_north_y + $bank_height + $halo}] $core_y1 60]]
  foreach band $bands {
    lassign $band y0 y1 density
    if {$density} {
      create_blockage -max_density $density -region [list $middle_right $y0 $mouth_x0 $y1]
      create_blockage -max_density $density -region [list $mouth_x1 $y0 $core_x1 $y1]
    }
    create_blockage -max_density 25 -region [list $mouth_x0 $y0 $mouth_x1 $y1]
  }
  foreach y [list $bank_south_y $bank_north_y] {
    create_blockage -max_density 60 -region [list [expr {$bank_right + $halo}] [expr {$y - $halo}] \
      $core_x1 [expr {$y + $bank_height + $halo}]]
  }
  # The middle region's rows by bank 0's north-west corner are held to 55%, because lag group 1,
  # bank 0's port logic and the sub-integration table crowd into them and leave the detailed route
  # with markers that it does not clear.
  create_blockage -max_density 55 -region [list [expr {$middle_right - 100.0}] \
    [expr {$bank_north_y + $bank_height - 80.0}] $middle_right $core_y1]
  # The middle region's first 100 um east of the delay macros' channel is held to 60%, because the
  # channel's nets leave it there and a full mouth leaves the detailed route with markers.
  create_blockage -max_density 60 -region [list $middle_left $channel_bottom \
    [expr {$middle_left + 100.0}] $channel_top]
}

# The cut's bank channel is 35 um narrower than the base's, and its rows are held to half. Any
# screen on the cut's edge rows or mouths pushes lag groups 1 and 3 west along the rows, far from
# their banks, and the tracks past the west banks overflow.
if {$revision eq "cut"} {
  create_blockage -max_density 50 -region [list $middle_right [expr {$bank_south_y + $bank_height + $halo}] \
    $core_x1 [expr {$bank_north_y - $halo}]]
  # The rows under banks 2 and 3 are held to 70%, because the banks block met1 to met4 above them
  # and a full patch there makes the ECO round's reroutes detour.
  create_blockage -max_density 70 -region [list $middle_right $core_y0 $core_x1 [expr {$bank_south_y - $halo}]]
}

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# figures for the later stages and the floorplan check
foreach {name value} [list \
  xcor_strip $strip xcor_halo $halo \
  xcor_channel_bottom [expr {$channel_bottom + $strip - $shift}] xcor_channel_top $channel_top \
  xcor_bank_channel_bottom [expr {$bank_south_y + $bank_height + $strip - $shift}] \
  xcor_bank_channel_top $bank_north_y \
  xcor_middle_left $middle_left xcor_middle_right $middle_right] {
  odb::dbDoubleProperty_create $block $name $value
}

write_db $work/2_1_floorplan.odb
