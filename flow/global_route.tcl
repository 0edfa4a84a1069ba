# Global routing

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
# The layer adjustments are set here rather than before placement, because the placer reads them
# too and would inflate the cells. met1 and met2 carry the cells' pins and rails, so they keep a
# reserve, without which detailed routing ends in met1 shorts. met3 gives up its reserve, and met4
# in the base, because the remaining congestion lies over the bank channels. The cut keeps 25% of
# met1 rather than 30% for the tracker nets that cross the west mouth of its bank channel.
set_routing_layers -signal met1-met4 -clock met3-met4
set adjustments [expr {$revision eq "cut" ? {met1 0.25 met2 0.25 met3 0.0 met4 0.1} : {met1 0.3 met2 0.25 met3 0.0 met4 0.0}}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Detailed routing starts only from a global route without overflow, so any congested edge stops
# the stage, with the database kept for inspection.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file delete -force $work/reports/congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $work/reports/congestion.rpt -verbose
set said [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $said -> - - overflow]} {
  error "no overflow total in the global router's congestion report"
}
set congested 0
if {[file exists $work/reports/congestion.rpt]} {
  set report [open $work/reports/congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "global route: overflow $overflow, $congested congested edges"
if {$overflow > 0 || $congested > 0} {
  write_db $work/6_1_global_failed.odb
  error "global routing left $congested congested edges"
}
estimate_parasitics -global_routing
report_routed_timing global_route

# repair on global-route parasitics
# Long nets are split and slew and capacitance keep a 30% margin before the antenna repair,
# because a long net otherwise collects many diodes whose stubs the estimate does not see, and its
# extracted slew comes out far worse.
# A margin of 50 keeps the resizer in its first iteration for too long.
global_route -start_incremental
repair_design -max_wire_length 600 -slew_margin 30 -cap_margin 30
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -verbose
detailed_placement
file delete -force $work/reports/congestion_repair.rpt
global_route -end_incremental -congestion_report_file $work/reports/congestion_repair.rpt
if {[file exists $work/reports/congestion_repair.rpt]} {
  set report [open $work/reports/congestion_repair.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$congested > 0} {
    write_db $work/6_1_global_failed.odb
    error "the repair's reroute left $congested congested edges"
  }
}
estimate_parasitics -global_routing
report_routed_timing global_route_repaired

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
write_guides $work/route.guide
report_design_area
write_db $work/6_1_grt.odb

