# Placement

source [file join [file dirname [info script]] setup.tcl]
read_db $work/3_pdn.odb
set block [ord::get_db_block]
read_corners
read_constraints constraints/xcor_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
file mkdir $work/reports

# cells the resizer may not use: the platform's list, and the enable flops as in synthesis
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edf*}]

# Report setup at the slow corner, where the block is judged, and write the worst paths.
proc report_stage {stage} {
  global work
  estimate_parasitics -placement
  puts "$stage placement, slow corner:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $work/reports/$stage.setup.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > $work/reports/$stage.endpoints.rpt
}

# scan flops
# The stitched netlist already holds every flop as its scan twin on a chain, and placement adds
# nothing to scan, so both revisions keep the same chains.
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__df* $master] || [string match sky130_fd_sc_hd__edf* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match sky130_fd_sc_hd__sdf* $master]} {
    incr scan_flops
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops are not scan flops, such as [lrange $plain 0 2]"
}
puts "scan flops: $scan_flops"

# port buffers
# Every port gets a buffer next to its pin. This comes before global placement, so that the
# high-fanout inputs (scan_en, test_mode and the resets) start from a cell that the timing-driven
# repair can size and buffer.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# tie cells beside their loads
# Synthesis leaves one conb_1 for loads far apart, such as the write enables of four delay macros
# 1,467 um apart. Each tie load gets its own tie cell here, so global placement puts it beside its
# load before there are wires or diodes.
foreach port {HI LO} {
  repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/$port
}

# global placement
# The CI run stops after this step and leaves out the timing-driven passes, which take most of
# the stage's time and change nothing that its checks look at.
# Routability-driven placement is off because it inflates the middle region's cells, and detailed
# routing then fails on met1 there. A plain target just above the uniform density spreads the
# middle's logic into the channels and edge rows instead.
set stop_after_global [expr {[info exists ::env(XCOR_STOP_AFTER)] && $::env(XCOR_STOP_AFTER) eq "global"}]
set placement_mode [expr {$stop_after_global ? {} : {-timing_driven}}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement {*}$placement_mode -density 0.58

# The density screens guide global placement only. The detailed placer takes any hard blockage
# as full and would push the capture flops out of the channels, so the screens become soft here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

# checks on the constraints
# An endpoint that no constraint reaches would pass every later report unnoticed.
with_output_to_variable said {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
puts $said
if {[regexp {[0-9]+ unconstrained endpoints?|[0-9]+ unclocked register|combinational loop} $said]} {
  error "check_setup found unconstrained logic"
}
global_connect
check_supplies
write_db $work/4_1_global.odb
if {$stop_after_global} {
  exit
}
report_stage global

# repair
# Setup repair runs here as well as after the tree, because the one-cycle NCO add into the delay
# buffer's read address depends on how far its wire crosses the west cluster.
estimate_parasitics -placement
repair_design
repair_timing -setup

# detailed placement
# Legalizing moves cells far enough to leave a few SRAM read-data pins over their 27.56 fF, so
# a second repair follows, and the cells that it adds are legalized in turn.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
report_stage detailed
report_design_area

write_db $work/4_place.odb
