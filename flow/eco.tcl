# ECO round on the routed database

source [file join [file dirname [info script]] setup.tcl]
set eco $work/eco
file mkdir $eco
set corner_rules {slow max fast min}

# passes
# Each pass judges the nets that the previous pass rerouted on extraction, because their Steiner
# estimate in the repair falls well short. Antennas wait for a pass with nothing else to repair, or
# for the last repairing one, because a later repair would reroute those nets again.
# An unclean round does not stop the flow. Its verdict goes to eco/verdict.txt for the check-eco
# step of make signoff, and sign-off judges the last pass's finished database.
set passes 3
if {![info exists ::env(XCOR_ECO_STEP)] && ![info exists ::env(XCOR_CORNER)]} {
  set input $work/6_route.odb
  file delete -force $eco/detour_nets.txt
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    set verdict $eco/pass_$pass.verdict
    file delete -force $verdict
    exec env XCOR_ECO_STEP=pass XCOR_ECO_PASS=$pass XCOR_ECO_PASSES=$passes XCOR_ECO_REPAIR=[expr {$pass <= $passes}] \
      XCOR_ECO_INPUT=$input XCOR_ECO_OUTPUT=$eco/pass_$pass.odb \
      openroad -no_init -threads $threads -exit [info script] >@ stdout 2>@ stderr
    set file [open $verdict]
    set said [string trim [read $file]]
    close $file
    puts "ECO pass $pass: $said"
    if {[string match clean* $said]} {
      file copy -force $eco/pass_$pass.odb $work/6_eco.odb
      break
    }
    if {$said ne "repaired"} {
      # the last pass's input, finished by the last repairing pass
      file copy -force $input $work/6_eco.odb
      set said "not clean after $passes passes: $said"
      break
    }
    set input $eco/pass_$pass.odb
  }
  set file [open $eco/verdict.txt w]
  puts $file $said
  close $file
  puts "ECO round: $said"
  exit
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
# The router's first pass works in tiles of seven global-route cells, and a met1 pin that reaches
# less than 170 nm into a tile has no access point there. The router stops (DRT-1231) when such a
# pin's net keeps wires into a tile with ECO nets to route, so these nets are cleared before every
# detailed route of the round, antenna rounds included.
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

# router markers in the last detailed route
proc router_markers {} {
  global eco
  set markers 0
  if {[file exists $eco/route_drc.rpt]} {
    set report [open $eco/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  return $markers
}

# markers left by the route stage
# The route stage goes on when its router ends with markers. The first pass clears the nets that
# the stage's report names and routes them with its own, and the round's route must end clean.
proc stage_marker_nets {} {
  global work pass
  set names {}
  if {$pass != 1} {
    return $names
  }
  set file [open $work/reports/route_drc.rpt]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^violation type} $text]
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set found 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        incr found
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
    if {!$found} {
      error "a marker of the route stage names no net: $line"
    }
  }
  if {$markers && ![llength $names]} {
    error "the route stage's report has $markers markers and names no net"
  }
  return $names
}

# detailed route of the changed nets, in a session of its own
# The router can stop on a pin of an untouched net that finds no access point beside new and moved
# cells (DRT-1231). The route then runs again with the nets of that instance and of its neighbours
# within 10 um cleared too.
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
  set stage_nets [stage_marker_nets]
  foreach name $stage_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "no net $name of the route stage's markers"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[llength $stage_nets]} {
    puts "ECO route: [llength $stage_nets] nets of the route stage's markers cleared"
  }

  clear_sliver_nets
  file delete -force $eco/route_drc.rpt
  detailed_route \
    -output_drc $eco/route_drc.rpt \
    -verbose 1
  if {[router_markers]} {
    error "the ECO's detailed route ended with [router_markers] router markers"
  }
  write_db $eco/6_eco_route.odb
  exit
}

# legalization of changed cells
# With every other cell locked the legalizer can find no site for a cell (DPL-0036). The cells
# within 20 um of each cell that it names are then freed, and after that all of them.
proc free_near {names reach} {
  set block [ord::get_db_block]
  set bins {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the legalizer names $name, which is not in the design"
    }
    lassign [$inst getLocation] x y
    dict set bins [expr {$x / $reach}],[expr {$y / $reach}] 1
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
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
# The legalizer names each cell that it could not place (DPL-0035) before it stops.
proc place_cells {} {
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set said [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set names [lmap {- name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $said] {set name}]
  if {[llength $names] == 0} {
    error "the ECO's legalization failed without naming a cell: $message"
  }
  puts "ECO placement: $message, [llength $names] cells without a site: [join $names {, }]"
  return $names
}
# cell masters and places
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
proc changed_nets {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $changed
}
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# gates that diodes do not repair
# A diode joins its net on met2, which does not count toward a long met1 run's ratio, so some nets
# keep their violation through every diode round. Such a gate goes to the next drive of its family
# with a larger gate area on that pin (from the kit's cell LEF), which lowers the ratio in proportion.
proc gate_areas {} {
  set file [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef]
  set areas {}
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
      dict set areas $macro/$pin $area
    }
  }
  close $file
  if {[dict size $areas] == 0} {
    error "no gate area in the kit's cell LEF"
  }
  return $areas
}
proc upsize_antenna_gates {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  check_antennas -report_file $report
  set file [open $report]
  set net ""
  set pin ""
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin -]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "antenna report $report: a violation outside a pin: $line"
      }
      dict set pins $pin 1
    }
  }
  close $file
  if {[dict size $pins] == 0} {
    error "antenna report $report names no violating pin, while check_antennas finds violations"
  }
  set areas [gate_areas]
  set resized {}
  foreach pin [dict keys $pins] {
    set cut [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "antenna report $report names $pin, whose instance is not in the design"
    }
    set term [string range $pin [expr {$cut + 1}] end]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family drive] || ![dict exists $areas $master/$term]} {
      puts "ECO antenna: $pin ($master) has no larger drive to take"
      continue
    }
    set area [dict get $areas $master/$term]
    set bigger ""
    foreach candidate [lsort -integer [lmap name [dict keys $areas ${family}*/$term] {
        regsub {^.*_(\d+)/.*$} $name {\1}}]] {
      if {$candidate > $drive && [dict get $areas $family$candidate/$term] > $area
          && [$db findMaster $family$candidate] ne "NULL"} {
        set bigger $family$candidate
        break
      }
    }
    if {$bigger eq ""} {
      puts "ECO antenna: $pin ($master) has no larger drive to take"
      continue
    }
    puts [format "ECO antenna: %s over its ratio after two diode rounds, %s to %s (gate area %.4f to %.4f um2)" \
      $pin $master $bigger $area [dict get $areas $bigger/$term]]
    dict set resized [$inst getName] [list $inst $bigger]
  }
  if {[dict size $resized] == 0} {
    return 0
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [cell_places]
  dict for {name entry} $resized {
    lassign $entry inst bigger
    $inst swapMaster [$db findMaster $bigger]
    $inst setPlacementStatus PLACED
  }
  set names [place_cells]
  if {[llength $names]} {
    puts "ECO antenna: cells within 20 um of those freed: [free_near $names [dbu 20.0]]"
    if {[llength [place_cells]]} {
      error "the upsized antenna gates found no site"
    }
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set changed [changed_nets $before]
  destroy_wires $changed
  puts "ECO antenna: [dict size $resized] gates upsized, [dict size $changed] nets rerouted"
  global_route -end_incremental -allow_congestion
  return [dict size $resized]
}

# antenna rounds, fill and checks, in a session of their own
# A diode's global reroute in the session that repaired timing marks congested nets' guides, and
# the detailed router then refuses to start (DRT-0352). Guides read back from the database carry
# no such mark.
if {[info exists ::env(XCOR_ECO_STEP)] && $::env(XCOR_ECO_STEP) eq "finish"} {
  read_db $::env(XCOR_ECO_FINISH_FROM)
  set_routing_layers -signal met1-met4 -clock met3-met4
  remove_fillers
  # Rerouted long nets can break the antenna rules again, so up to five rounds run. The first two
  # add diodes and the later ones upsize gates where the library allows.
  file delete -force $eco/route_drc.rpt
  for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    if {$round < 2 || ![upsize_antenna_gates $eco/antennas_round_$round.rpt]} {
      repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    }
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
  if {[router_markers]} {
    error "the ECO's antenna rounds ended with [router_markers] router markers"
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
# The parasitics are read before the constraints, because the SDC picks the register that the
# port budgets count from by the clock arrivals that the timer has when it is read.
foreach corner {slow fast} {
  read_spef -corner $corner $eco/pass_${pass}_$corner.spef
}
read_constraints constraints/xcor_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edf*}]

# Slew misses on clock-network pins are counted apart and left out of the verdict, because they
# belong to the tree and sign-off judges the tree as a whole.
proc misses {} {
  global eco pass data_nets clock_nets clock_misses miss_summary
  set data_nets {}
  set clock_nets {}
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
      dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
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
  set miss_summary [format "setup %.3f ns, hold %.3f ns, %d slew misses on data nets and %d on clock nets, %d capacitance misses" \
    $setup $hold $data $clock $loads]
  puts $miss_summary
  set clock_misses $clock
  return [expr {$setup < 0 || $hold < 0 || $data > 0 || $loads > 0}]
}

# nothing to mend
# An input with only antennas left goes to the finishing step unchanged.
set_routing_layers -signal met1-met4 -clock met3-met4
set antenna_nets [check_antennas]
puts "ECO pass $pass on its input:"
set unclean [misses]
set stage_nets [stage_marker_nets]
if {[llength $stage_nets]} {
  puts "ECO pass $pass: the route stage left router markers on [llength $stage_nets] nets, routed again with the round's"
}
# antenna rounds and fill
proc finish {from} {
  global threads
  exec env XCOR_ECO_STEP=finish XCOR_ECO_FINISH_FROM=$from openroad -no_init -threads $threads -exit [info script] \
    >@ stdout 2>@ stderr
}
if {!$unclean && $antenna_nets == 0 && ![llength $stage_nets] && ($clock_misses == 0 || !$::env(XCOR_ECO_REPAIR))} {
  finish $input
  if {$clock_misses == 0} {
    verdict clean
  } else {
    verdict "clean, $clock_misses clock-net slew misses left to sign-off"
  }
  exit
}
if {!$::env(XCOR_ECO_REPAIR)} {
  verdict "$miss_summary, $antenna_nets antenna nets"
  exit
}
if {!$unclean && $clock_misses == 0 && ![llength $stage_nets]} {
  finish $input
  verdict repaired
  exit
}

# repair
# Pin swaps and buffer removal are off because they change nets without changing any cell, and
# only the nets of new, resized and moved cells lose their wires.
set before {}
set before_orient {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set before_orient [$inst getName] [$inst getOrient]
}
remove_fillers
global_route -start_incremental
# ECO wire estimate
# The placement estimate is read first and then overwritten by extraction, so the resizer gets
# Steiner wires for the nets that it changes and extracted ones for the rest. The global-route
# estimate fails here because the routed guides do not give a tree for every net (RSZ-0074).
# The Steiner wire RC is the platform's met1 value times 1.8, which covers nine in ten rerouted
# nets as extracted. The next pass's extraction catches the rest.
set eco_wire_factor 1.8
set file [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
set text [read $file]
close $file
if {![regexp -line {^set_layer_rc -layer met1 -capacitance (\S+) -resistance (\S+)} $text -> met1_c met1_r]} {
  error "no met1 values in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$met1_r * $eco_wire_factor}] -capacitance [expr {$met1_c * $eco_wire_factor}]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $eco/pass_${pass}_$corner.spef
}
# macro outputs over their load limit
# repair_design leaves macro output pins alone, so a buffer beside each pin over its load limit
# takes its net, and the repair below sizes that buffer.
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
# nets over their slew limit as extracted
# One buffer halfway to the loads' centre fails where the loads lie on both sides of the driver,
# or where the net only detours round a congested patch. The loads are handled by distance:
# - loads within 80 um of the driver stay on it, and repair_design sizes the driver on the net's
#   extracted load
# - loads further away get one buffer halfway between the driver and their centre
# - a tie cell's net gets a tie cell beside each load and loses its antenna diodes, since a
#   constant needs neither a long net nor a diode
# - a clock net's far loads go in groups of at most 400 um half-perimeter, up to four, each on a
#   buffer as strong as the net's driver at the load nearest the group's centre
set nets_with_new_wires {}
proc tie_split {net} {
  global pass nets_with_new_wires
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      set diode [$iterm getInst]
      puts "ECO: tie net [$net getName] loses its diode [$diode getName]"
      odb::dbInst_destroy $diode
    } else {
      lappend loads $iterm
    }
  }
  set master [[$driver getInst] getMaster]
  set port [[$driver getMTerm] getName]
  # the load nearest the tie cell stays on it
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads [lsort -real -index 0 [lmap load $loads {
    lassign [$load getAvgXY] found x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load
  }]]
  set loads [lmap pair $loads {lindex $pair 1}]
  set index 0
  foreach load [lrange $loads 1 end] {
    incr index
    set name eco_tie_${pass}_[incr ::eco_tie_count]
    set tie [odb::dbInst_create $block $master $name]
    lassign [$load getAvgXY] found x y
    $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $port] connect $tie_net
    $load disconnect
    $load connect $tie_net
  }
  dict set nets_with_new_wires [$net getName] $net
  puts "ECO: tie net [$net getName] split, [llength [lrange $loads 1 end]] tie cells added"
}
set ::eco_tie_count 0
# Tie nets are split only when a pass finds them over a limit. Splitting every spread tie net up
# front stops the next buffer insertion (EST-0104), because a split net keeps extracted parasitics
# for pins it no longer has.
proc half_perimeter {loads} {
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc centre_of {loads} {
  set n [llength $loads]
  return [list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double($n)}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]] / double($n)}]]
}
proc distance {load x y} {
  return [expr {abs([lindex $load 2] - $x) + abs([lindex $load 3] - $y)}]
}
proc two_means {loads} {
  set apart -1
  foreach a $loads {
    foreach b $loads {
      set d [distance $a [lindex $b 2] [lindex $b 3]]
      if {$d > $apart} {
        set apart $d
        set seeds [list [lrange $a 2 3] [lrange $b 2 3]]
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach load $loads {
      set side [expr {[distance $load {*}[lindex $seeds 0]] <= [distance $load {*}[lindex $seeds 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
    set seeds [list [centre_of [lindex $groups 0]] [centre_of [lindex $groups 1]]]
  }
  return $groups
}
proc load_groups {loads} {
  set groups [list $loads]
  while {[llength $groups] < 4} {
    set widest -1
    set spread 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] < 2} continue
      set hp [half_perimeter $group]
      if {$hp > $spread} {
        set spread $hp
        set widest $i
      }
    }
    if {$widest < 0 || $spread <= [dbu 400.0]} break
    set halves [two_means [lindex $groups $widest]]
    if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} break
    set groups [lreplace $groups $widest $widest {*}$halves]
  }
  return $groups
}

# load pins for insert_buffer
proc load_pins {loads} {
  set pins {}
  foreach load $loads {
    set pin [get_pins -quiet "[[lindex $load 0] getName]/[[lindex $load 1] getName]"]
    if {$pin eq ""} {
      error "no timing pin for [[lindex $load 0] getName]/[[lindex $load 1] getName]"
    }
    lappend pins $pin
  }
  return $pins
}

# nets that detoured in earlier passes
set detoured_before {}
if {[file exists $eco/detour_nets.txt]} {
  set file [open $eco/detour_nets.txt]
  set detoured_before [split [string trim [read $file]] \n]
  close $file
}
set detour_file [open $eco/detour_nets.txt a]

set index 0
foreach {kind nets} [list data $data_nets clock $clock_nets] {
  foreach name [dict keys $nets] {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    set driver_master ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
        set driver_master [$master getName]
      } elseif {![string match *diode* [$master getName]]} {
        lappend loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $xy
        set driver_master port
      }
    }
    if {$driver eq ""} continue
    if {[string match *conb* $driver_master]} {
      if {[llength $loads] > 1} {
        tie_split $net
      }
      continue
    }
    set far {}
    foreach load $loads {
      lassign $load inst mterm x y
      if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > [dbu 80.0]} {
        lappend far $load
      }
    }
    # A net over its limit with every load within 80 um detours round a congested patch. Its driver
    # is left to repair_design and its wires are cleared. If a later pass finds it over again, all
    # its loads get a buffer beside the driver, because a resized driver that lands far away goes
    # back to its old master.
    if {[llength $far] == 0 && $kind eq "data" && [$net getName] in $detoured_before} {
      incr index
      lassign $driver x y
      puts "[$net getName]: over its slew limit as extracted again, its loads within 80 um, all [llength $loads] loads buffered beside the driver at [format {%.1f %.1f} [microns $x] [microns $y]] um"
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [load_pins $loads] -location [list [microns $x] [microns $y]] \
        -buffer_name eco_detour_buffer_${pass}_$index -net_name eco_detour_net_${pass}_$index
      continue
    }
    if {[llength $far] == 0} {
      puts $detour_file [$net getName]
      dict set nets_with_new_wires [$net getName] $net
      puts "[$net getName]: over its slew limit as extracted, its loads within 80 um, left to repair_design and routed again"
      continue
    }
    if {$kind eq "data"} {
      set x [expr {([lindex $driver 0] + [tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]) / 2}]
      set y [expr {([lindex $driver 1] + [tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / [llength $far]) / 2}]
      incr index
      puts "[$net getName]: data net over its slew limit as extracted, [llength $far] of [llength $loads] loads over 80 um away buffered at [format {%.1f %.1f} [microns $x] [microns $y]] um (sky130_fd_sc_hd__buf_4)"
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [load_pins $far] -location [list [microns $x] [microns $y]] \
        -buffer_name eco_slew_buffer_${pass}_$index -net_name eco_slew_net_${pass}_$index
      continue
    }
    set cell [expr {[string match *clkbuf_* $driver_master] ? $driver_master : "sky130_fd_sc_hd__clkbuf_8"}]
    foreach group [load_groups $far] {
      set nearest [lindex $group 0]
      lassign [centre_of $group] centre_x centre_y
      foreach load $group {
        if {[distance $load $centre_x $centre_y] < [distance $nearest $centre_x $centre_y]} {
          set nearest $load
        }
      }
      lassign [lrange $nearest 2 3] x y
      incr index
      puts "[$net getName]: clock net over its slew limit as extracted, [llength $group] of [llength $loads] loads over 80 um away ([format %.0f [microns [half_perimeter $group]]] um across) buffered at [format {%.1f %.1f} [microns $x] [microns $y]] um ($cell)"
      insert_buffer -buffer_cell $cell -load_pins [load_pins $group] -location [list [microns $x] [microns $y]] \
        -buffer_name eco_slew_buffer_${pass}_$index -net_name eco_slew_net_${pass}_$index
    }
  }
}
close $detour_file
# A 10% slew and load margin is enough, because only new nets lack extracted parasitics.
proc repair {} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
  puts -nonewline "after repair, on extracted and estimated parasitics: "
  misses
}
repair

# placement of new and resized cells only
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
proc legalize {} {
  global before
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set names [place_cells]
  if {[llength $names]} {
    puts "ECO placement: cells within 20 um of those freed: [free_near $names [dbu 20.0]]"
    if {[llength [place_cells]]} {
      puts "ECO placement: every cell is freed"
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      detailed_placement
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# repair after a legalization
# A short net's global route from the routed guides can miss a load, and repair_design then stops
# (RSZ-0074). On that error the placement estimate and the extraction are read again and the
# repair runs once more. If it stops again, repair_timing runs alone because it builds a net only
# to buffer a violating path. The reread gives nets that the first repair changed their old
# parasitics (STA-1651), which the next pass's extraction corrects.
proc repair_again {} {
  global eco pass
  if {![catch {repair} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "ECO placement: repair_design stopped on RSZ-0074; the placement estimate and the extracted parasitics read again"
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/pass_${pass}_$corner.spef
  }
  if {![catch {repair} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "ECO placement: repair_design stopped on RSZ-0074 again; repair_timing alone"
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
  puts -nonewline "after repair, on extracted and estimated parasitics: "
  misses
}

# resized cells that found no room near their place
# The legalizer can take a resized cell whole rows away, and its nets then run that far. A resized
# cell that lands over 20 um from its place goes back to its old master and place, is held there,
# and the repair runs again, for up to three legalizations a pass. Held cells are not marked
# dont_touch because repair_design then fails to buffer a net with a held load (RSZ-3006).
# A held cell that the repair resizes again stays where the next legalization puts it if it had
# landed within 50 um, because that move adds at most 100 um of wire (about 31 fF at the round's
# estimate), which its stronger master drives. One that had landed farther goes back again.
set reach [dbu 20.0]
set held_reach [dbu 50.0]
set held {}
set held_moves {}
# The orientation is restored too, because the legalizer flips a cell to its new row's, and back
# on its old row the cell would have its rails on the wrong side.
proc restore {inst} {
  global before before_orient
  lassign [dict get $before [$inst getName]] master location
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  $inst setOrient [dict get $before_orient [$inst getName]]
  $inst setLocation {*}$location
}
for {set attempt 1} {1} {incr attempt} {
  set again 0
  foreach inst $held {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]
        && [dict get $held_moves $inst] > $held_reach} {
      restore $inst
      incr again
    }
  }
  if {$again} {
    puts "ECO placement: $again held cells that had landed over 50 um away resized again by the repair, put back"
  }
  legalize
  set far {}
  set moves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName]} continue
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $reach} {
      set moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
      set note ""
      if {$inst ni $held} {
        lappend far $inst
        dict set moves $inst $moved
      } else {
        set note ", resized again after it was held, stands"
      }
      puts [format "ECO placement: %s resized from %s to %s landed %.1f um away%s" $name $master \
        [[$inst getMaster] getName] [microns $moved] $note]
    }
  }
  if {[llength $far] == 0} break
  if {$attempt == 3} {
    puts "ECO placement: [llength $far] resized cells stay over 20 um from their places after $attempt legalizations"
    break
  }
  foreach inst $far {
    restore $inst
    lappend held $inst
    dict set held_moves $inst [dict get $moves $inst]
  }
  # The other changed cells have moved off their nets' wire ends, and the resizer builds a net's
  # tree from its routed wire, so those wires go now rather than after the last legalization.
  set stale [changed_nets $before]
  destroy_wires $stale
  puts "ECO placement: [llength $far] resized cells back to their masters and places, held; [dict size $stale] nets of moved cells lose their wires; repair again"
  repair_again
}

# wires of changed nets
set changed [changed_nets $before]
dict for {name net} $nets_with_new_wires {
  dict set changed $name $net
}
destroy_wires $changed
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
  # The router names every pin without access before it stops, and all of them are taken at once.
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
# Antennas wait for a pass with nothing else to repair, or for the last repairing pass.
if {$pass == $::env(XCOR_ECO_PASSES)} {
  finish $eco/6_eco_route.odb
} else {
  file copy -force $eco/6_eco_route.odb $::env(XCOR_ECO_OUTPUT)
}
verdict repaired
