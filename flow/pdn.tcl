# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_db $work/2_2_pins.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# pdngen counts strap offsets from the core's lower edge. The met5 offset is taken back by the
# strip in the cut, so that every met5 strap, and the supply pin at each of its ends, keeps its
# base coordinates.
set lift [expr {$revision eq "cut" ? [[odb::dbDoubleProperty_find $block xcor_strip] getValue] : 0.0}]
set met5_pitch 27.2
set met5_offset [expr {fmod(13.6 - $lift + 100 * $met5_pitch, $met5_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each macro brings its own ring, met4 on its west and east sides. The met5 straps pass over it
# and drop onto the ring there.
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# supply pins
# The block is fed at both ends of every met5 strap, where the chip's straps continue, so each
# end gets a pin on met5 flush with the west or east die edge. The base keeps its straps in the
# rows that the cut gives up, but gives them no pins, so that both revisions have the same
# supply pins.
set die [$block getDieArea]
set pin_length [dbu 2.0]
set strip [dbu [[odb::dbDoubleProperty_find $block xcor_strip] getValue]]
set pin_floor [expr {$revision eq "cut" ? [$die yMin] : [$die yMin] + $strip}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      if {[$wire yMin] < $pin_floor} continue
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    error "$name has no met5 strap reaching both die edges"
  }
  puts "$name: [expr {$ends / 2}] met5 straps, $ends supply pins"
}

# checks
check_supplies
foreach name {VDD VSS} {
  check_power_grid -net $name
}

write_db $work/3_pdn.odb
