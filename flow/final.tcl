# Final views: database, DEF, netlist, constraints, parasitics, GDS, abstract and timing views

source [file join [file dirname [info script]] setup.tcl]
set views $work/views
file mkdir $views
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set corner_libs {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95}
set corner_rules {slow max fast min}

# one corner or mode
# Each corner is written in a session of its own: with both corners loaded, the fast timing
# view gets the slow clock-to-output and hides hold misses at the top.
if {[info exists ::env(XCOR_CORNER)]} {
  set corner $::env(XCOR_CORNER)
  read_liberty $cells/lib/[dict get $corner_libs $corner].lib
  foreach master $sram_masters {
    read_liberty $kit/${master}_TT_1p8V_25C.lib
  }
  read_db $work/final.odb

  # parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
  write_spef $views/xcor_$corner.spef
  read_spef $views/xcor_$corner.spef

  # timing view
  # The view is written without the SDC's driving cell on the inputs, which the timing model would
  # otherwise count into every arc from a clock port.
  set ::clock_tree_built 1
  read_constraints $views/xcor_func_model.sdc
  puts "$corner corner, extracted:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name xcor_$corner -cell_name xcor $views/xcor_$corner.lib
  exit
}
if {[info exists ::env(XCOR_MODE)]} {
  read_corners
  read_db $work/final.odb
  set ::clock_tree_built 1
  foreach sdc $::env(XCOR_MODE_SDC) {
    read_constraints $sdc
  }
  write_sdc -no_timestamp $views/xcor_$::env(XCOR_MODE).sdc
  exit
}

read_corners
read_db $work/6_eco.odb
set block [ord::get_db_block]

# database, DEF and netlist
# Both are written before any extraction, which drops the router's patches.
global_connect
check_supplies
write_db $work/final.odb
write_def $work/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $work/final.v

# abstract
write_abstract_lef -bloat_occupied_layers $views/xcor.lef

# constraints by mode
set model_sdc [open $views/xcor_func_model.sdc w]
set source [open constraints/xcor_func.sdc]
puts $model_sdc [regsub -all -line {^set_driving_cell .*$} [read $source] {}]
close $source
close $model_sdc
set openroad [list openroad -no_init -threads $threads -exit [info script]]
set modes [list \
  func {constraints/xcor_func.sdc constraints/xcor_func_use.sdc} \
  shift {constraints/xcor_shift.sdc}]
foreach {mode sdc} $modes {
  exec env XCOR_MODE=$mode XCOR_MODE_SDC=$sdc {*}$openroad >@ stdout 2>@ stderr
}

# parasitics and timing views, a session per corner
foreach corner {slow fast} {
  exec env XCOR_CORNER=$corner {*}$openroad >@ stdout 2>@ stderr
}

# GDS
# The layer map of the platform's KLayout technology has no fill layers, so fill shapes from the
# DEF would land on layers of their own: the run-time copy maps met1.FILL to met5.FILL onto the
# kit's metal fill layers (36/28, 41/28, 34/28, 51/28 and 59/28). Its LEF paths are absolute, since KLayout counts relative ones from the
# DEF's folder and otherwise drops the vias with only a warning.
set platform $::env(FLOW_HOME)/platforms/sky130hd
file copy -force $platform/sky130hd.lyp $work/xcor.lyp
set source [open $platform/sky130hd.lyt]
set technology [read $source]
close $source
set fill_layers {'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';}
regsub {layer_map\('areaid} $technology "layer_map($fill_layers'areaid" technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>[file normalize $work]</base-path>" technology
regsub {<layer-properties_file>[^<]*</layer-properties_file>} $technology \
  {<layer-properties_file>xcor.lyp</layer-properties_file>} technology
set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach master $sram_masters {
  lappend lefs $kit/$master.lef
}
set lef_files ""
foreach lef $lefs {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology
set copy [open $work/xcor.lyt w]
puts -nonewline $copy $technology
close $copy

set layouts [list $cells/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
  lappend layouts $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds
}
exec klayout -zz -rd design_name=xcor -rd in_def=$work/final.def -rd in_files=[join $layouts] \
  -rd seal_file= -rd out_file=$work/final.gds -rd tech_file=$work/xcor.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
