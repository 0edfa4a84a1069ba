# Session setup shared by the Avulsion-XCOR stages

set threads 8
if {[info exists ::env(XCOR_THREADS)]} {
  set threads $::env(XCOR_THREADS)
}
set_thread_count $threads

set revision $::env(REVISION)
if {$revision ni {base cut}} {
  error "REVISION must be base or cut, not '$revision'"
}
set build $::env(XCOR_BUILD)
set kit $::env(XCOR_KIT)
set work $build/$revision
file mkdir $work

set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set delay_master sky130_sram_1kbyte_1rw1r_8x1024_8
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master, in name order, so that index k is always the same macro.
proc macros_of {master} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

# Slow and fast corners, the SRAMs by their typical view in both.
proc read_corners {} {
  global kit sram_masters
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  define_corners slow fast
  read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach master $sram_masters {
    read_liberty -corner slow $kit/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast $kit/${master}_TT_1p8V_25C.lib
  }
}

# Any STA warning while reading the SDC is a constraint that matched nothing: stop there.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set said [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $said]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
  }
}

# Every supply pin of every instance must be on its net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}
