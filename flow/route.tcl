# Routing: global route, antenna repair, detailed route, fill

source [file join [file dirname [info script]] setup.tcl]
read_db $work/5_cts.odb
set block [ord::get_db_block]
read_corners
set ::clock_tree_built 1
read_constraints constraints/xcor_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edf*}]
file mkdir $work/reports

proc report_routed_timing {stage} {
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

# routing layers
# Signals stay on met1 to met4; met5 carries only the grid. The layer adjustments are set here
# rather than before placement, since the placer reads them too and would inflate the cells.
# Heavier adjustments on met1 and met2 (0.6 and 0.45, or 0.45 and 0.35) left 5,500 and 611
# overflows in the base revision; the platform's flat 0.2 routes it with none.
# The cut revision overflowed by 286 at 0.2, in the tiles west of the delay macros and in the
# rows along their north edge, where its narrower delay channel (64.9 um against 100.3) pushes
# the interpolator's nets around the macros. There it takes 0.1, and the detailed router works
# out the tighter tracks.
set_routing_layers -signal met1-met4 -clock met3-met4
set adjustment [expr {$revision eq "cut" ? 0.1 : 0.2}]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Any overflow stops the stage here, with the congested database kept for inspection.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $work/reports/congestion.rpt -verbose} message]} {
  write_db $work/6_1_global_failed.odb
  error "global routing overflowed: $message"
}
estimate_parasitics -global_routing
report_routed_timing global_route

# repair on global-route parasitics
# This is a no-op while the tree stage's margins hold.
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $work/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_routed_timing global_route_repaired

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
write_guides $work/route.guide

# detailed route
detailed_route \
  -output_drc $work/reports/route_drc.rpt \
  -output_maze $work/reports/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# A diode added after detailed routing needs another detailed route, so we allow two more rounds.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route \
      -output_drc $work/reports/route_drc.rpt \
    -output_maze $work/reports/maze.log \
    -verbose 1
}

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect
check_supplies

# checks
check_antennas -report_file $work/reports/antennas.rpt
set markers 0
if {[file exists $work/reports/route_drc.rpt]} {
  set report [open $work/reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "router violations: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db $work/6_route.odb
write_def $work/6_route.def
