# Global routing, repair on its parasitics, and antenna repair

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
# met1 and met2 carry the cells' pins and rails, so the global router is held well below their
# track counts there. At the platform's flat 0.2 it put 36% of the wire on met1, and detailed
# routing then ended with tens of thousands of met1 shorts (r08). At 0.45 and 0.35 the base of
# r14 kept 412 overflows, at most two tracks on an edge, all in the bank cluster's column channel
# and east side gap, so met1 and met2 take 0.4 and 0.3. The cut's bank cluster has 35 um less
# channel, and its best placement (r20) still overflowed the horizontal tracks past the west banks
# on every layer (met1 802, met3 663), so the cut keeps less of met1 and met2 in reserve.
set_routing_layers -signal met1-met4 -clock met3-met4
set adjustments [expr {$revision eq "cut" ? {met1 0.3 met2 0.25 met3 0.1 met4 0.1} : {met1 0.4 met2 0.3 met3 0.1 met4 0.1}}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Congested edges are left to the detailed router, since each is one or two tracks over while the
# met1 and met2 adjustments keep 40% and 30% of their tracks in reserve; the router's count is
# the judge. More than 1,000, where the placement itself is at fault (r10's cut had 13,123),
# stop the stage, with the database kept for inspection.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file delete -force $work/reports/congestion.rpt
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $work/reports/congestion.rpt -verbose
set congested 0
if {[file exists $work/reports/congestion.rpt]} {
  set report [open $work/reports/congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "global route: $congested congested edges"
if {$congested > 1000} {
  write_db $work/6_1_global_failed.odb
  error "global routing left $congested congested edges"
}
estimate_parasitics -global_routing
report_routed_timing global_route

# repair on global-route parasitics
# With congested edges left, every incremental reroute runs the maze router, and this repair
# spent 25 minutes in r15 without finishing a net. It then waits for the ECO stage, which works
# on extracted parasitics.
if {$congested == 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $work/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_routed_timing global_route_repaired
}

# antennas
# Antenna repair reroutes each net that gets a diode, and with congested edges left that runs the
# maze router on one thread: with the base's 95 the reroute of 3,361 nets after 2,316 diodes had not
# ended after 90 minutes (r18), and with the cut's 34 that of 4,243 nets after 15 (r21). So the
# repair runs here only on a global route without congestion, and otherwise after detailed routing.
if {$congested == 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
}
check_placement -verbose
write_guides $work/route.guide
report_design_area
write_db $work/6_1_grt.odb

