# Bad scan enable for the floorplan check: one scan flop takes SCE from scan_en through an inverter
# (sky130_fd_sc_hd__inv_1) placed on the flop, where the rule allows buffers and delay buffers only.
# Run as openroad -exit enable_inverter.tcl with XCOR_GOOD_DB and XCOR_BAD_DB set.

set good $::env(XCOR_GOOD_DB)
set bad $::env(XCOR_BAD_DB)
read_db $good
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop"
}
set enable [$flop findITerm SCE]
set net [$enable getNet]
if {$net eq "NULL"} {
  error "[$flop getName] has no scan enable"
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]
set inverter [odb::dbInst_create $block $master bad_enable_inverter]
set inverted [odb::dbNet_create $block bad_enable_inverted]
$enable disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$enable connect $inverted
foreach iterm [$inverter getITerms] {
  set type [[$iterm getMTerm] getSigType]
  if {$type eq "POWER"} {
    $iterm connect [$block findNet VDD]
  } elseif {$type eq "GROUND"} {
    $iterm connect [$block findNet VSS]
  }
}
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
puts "[$flop getName]/SCE now through [$inverter getName]"

write_db $bad
