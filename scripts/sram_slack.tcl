# Worst setup and hold slack through the SRAM macros, beside the worst of all paths, for one mode and corner
# Run by scripts/sram_figures.py as openroad -exit scripts/sram_slack.tcl with XCOR_CORNER (ss or ff),
# XCOR_MODE_SDC, XCOR_KIT, XCOR_FINAL_DB and XCOR_SPEF set. Prints one line that starts with RESULT.

set corner $::env(XCOR_CORNER)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
  error "XCOR_CORNER must be ss or ff, not '$corner'"
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/[dict get $libraries $corner].lib

# The macros have a typical view only, which both corners use, as in sign-off.
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}
foreach master $sram_masters {
  read_liberty $::env(XCOR_KIT)/${master}_TT_1p8V_25C.lib
}
read_db $::env(XCOR_FINAL_DB)
read_spef $::env(XCOR_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(XCOR_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# macro pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 8} {
  error "expected eight SRAM macros, found [llength $macros]"
}
set sram_inputs {}
set sram_clocks {}
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^clk[01]$} $port]} {
      lappend sram_clocks $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend sram_inputs $pin
    }
  }
}

# Worst slack and its endpoint over the paths that find_timing_paths gives for the arguments. The
# slack is read before the next search, which frees these paths.
proc worst {delay args} {
  set best ""
  set where ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  if {$best eq ""} {
    error "no $delay path for $args"
  }
  return [list $best $where]
}

lassign [worst max] setup_all setup_all_at
lassign [worst min] hold_all hold_all_at
lassign [worst max -to $sram_inputs] setup_into setup_into_at
lassign [worst min -to $sram_inputs] hold_into hold_into_at
lassign [worst max -from $sram_clocks] setup_from setup_from_at
lassign [worst min -from $sram_clocks] hold_from hold_from_at

set setup_sram [expr {min($setup_into, $setup_from)}]
set setup_sram_at [expr {$setup_into <= $setup_from ? $setup_into_at : $setup_from_at}]
set hold_sram [expr {min($hold_into, $hold_from)}]
set hold_sram_at [expr {$hold_into <= $hold_from ? $hold_into_at : $hold_from_at}]
puts [format "RESULT %.3f %.3f %.3f %.3f %s %s" $setup_all $hold_all $setup_sram $hold_sram $setup_sram_at $hold_sram_at]
