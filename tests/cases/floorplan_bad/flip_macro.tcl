# Bad floorplan for the floorplan check: one north delay-buffer macro turned from MX to R0 in place,
# so that its read port faces the north edge instead of the central channel.
# Run as openroad -exit flip_macro.tcl with XCOR_GOOD_DB and XCOR_BAD_DB set.

set good $::env(XCOR_GOOD_DB)
set bad $::env(XCOR_BAD_DB)
read_db $good
set block [ord::get_db_block]

set flipped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_8x1024_8" && [$inst getOrient] eq "MX"} {
    set flipped $inst
    break
  }
}
if {$flipped eq ""} {
  error "no north delay-buffer macro in MX to flip"
}

set x [[$flipped getBBox] xMin]
set y [[$flipped getBBox] yMin]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setLocation $x $y
$flipped setPlacementStatus FIRM
puts "flipped [$flipped getName] to [$flipped getOrient]"

write_db $bad
