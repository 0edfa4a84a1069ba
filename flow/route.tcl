# Detailed routing and fill

source [file join [file dirname [info script]] setup.tcl]
read_db $work/6_1_grt.odb
set block [ord::get_db_block]
read_corners
set ::clock_tree_built 1
read_constraints constraints/xcor_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
file mkdir $work/reports

# detailed route
detailed_route \
  -output_drc $work/reports/route_drc.rpt \
  -output_maze $work/reports/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# No antenna repair runs here, because each round costs a full detailed route and the ECO round
# reroutes and repairs antennas in any case. The check below reports what is left for it.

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
