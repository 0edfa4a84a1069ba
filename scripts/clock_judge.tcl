# Clock figures of a tree-stage database on a fresh global route with clock-calibrated RC
#
#   DATABASE=build/base/5_cts.odb REVISION=base XCOR_KIT=build/kit TABLE=build/base/judge.csv \
#     openroad -no_init -threads 2 -exit scripts/clock_judge.tcl
#
# TABLE is optional and gets one line per register clock pin.

foreach name {DATABASE REVISION XCOR_KIT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set revision $::env(REVISION)
if {$revision ni {base cut}} {
  error "REVISION must be base or cut, not '$revision'"
}
set threads 2
if {[info exists ::env(XCOR_THREADS)]} {
  set threads $::env(XCOR_THREADS)
}
set_thread_count $threads
set project [file dirname [file dirname [file normalize [info script]]]]

read_db $::env(DATABASE)
set block [ord::get_db_block]

# A placed database without its tree would be timed as if one wire fed every register. After the
# tree every register clock pin hangs on a clock buffer.
set untreed 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver ""
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[[$term getInst] getMaster] getName]
    }
  }
  if {![string match sky130_fd_sc_hd__clkbuf_* $driver]} {
    incr untreed
  }
}
if {$untreed} {
  error "$untreed register clock pins of $::env(DATABASE) are not on a clock buffer: judge a database after the clock tree"
}

# ss and tt corners
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow typical
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner typical $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty -corner slow $::env(XCOR_KIT)/${master}_TT_1p8V_25C.lib
  read_liberty -corner typical $::env(XCOR_KIT)/${master}_TT_1p8V_25C.lib
}
set ::clock_tree_built 1
read_sdc $project/constraints/xcor_func.sdc

# calibrated RC
# The platform's met1 and met2 resistance is under half of what extraction gives on clock nets at
# ss, so these per-layer values are fitted on extracted clock nets. The typical corner scales them
# by the ratio of nominal to maximum RC on those nets (0.864 for resistance, 0.919 for capacitance).
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
foreach {layer resistance capacitance} {
  met1 1.95e-3 1.86e-4
  met2 1.63e-3 1.79e-4
  met3 1.567e-4 2.30e-4
  met4 1.567e-4 1.96e-4
} {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
  set_layer_rc -corner typical -layer $layer -resistance [expr {$resistance * 0.864}] \
    -capacitance [expr {$capacitance * 0.919}]
}

# global route
# The global-route stage's layers and adjustments. We route afresh rather than read a stage's
# guides back, since the cut's guides snap 0.86 um off the pins and leave every net without wire.
set_routing_layers -signal met1-met4 -clock met3-met4
set adjustments [expr {$revision eq "cut" ? {met1 0.3 met2 0.25 met3 0.0 met4 0.1} : {met1 0.3 met2 0.25 met3 0.0 met4 0.0}}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A congested route is not one that the flow would go on with, so its overflow is reported.
utl::teeStringBegin
global_route -allow_congestion -verbose
set said [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $said -> - - overflow]} {
  error "no overflow total in the global router's report"
}
puts "judge: global route overflow $overflow"
utl::teeStringBegin
estimate_parasitics -global_routing
set said [utl::teeStringEnd]
set unrouted [regexp -all {\[WARNING EST-0026\]} $said]
if {$unrouted} {
  error "$unrouted pins have no global route, so their nets have no parasitics"
}

# Port registers as the clock-tree stage finds them, with the scan chains' first and last
# registers added, since the sign-off's port skew holds those too (166 on clk, 128 on ring_clk).
proc port_registers {} {
  set registers {}
  set inputs [get_ports -quiet {sta_* ro_* dm_* ring_in_* scan_in*} -filter "direction==input"]
  set outputs [get_ports -quiet {pair_* ro_* dm_* ring_out_* scan_out*} -filter "direction==output"]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin ne "NULL"} {
      dict set registers [[$pin getInst] getName] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$pin ne "NULL"} {
      dict set registers [[$pin getInst] getName] 1
    }
  }
  return $registers
}

# Worst of rise and fall at one corner, in ns.
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge $corner max 0 6]
    if {![string is double -strict $value]} {
      error "no $edge slew at $corner on [sta::get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# register arrivals
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set ports [port_registers]
if {[dict size $latencies] == 0 || [dict size $ports] == 0} {
  error "no register arrivals ([dict size $latencies] clocks) or no port registers ([dict size $ports])"
}
set rows {}
dict for {clock pins} $latencies {
  foreach corner {slow typical} {
    set values {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        error "[sta::get_full_name $pin] has no $clock arrival at $corner"
      }
      lappend values [dict get $corners $corner]
    }
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set worst(slow) {0 ""}
  set worst(typical) {0 ""}
  set over 0
  set near 0
  set count 0
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    set port [dict exists $ports [[[sta::sta_to_db_pin $pin] getInst] getName]]
    set offsets {}
    foreach corner {slow typical} {
      set offset [expr {([dict get $corners $corner] - $mean($clock,$corner)) * 1e9}]
      lappend offsets $offset
      if {$port && abs($offset) > abs([lindex $worst($corner) 0])} {
        set worst($corner) [list $offset $name]
      }
    }
    if {$port} {
      incr count
      set largest [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
      incr over [expr {$largest > 0.5}]
      incr near [expr {$largest > 0.3}]
    }
    lappend rows [list $clock $name $port {*}[lmap corner {slow typical} {expr {[dict get $corners $corner] * 1e9}}] \
      {*}$offsets [expr {[pin_slew $pin typical] * 1e3}]]
  }
  foreach corner {slow typical} {
    lassign $worst($corner) offset name
    puts [format "judge: %s at %s: %d registers, mean %.3f ns, %d port registers, worst %+.3f ns (%s)" \
      $clock $corner [dict size $pins] [expr {$mean($clock,$corner) * 1e9}] $count $offset $name]
  }
  puts [format "judge: %s port registers over 0.5 ns from the mean: %d, over 0.3 ns: %d" $clock $over $near]
}

# clock pin slew at tt
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend slews [list [expr {[pin_slew $pin typical] * 1e3}] [sta::get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap slew $slews {expr {[lindex $slew 0] > 150.0 ? 1 : [continue]}}]]
puts [format "judge: clock pins over 150 ps at typical: %d of %d, worst %.1f ps (%s)" \
  $over [llength $slews] {*}[lindex $slews 0]]

# clock net slew at ss
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst_slew 0.0
  set sinks 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set worst_slew [expr {max($worst_slew, [pin_slew $pin slow])}]
    incr sinks
  }
  if {$sinks} {
    lappend nets [list $worst_slew [$net getName]]
  }
}
set nets [lsort -real -decreasing -index 0 $nets]
set over [lmap net $nets {expr {[lindex $net 0] > 0.75 ? [lindex $net 1] : [continue]}}]
puts [format "judge: clock nets over 0.75 ns at slow: %d of %d, worst %.3f ns (%s)" \
  [llength $over] [llength $nets] {*}[lindex $nets 0]]
foreach net [lrange $nets 0 [expr {max([llength $over], 5) - 1}]] {
  puts [format "judge: clock net %s %.3f ns" [lindex $net 1] [lindex $net 0]]
}

report_worst_slack -max -digits 3

if {[info exists ::env(TABLE)]} {
  set table [open $::env(TABLE) w]
  puts $table "clock,pin,port,slow_ns,typical_ns,slow_offset_ns,typical_offset_ns,typical_slew_ps"
  foreach row $rows {
    puts $table [format "%s,%s,%d,%.4f,%.4f,%+.4f,%+.4f,%.1f" {*}$row]
  }
  close $table
}
