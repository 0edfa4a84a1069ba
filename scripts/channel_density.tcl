# Placed cell density of the central channels and the middle region
# Run as: openroad -exit scripts/channel_density.tcl with XCOR_PLACED_DB set.

read_db $::env(XCOR_PLACED_DB)
set block [ord::get_db_block]

# macro clusters by master
proc cluster {pattern} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc channel {boxes} {
  set x0 [lindex [lsort -integer [lmap b $boxes {$b xMin}]] 0]
  set x1 [lindex [lsort -integer -decreasing [lmap b $boxes {$b xMax}]] 0]
  set tops [lsort -integer [lmap b $boxes {$b yMax}]]
  set bottoms [lsort -integer -decreasing [lmap b $boxes {$b yMin}]]
  # south row tops and north row bottoms bound the central channel
  return [list $x0 [lindex $tops 0] $x1 [lindex $bottoms 0]]
}

set delays [cluster sky130_sram_1kbyte_1rw1r_8x1024_8]
set banks [cluster sky130_sram_1kbyte_1rw1r_32x256_8]
set core [$block getCoreArea]
set delay_channel [channel $delays]
set bank_channel [channel $banks]
set middle [list [lindex $delay_channel 2] [$core yMin] [lindex $bank_channel 0] [$core yMax]]

foreach {name region} [list "delay channel" $delay_channel "bank channel" $bank_channel "middle region" $middle] {
  lassign $region x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set width [ord::dbu_to_microns [expr {$x1 - $x0}]]
  set height [ord::dbu_to_microns [expr {$y1 - $y0}]]
  puts [format "%-14s %7.1f x %6.1f um, cells %8.0f um2, density %5.1f%%" $name $width $height $area \
    [expr {100.0 * $area / ($width * $height)}]]
}
