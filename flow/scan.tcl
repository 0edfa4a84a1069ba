# Scan: every flop to its scan twin, nine chains stitched in name order

read_db $::env(XCOR_SYNTH_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(XCOR_BUILD)/scan
file mkdir $out

# libraries and clocks
# The clocks are declared here only to sort the flops by domain.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(XCOR_KIT)/${master}_TT_1p8V_25C.lib
}
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]

# flops by domain, in name order
# all_registers also returns the SRAM macros, which are left out by master name.
# Sorting by hierarchical name keeps each unit's flops together, and it does not depend on
# placement, so both revisions are laid out from the same chains.
set domains {}
foreach clock {clk ring_clk} {
  set names {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  dict set domains $clock [lsort -dictionary $names]
}
set core_flops [dict get $domains clk]
set ring_flops [dict get $domains ring_clk]
set flop_count [expr {[llength $core_flops] + [llength $ring_flops]}]
set plain_count 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
    incr plain_count
  }
}
if {$plain_count != $flop_count} {
  error "$plain_count flops in the netlist, but $flop_count clocked from clk or ring_clk"
}

# synchronizer first stages
# Synthesis gives each further copy of a module its own name, such as xcor_sync_u_sync_config_req.
set first_stages {}
foreach inst [$block getInsts] {
  set module [[$inst getModule] getName]
  if {[regexp {^xcor_(reset_)?sync(_|$)} $module] && [string match {*stages\\\[0\\\]*} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
puts "synchronizer first stages: [llength $first_stages]"

# scan twins
# scan_replace picks the sdfrbp twin, with an extra Q_N, for dfrtp, so we swap by name: a new
# instance of the twin takes the old name and nets, and the plain flop goes.
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__df* $plain]} continue
  set twin [$db findMaster [string map {__df __sdf} $plain]]
  if {$twin eq "NULL"} {
    error "no scan twin for $plain ([$inst getName])"
  }
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $twin $name 0 [$inst getModule]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
}

# chain cuts
# The clk flops are cut into eight chains of nearly equal length. A chain must not end on a
# synchronizer's first stage, since scan_out would then be a second load on it, so such a cut
# moves down by one flop and takes the second stage along.
set chains {}
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
  set end [expr {round(($chain + 1) * [llength $core_flops] / 8.0)}]
  while {[lindex $core_flops [expr {$end - 1}]] in $first_stages} {
    incr end
  }
  lappend chains [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}
lappend chains $ring_flops

# ports
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net $block scan_en]

# stitching
set listing [open $out/xcor_scan.chains w]
puts $listing "# chain position instance, written by flow/scan.tcl"
set chain 0
foreach flops $chains {
  if {[lindex $flops end] in $first_stages} {
    error "chain $chain ends on the synchronizer stage [lindex $flops end]"
  }
  set previous [port_net $block scan_in\[$chain\]]
  set position 0
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_scan_q]
    }
    set previous [$output getNet]
    puts $listing "$chain $position $name"
    incr position
  }

  # scan_out
  # The RTL ties scan_out low through a buffer. We take the buffer and the tie out and hang the
  # port on the last flop. Where that flop already drives a port, the buffer stays and is rewired,
  # so that no net carries two ports.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set tied [$bterm getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set tie_net [[$buffer findITerm A] getNet]
  if {[llength [$previous getBTerms]] == 0} {
    $bterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tied
    $bterm connect $previous
  } else {
    [$buffer findITerm A] connect $previous
  }

  # The tie goes with its last load.
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  incr chain
}
close $listing

# chain lengths
set chain 0
foreach flops $chains {
  puts [format "scan chain %d: %4d flops, %s to %s" $chain [llength $flops] [lindex $flops 0] [lindex $flops end]]
  incr chain
}
puts "scan flops: $flop_count"

write_db $out/xcor_scan.odb
write_verilog $out/xcor_scan.v
