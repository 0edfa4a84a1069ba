# ECO round on the routed database: the last setup, hold and slew misses on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
set eco $work/eco
file mkdir $eco
set corner_rules {slow max fast min}

# passes
# Each pass extracts its input, repairs what it finds, reroutes the changed nets and repairs
# antennas. The nets that a pass changes have only a Steiner estimate in its repair, and the cut's
# round of r30 estimated 12 slew misses where sign-off found 91 on nets it had rerouted (one scan
# hop went from 592 to 1,730 um round a congested patch). So the next pass judges them extracted,
# and a fourth extraction judges the last repair. The round is clean with setup and hold met and
# no data net over its slew or load limit; slew on clock nets is the clock tree's and is only
# reported, since repair_design leaves the tree alone. The stage fails if the last pass is not
# clean, and keeps its database for inspection.
set passes 3
if {![info exists ::env(XCOR_ECO_STEP)] && ![info exists ::env(XCOR_CORNER)]} {
  set input $work/6_route.odb
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    set verdict $eco/pass_$pass.verdict
    file delete -force $verdict
    exec env XCOR_ECO_STEP=pass XCOR_ECO_PASS=$pass XCOR_ECO_REPAIR=[expr {$pass <= $passes}] \
      XCOR_ECO_INPUT=$input XCOR_ECO_OUTPUT=$eco/pass_$pass.odb \
      openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr
    set file [open $verdict]
    set said [string trim [read $file]]
    close $file
    puts "ECO pass $pass: $said"
    if {$said eq "clean"} {
      file copy -force $input $work/6_eco.odb
      exit
    }
    if {$said ne "repaired"} break
    set input $eco/pass_$pass.odb
  }
  error "the ECO round is not clean after $passes passes ($said), see $input"
}
set pass $::env(XCOR_ECO_PASS)
set input $::env(XCOR_ECO_INPUT)

# parasitics, a session per corner
if {[info exists ::env(XCOR_CORNER)]} {
  read_db $input
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $::env(XCOR_CORNER)].calibre
  write_spef $eco/pass_${pass}_$::env(XCOR_CORNER).spef
  exit
}

# pins on a sliver of a router tile
# The router's first pass works in tiles of seven global-route cells. A met1 pin that reaches
# less than 170 nm into a tile has no access point there, and when its net keeps wires into that
# tile while the tile has ECO nets to route, the router stops with DRT-1231 (the cut's RESET_B
# pins of u_config_cdc/pending_hi[5] and u_pair_out/b_q[6] in r29 to r31, r34). Such nets lose
# their wires before every detailed route of the round, the antenna rounds included, and are
# routed afresh with the changed ones. In r33 the cut stopped on DRT-1231 in an antenna round of
# its second pass, at u_ring_node/read_value[10], whose net had been cleared only before the route.
proc clear_sliver_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set tile_edges {}
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    set edges {}
    for {set index 0} {$index < [llength $lines]} {incr index 7} {
      lappend edges [lindex $lines $index]
    }
    dict set tile_edges $axis $edges
  }
  set sliver 170
  set slivers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} continue
    lassign [$inst getLocation] left bottom
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      set low {1e12 1e12}
      set high {-1e12 -1e12}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "met1"} continue
          set x0 [$shape xMin]
          set x1 [$shape xMax]
          set y0 [$shape yMin]
          set y1 [$shape yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
          }
          set low [list [expr {min([lindex $low 0], $left + $x0)}] [expr {min([lindex $low 1], $bottom + $y0)}]]
          set high [list [expr {max([lindex $high 0], $left + $x1)}] [expr {max([lindex $high 1], $bottom + $y1)}]]
        }
      }
      set hit 0
      foreach axis {x y} index {0 1} {
        foreach edge [dict get $tile_edges $axis] {
          set from [lindex $low $index]
          set to [lindex $high $index]
          if {$from < $edge && $to > $edge && min($edge - $from, $to - $edge) < $sliver} {
            set hit 1
          }
        }
      }
      if {$hit} {
        odb::dbWire_destroy [$net getWire]
        incr slivers
        puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] reaches a tile by a sliver, [$net getName] cleared"
      }
    }
  }
  puts "ECO: $slivers nets with a pin on a tile's sliver cleared"
}

# detailed route of the changed nets, in a session of its own
# The router can stop on a pin of an untouched net that finds no access point beside the new and
# moved cells (DRT-1231, the cut of r25). The round then runs again with the wires of that
# instance's nets, and of its neighbours within 10 um, taken away as well.
if {[info exists ::env(XCOR_ECO_STEP)] && $::env(XCOR_ECO_STEP) eq "route"} {
  read_db $eco/6_eco_placed.odb
  set block [ord::get_db_block]
  set_routing_layers -signal met1-met4 -clock met3-met4
  set names {}
  if {[file exists $eco/access.txt]} {
    set file [open $eco/access.txt]
    set names [split [string trim [read $file]] \n]
    close $file
  }
  set reach [dbu 10.0]
  set cleared 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
          [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
    }
  }
  puts "ECO route: [llength $names] instances without pin access so far, $cleared more nets cleared"

  clear_sliver_nets
  detailed_route \
    -output_drc $eco/route_drc.rpt \
    -verbose 1
  write_db $eco/6_eco_route.odb
  exit
}

# antenna rounds, fill and checks, in a session of their own
# A diode's global reroute in the session that repaired timing marks the guides of congested nets,
# and the detailed router then refuses to start (DRT-0352, r24). Read back from the database, as
# in the routing stage, the guides carry no such mark.
if {[info exists ::env(XCOR_ECO_STEP)] && $::env(XCOR_ECO_STEP) eq "finish"} {
  read_db $eco/6_eco_route.odb
  set_routing_layers -signal met1-met4 -clock met3-met4
  remove_fillers
  # Rerouted long nets can break the antenna rules again.
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    clear_sliver_nets
    detailed_route \
      -output_drc $eco/route_drc.rpt \
      -verbose 1
  }
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement
  global_connect
  check_supplies
  check_antennas -report_file $eco/antennas.rpt
  if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
  }
  write_db $::env(XCOR_ECO_OUTPUT)
  exit
}

# one pass
foreach corner {slow fast} {
  exec env XCOR_CORNER=$corner openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr
}
proc verdict {said} {
  global eco pass
  set file [open $eco/pass_$pass.verdict w]
  puts $file $said
  close $file
}

read_corners
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/xcor_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edf*}]
foreach corner {slow fast} {
  read_spef -corner $corner $eco/pass_${pass}_$corner.spef
}

# Slew misses are split by the pin's clocks: a pin in a clock network is the tree's.
proc misses {} {
  global eco pass data_nets
  set data_nets {}
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set report_file $eco/pass_${pass}_slew.rpt
  report_check_types -max_slew -violators > $report_file
  set report [open $report_file]
  set text [read $report]
  close $report
  set data 0
  set clock 0
  foreach line [split $text \n] {
    if {![string match {*(VIOLATED)*} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      error "unread line in $report_file: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "no pin $name from $report_file"
    }
    if {[llength [get_property $pin clocks]]} {
      incr clock
    } else {
      incr data
      dict set data_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set slews [sta::max_slew_violation_count]
  if {$data + $clock != $slews} {
    error "$report_file names [expr {$data + $clock}] slew misses, the timer counts $slews"
  }
  set loads [sta::max_capacitance_violation_count]
  puts [format "setup %.3f ns, hold %.3f ns, %d slew misses on data nets and %d on clock nets, %d capacitance misses" \
    $setup $hold $data $clock $loads]
  return [expr {$setup < 0 || $hold < 0 || $data > 0 || $loads > 0}]
}

# Nothing to mend: the input goes on unchanged. Antennas alone go to the last step.
set_routing_layers -signal met1-met4 -clock met3-met4
set antenna_nets [check_antennas]
puts "ECO pass $pass on its input:"
set unclean [misses]
if {!$unclean && $antenna_nets == 0} {
  verdict clean
  exit
}
if {!$::env(XCOR_ECO_REPAIR)} {
  verdict "not clean, $antenna_nets antenna nets"
  exit
}
if {!$unclean} {
  write_db $eco/6_eco_route.odb
  exec env XCOR_ECO_STEP=finish openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr
  verdict repaired
  exit
}

# repair
# Every cell's master and place are recorded, so that only new, resized and moved cells are
# legalized and only their nets lose their wires. Pin swaps and buffer removal are left out, since
# they change nets without changing any cell.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# New and changed nets have no extracted parasitics. Without an estimate the resizer took them at
# their pin load alone: in r25 it hung long base nets on clkbuf_1 wire buffers (wire12778 drove
# 583.5 fF against its 81.49 limit) and setup fell from -0.180 to -4.700 ns at sign-off. The
# placement estimate, read first and then overwritten by the extracted parasitics, gives the
# resizer Steiner-tree wires for every net it changes and keeps the extracted ones for the rest.
# The global-route estimate fails here, since the routed database's guides don't give it a tree
# for every net (RSZ-0074). Steiner estimates fell well short of extraction on the routed
# databases of r25 (10 against 1,184 slew misses in the base).
# Every net that the repair has not touched keeps its extracted parasitics, so it needs no margin,
# and the 30% margins of r27 made the repair resize 446 (base) and 563 (cut) cells of r29 whose
# extracted nets met their limits; each resized cell's nets were then rerouted, for over an hour.
# A 10% margin covers the few new nets, and on r29's routed databases resized 22 and 33 cells,
# with the same setup and hold as the 30% margin (r30 record).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $eco/pass_${pass}_$corner.spef
}
# macro outputs over their load limit
# repair_design leaves a macro's output pin alone: three read-data pins of the base's bank 3 stayed
# over their 27.56 fF limit (83.73 fF the worst) through the ECO round of r30. A buffer beside
# each such pin takes over its net, and the repair below sizes the buffer.
proc macro_outputs_over_load {file} {
  report_check_types -max_capacitance -violators > $file
  set report [open $file]
  set text [read $report]
  close $report
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && $iterm ni $pins} {
      lappend pins $iterm
    }
  }
  return $pins
}
set index 0
foreach iterm [macro_outputs_over_load $eco/macro_loads.rpt] {
  incr index
  lassign [$iterm getAvgXY] found x y
  puts "macro output [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over its load limit: buffered"
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -location [list [microns $x] [microns $y]] -buffer_name eco_macro_buffer_$index -net_name eco_macro_net_$index
}
# data nets over their slew limit as extracted
# repair_design places buffers on a net's Steiner tree, so a net that extracts over its limit only
# because its route detours round a congested patch looks mended by a larger driver: the cut's
# scan hop net8655 in r30 had its pins 385 um apart and 1,730 um of route, and stayed at 1.36 ns
# through a pass (r33's test of this round). Each such net gets a buffer halfway between its driver
# and its loads' centre, and both halves are routed afresh with the other changed nets.
set index 0
foreach name [dict keys $data_nets] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $xy
    } else {
      lappend loads $xy
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  set x [expr {([lindex $driver 0] + [tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]) / 2}]
  set y [expr {([lindex $driver 1] + [tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]) / 2}]
  incr index
  puts "[$net getName]: over its slew limit as extracted, buffered at [format {%.1f %.1f} [microns $x] [microns $y]] um"
  insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -location [list [microns $x] [microns $y]] \
    -buffer_name eco_slew_buffer_${pass}_$index -net_name eco_slew_net_${pass}_$index
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
puts -nonewline "after repair, on extracted and estimated parasitics: "
misses

# placement of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# With every other cell locked, the legalizer found no room for four resized flops of the cut in
# the release run r29 (DPL-0036). The cells within 20 um of a new or resized cell are then freed,
# and after that all of them; cells that move lose their nets' wires below, like the new ones.
proc free_near {locked reach} {
  set bins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    dict set bins [expr {$x / $reach}],[expr {$y / $reach}] 1
  }
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    set bin_x [expr {$x / $reach}]
    set bin_y [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $bins [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]]} {
          $inst setPlacementStatus PLACED
          incr freed
          break
        }
      }
      if {[$inst getPlacementStatus] eq "PLACED"} break
    }
  }
  return $freed
}
if {[catch {detailed_placement} message]} {
  puts "ECO placement: $message; cells within 20 um of the changed ones are freed: [free_near $locked [dbu 20.0]]"
  if {[catch {detailed_placement} message]} {
    puts "ECO placement: $message; every cell is freed"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of changed nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $eco/congestion.rpt

# routing, with up to five attempts
write_db $eco/6_eco_placed.odb
file delete -force $eco/access.txt {*}[glob -nocomplain $eco/route_attempt_*.log]
set access {}
for {set attempt 1} {1} {incr attempt} {
  set log $eco/route_attempt_$attempt.log
  if {![catch {exec env XCOR_ECO_STEP=route openroad -no_init -threads $threads -exit [info script] \
      |& tee $log >@ stdout}]} {
    break
  }
  set file [open $log]
  set said [read $file]
  close $file
  # The router names every pin without access before it stops (two in the cut of r29), and each
  # one is taken, so that no attempt is spent on a pin it had already named.
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $said]
  if {$attempt >= 5 || $pins eq ""} {
    error "the ECO's detailed route failed (attempt $attempt, $log)"
  }
  foreach {- pin} $pins {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$inst ni $access} {
      lappend access $inst
    }
    puts "ECO route attempt $attempt: no access point at $pin, again with its neighbours' nets cleared"
  }
  set file [open $eco/access.txt w]
  puts $file [join $access \n]
  close $file
}
exec env XCOR_ECO_STEP=finish openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr
verdict repaired
