# Holds a placed database to the floorplan and scan targets; exits 1 on any miss.
# Run as openroad -exit scripts/check_floorplan.tcl with REVISION, XCOR_NETLIST_DB and XCOR_PLACED_DB
# set. XCOR_CHECK_STAGE=global checks a database from before legalization, whose cells may still
# overlap halos.

set placed $::env(XCOR_PLACED_DB)
set revision $::env(REVISION)
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {rule text} {
  global misses
  puts "MISS $rule: $text"
  incr misses
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc figure {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "$name is not recorded in the database"
  }
  return [$property getValue]
}

set halo [figure xcor_halo]
set strip [figure xcor_strip]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros
set delay_master sky130_sram_1kbyte_1rw1r_8x1024_8
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set mfg [[ord::get_db_tech] getManufacturingGrid]
foreach master [list $delay_master $bank_master] {
  set count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  if {$count != 4} {
    miss macros "$count instances of $master, not 4"
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss macros "$name is not fixed"
  }
  if {[$box xMin] % $mfg || [$box yMin] % $mfg} {
    miss macros "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss macros "$name lies outside the core"
  }
  # Port 1 faces the central channel: MX in the north row, R0 in the south row.
  set north [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y}]
  set wanted [expr {$north ? "MX" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    miss orientation "$name is [$inst getOrient], wanted $wanted in the [expr {$north ? "north" : "south"}] row"
  }
}

# channels
# Macros side by side stand at least 60 um apart, so that their channels keep rows and wiring.
foreach inst $macros {
  foreach other $macros {
    if {[$inst getName] >= [$other getName]} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < 60 * $dbu} {
      miss channels [format "%s and %s stand %.2f um apart" [$inst getName] [$other getName] [um $gap]]
    }
  }
}

# halos
# Macro boxes grown by the halo may not overlap each other, and no standard cell or row may
# enter them.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
proc overlaps {a b} {
  lassign $a name ax0 ay0 ax1 ay1
  lassign $b name bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
    if {[overlaps [lindex $keepouts $i] [lindex $keepouts $j]]} {
      miss halos "the halos of [lindex $keepouts $i 0] and [lindex $keepouts $j 0] overlap"
    }
  }
}
set legalized [expr {![info exists ::env(XCOR_CHECK_STAGE)] || $::env(XCOR_CHECK_STAGE) ne "global"}]
set intruders 0
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set cell [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $cell $keepout]} {
      if {$intruders < 5} {
        miss halos "[$inst getName] lies in the halo of [lindex $keepout 0]"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 5} {
  miss halos "[expr {$intruders - 5}] more cells in halos"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set strip_box [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $strip_box $keepout]} {
      miss halos "row [$row getName] enters the halo of [lindex $keepout 0]"
    }
  }
}

# utilization
# Cell area of the stitched netlist, without taps, fill or later buffers, over the core less
# the macros and their halos
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(XCOR_NETLIST_DB)
set cell_area 0.0
foreach inst [[[$netlist_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set taken 0.0
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  set taken [expr {$taken + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set free [expr {$core_area - $taken}]
set utilization [expr {100 * $cell_area / $free}]
set limit [expr {$revision eq "cut" ? 48.0 : 43.0}]
puts [format "utilization %.2f%% (%.0f um2 of cells over %.0f um2 free), limit %.1f%%" $utilization $cell_area $free $limit]
if {$utilization > $limit} {
  miss utilization [format "%.2f%% is over %.1f%%" $utilization $limit]
}
if {$revision eq "base" && $strip * [um [$core dx]] < 0.1 * $free - 1e-6} {
  miss utilization [format "the cut strip of %.2f um takes under a tenth of the free area" $strip]
}

# pins
# West and east pins must lie in the part of the central channel that the cut keeps; supply
# pins are met5 at the west and east die edges.
set sides {
  sta_* west clk west rst_n west
  pair_* east ro_* east
  dm_* north
  ring_* south test_mode south scan_* south
}
set channel(west) [list [figure xcor_channel_bottom] [figure xcor_channel_top]]
set channel(east) [list [figure xcor_bank_channel_bottom] [figure xcor_bank_channel_top]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {!$supply && $wanted eq ""} {
    miss pins "$name has no edge in the plan"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                      [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
      if {$supply} {
        if {$layer ne "met5" || $side ni {west east}} {
          miss pins "supply pin $name is on $layer at the $side edge"
        }
        continue
      }
      set wanted_layer [expr {$wanted in {west east} ? "met3" : "met2"}]
      if {$side ne $wanted || $layer ne $wanted_layer} {
        miss pins "$name is on $layer at the $side edge, wanted $wanted_layer at the $wanted edge"
      }
      if {$side in {west east}} {
        lassign $channel($side) bottom top
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        if {$y0 < $bottom || $y1 > $top} {
          miss pins [format "%s at y %.2f lies outside the shared channel %.2f to %.2f" $name $y0 $bottom $top]
        }
      }
    }
  }
}

# kept edges
# Against the base revision, the cut keeps every west, north and east pin, supply pins too, at
# the same coordinates, and moves the south pins up by the strip in the same order.
proc pin_boxes {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend found [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $found]
}
if {$revision eq "cut" && [info exists ::env(XCOR_BASE_DB)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(XCOR_BASE_DB)
  set base_block [[$base_db getChip] getBlock]
  set base_die [$base_block getDieArea]
  set lift [expr {[$die yMin] - [$base_die yMin]}]
  if {[$die xMin] != [$base_die xMin] || [$die xMax] != [$base_die xMax] || [$die yMax] != [$base_die yMax]} {
    miss edges "the west, north or east die edge moved"
  }
  set base_pins [pin_boxes $base_block]
  set cut_pins [pin_boxes $block]
  set kept 0
  foreach entry $cut_pins {
    lassign $entry name layer x0 y0 x1 y1
    if {$y0 == [$die yMin]} {
      set wanted [list $name $layer $x0 [expr {$y0 - $lift}] $x1 [expr {$y1 - $lift}]]
    } else {
      set wanted $entry
    }
    if {$wanted ni $base_pins} {
      miss edges "pin $name on $layer at ([um $x0], [um $y0]) has no match in the base revision"
    } else {
      incr kept
    }
  }
  foreach entry $base_pins {
    lassign $entry name layer x0 y0 x1 y1
    if {$name ni {VDD VSS} && [lsearch -exact -index 0 $cut_pins $name] < 0} {
      miss edges "pin $name of the base revision is missing"
    }
  }
  puts "kept edges: $kept pins match the base revision"
}

# routing layers
# Signals stay on met1 to met4: the flow's settings say so, and no signal pin or wire lies above.
set settings [open [file join [file dirname [info script]] .. flow synth.mk]]
set max_layer ""
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} [read $settings] -> max_layer
close $settings
if {$max_layer ne "met4"} {
  miss layers "the synthesis settings give MAX_ROUTING_LAYER '$max_layer', not met4"
}
set place_script [open [file join [file dirname [info script]] .. flow place.tcl]]
if {![regexp -line {^set_routing_layers -signal met1-met4 } [read $place_script]]} {
  miss layers "place.tcl does not hold signals to met1-met4"
}
close $place_script
set top_signal_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
          miss layers "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {[llength [$net getSWires]]} {
    miss layers "signal net [$net getName] has special wires"
  }
}

# scan
# Every flop is a scan flop on a chain, whose enable comes from scan_en through buffers only,
# and the clock gates are the kit's sdlclkp. The buffers are the kit's buf and clkbuf cells and its
# delay buffers (dlygate, dlymetal, clkdlybuf), since hold repair can put a delay buffer into the
# enable tree.
set scan_enable [[$block findBTerm scan_en] getNet]
proc from_port {net port_net} {
  global traced
  if {[info exists traced($net)]} {
    return $traced($net)
  }
  set traced($net) 0
  if {$net eq $port_net} {
    set traced($net) 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^sky130_fd_sc_hd__((clk)?buf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} \
          [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        set traced($net) [expr {$input ne "NULL" && [from_port $input $port_net]}]
      }
    }
  }
  return $traced($net)
}
set scan 0
set plain {}
set off_enable {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
      incr scan
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL" || ![from_port $enable $scan_enable]} {
        lappend off_enable [$inst getName]
      }
      if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        lappend unchained [$inst getName]
      }
    } else {
      lappend plain [$inst getName]
    }
  }
  if {[regexp {^sky130_fd_sc_hd__dlclkp} $master]} {
    miss scan "[$inst getName] is a clock gate without a test enable"
  }
}
if {[llength $unchained]} {
  miss scan "[llength $unchained] scan flops have no scan input, such as [lrange $unchained 0 2]"
}
if {[llength $off_enable]} {
  miss scan "[llength $off_enable] scan flops take their enable from elsewhere than scan_en, such as [lrange $off_enable 0 2]"
}
if {$scan == 0} {
  miss scan "no scan flops"
}
if {[llength $plain]} {
  miss scan "[llength $plain] flops are not scan flops, such as [lrange $plain 0 2]"
}
puts "scan flops: $scan"

if {$misses} {
  puts "check_floorplan: $misses misses in $placed"
  exit 1
}
puts "check_floorplan: $placed holds the floorplan and scan targets"
