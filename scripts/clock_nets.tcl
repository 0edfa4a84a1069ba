# Per clock net: length, capacitance, slew and latency at ss on one database and one kind of parasitics
#
#   DATABASE=build/cut/5_cts.odb PARASITICS=placement TABLE=build/cut/cts.csv \
#     openroad -no_init -threads 2 -exit scripts/clock_nets.tcl
#
# PARASITICS is placement, global_routing, reroute (global route again in this session, then its
# estimate) or the path of a SPEF. WIRE_RC names a file of set_layer_rc and set_wire_rc lines read
# after the platform's, for trials of the estimate.

foreach name {DATABASE PARASITICS TABLE XCOR_KIT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ss corner
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(XCOR_KIT)/${master}_TT_1p8V_25C.lib
}

# clocks as the functional SDC makes them, propagated
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(WIRE_RC)]} {
  source $::env(WIRE_RC)
}
set_routing_layers -signal met1-met4 -clock met3-met4
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$parasitics eq "reroute"} {
  # The global-route stage's layer adjustments, the base's unless ADJUSTMENTS gives the cut's.
  set adjustments {met1 0.3 met2 0.25 met3 0.0 met4 0.0}
  if {[info exists ::env(ADJUSTMENTS)]} {
    set adjustments $::env(ADJUSTMENTS)
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  error "PARASITICS must be placement, global_routing, reroute or a SPEF file, not '$parasitics'"
}

# macro boxes
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_macro {x0 y0 x1 y1} {
  global macros
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$high_x > $left && $low_x < $right && $high_y > $bottom && $low_y < $top} {
      return 1
    }
  }
  return 0
}

# A sink is blocked when both L-shaped routes from the driver to it run over a macro.
proc blocked {x0 y0 x1 y1} {
  set first [expr {[crosses_macro $x0 $y0 $x1 $y0] || [crosses_macro $x1 $y0 $x1 $y1]}]
  set second [expr {[crosses_macro $x0 $y0 $x0 $y1] || [crosses_macro $x0 $y1 $x1 $y1]}]
  return [expr {$first && $second}]
}

# A pin without a value counts as zero, and the count of such pins is printed at the end.
set missing 0
proc pin_value {pin property} {
  global missing
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value]} {
    incr missing
    return 0.0
  }
  return $value
}

# table
set table [open $::env(TABLE) w]
puts $table "net,driver,leaf,fanout,hpwl_um,routed_um,met1_um,met2_um,met3_um,met4_um,vias,blocked_sinks,wire_ff,total_ff,driver_slew_ps,sink_slew_ps,latency_ns"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set leaf 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [list $pin [[[$iterm getInst] getMaster] getName] $x $y]
    } else {
      lappend sinks [list $pin $x $y]
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock] || [string match sky130_fd_sc_hd__*df* [$sink_master getName]]} {
        set leaf 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
    set driver [list [$bterm getName] port $x $y]
  }
  if {$driver eq "" || [llength $sinks] == 0} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]
  set wire [$net getWire]
  # The router gives one value per layer of its stack (masterslice, via, li1, mcon, met1 and so
  # on): database units for metal layers, counts for cut layers.
  set layers {0 0 0 0 0 0 0 0 0 0 0 0 0}
  if {$wire ne "NULL"} {
    set layers [drt::route_layer_lengths $wire]
  }
  lassign $layers - - li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5
  set routed [expr {($li1 + $met1 + $met2 + $met3 + $met4 + $met5) / double($units)}]

  lassign $driver driver_pin master driver_x driver_y
  set blocked_sinks 0
  foreach sink $sinks {
    lassign $sink pin x y
    incr blocked_sinks [blocked $driver_x $driver_y $x $y]
  }

  if {$master eq "port"} {
    set source [get_ports $driver_pin]
  } else {
    set source [get_pins $driver_pin]
  }
  set driver_slew [pin_value $source slew_max]
  set timing_net [get_nets -of_objects [get_pins [lindex $sinks 0 0]]]
  set wire_cap [$timing_net wire_capacitance [sta::cmd_scene] max]
  set total_cap [$timing_net capacitance [sta::cmd_scene] max]
  set sink_slew 0.0
  set latency 0.0
  foreach sink $sinks {
    set pin [get_pins [lindex $sink 0]]
    set sink_slew [expr {max($sink_slew, [pin_value $pin slew_max])}]
    set latency [expr {max($latency, [pin_value $pin arrival_max_rise])}]
  }
  set lengths [lmap length [list $met1 $met2 $met3 $met4] {expr {$length / double($units)}}]
  puts $table [format "%s,%s,%d,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%d,%d,%.2f,%.2f,%.1f,%.1f,%.4f" \
    [$net getName] $master $leaf [llength $sinks] $hpwl $routed {*}$lengths [expr {$via + $via2 + $via3}] \
    $blocked_sinks [expr {$wire_cap * 1e15}] [expr {$total_cap * 1e15}] [expr {$driver_slew * 1e3}] \
    [expr {$sink_slew * 1e3}] $latency]
  incr count
}
close $table
puts "clock nets written to $::env(TABLE): $count, pins without a slew or arrival: $missing"
