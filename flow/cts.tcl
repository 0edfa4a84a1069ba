# Clock tree: clk and ring_clk, SRAM clocks on the register tree, timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
read_db $work/4_place.odb
set block [ord::get_db_block]
read_corners
read_constraints constraints/xcor_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edf*}]
file mkdir $work/reports

proc is_flop {inst} {
  return [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]
}

proc report_timing_corners {stage} {
  global work
  puts "$stage, setup at the slow corner:"
  report_checks -path_delay max -scenes slow -format end -group_path_count 1
  report_tns -max -digits 3
  puts "$stage, hold at the fast corner:"
  report_checks -path_delay min -scenes fast -format end -group_path_count 1
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $work/reports/$stage.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $work/reports/$stage.hold.rpt
}

# The tool's skew report counts the clock gates' enable checks too. This one gives the spread of
# clock arrival over the registers alone, as the SDC's mean-arrival procedure measures it for the port budgets.
proc report_register_latency {} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set values {}
      dict for {pin corners} $pins {
        lappend values [expr {[dict get $corners $corner] * 1e9}]
      }
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%s at %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $clock $corner [llength $values] [lindex $values 0] [lindex $values end] $mean \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
}

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the flops that
# capture their read data. We take every SRAM clock pin whose net also clocks flops off that net
# here, and hang it on the leaf net of its nearest flop once the tree stands. A pin that is the only
# load of its clock gate stays where it is.
set sram_pins {}
foreach master $sram_masters {
  foreach inst [macros_of $master] {
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      set net [$iterm getNet]
      set flops {}
      foreach sink [$net getITerms] {
        if {[is_flop [$sink getInst]]} {
          lappend flops [$sink getInst]
        }
      }
      if {[llength $flops] == 0} continue
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      set best 1e30
      foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $flop
        }
      }
      lappend sram_pins [list $iterm $nearest]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# clock tree
# No non-default rules on the tree: repair after the tree then stops on them (ODB-0445, GRT-0183),
# and single-width met3 and met4 carry the tree at 75 MHz. Dummy loads are left out, since with
# two corners loaded the builder finds no master for its dummy inverter (CTS-0118).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# clock roots
# The clock pins sit on the core's edge and the tree's root lands near its middle, so the port's
# own driver would carry the trunk (1.5 ns of slew at the slow corner). A strong buffer next to each
# pin takes the trunk instead. It goes in after the tree, since the builder skips a net that
# already has a clock buffer.
foreach clock {clk ring_clk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 5.0]), [$core xMax] - [dbu 10.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 5.0]), [$core yMax] - [dbu 5.0])}]
  insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [microns $x] [microns $y]] -buffer_name ${clock}_root_buffer -net_name ${clock}_root
}

# SRAM clock pins onto the register tree
foreach pair $sram_pins {
  lassign $pair iterm flop
  set leaf [[$flop findITerm CLK] getNet]
  $iterm connect $leaf
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName] with [$flop getName]"
}

# port budgets after the tree
# The SDC measures the mean clock arrival at the registers once the tree is built, and the input
# and output delays then count from that arrival.
set ::clock_tree_built 1
read_constraints constraints/xcor_func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_register_latency
report_timing_corners cts

# timing repair
# Some enable nets into the clock gates leave the tree stage over the slew limit, and
# repair_timing leaves slew alone, so repair_design runs first.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.1 -repair_tns 100 -verbose

# detailed placement
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_register_latency
report_timing_corners repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area

write_db $work/5_cts.odb
