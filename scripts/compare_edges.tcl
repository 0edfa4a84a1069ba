# Pin coordinates of the base and cut revisions: west, north and east kept, south moved up in order
# Run as: openroad -exit scripts/compare_edges.tcl with XCOR_BASE_DB and XCOR_CUT_DB set.

proc pin_shapes {block} {
  set die [$block getDieArea]
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set xl [$box xMin]
        set yl [$box yMin]
        set xh [$box xMax]
        set yh [$box yMax]
        if {$xl <= [$die xMin]} {
          set side west
        } elseif {$xh >= [$die xMax]} {
          set side east
        } elseif {$yh >= [$die yMax]} {
          set side north
        } elseif {$yl <= [$die yMin]} {
          set side south
        } else {
          set side inside
        }
        lappend shapes [list $side [$bterm getName] $layer $xl $yl $xh $yh]
      }
    }
  }
  return [lsort $shapes]
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set base [load_block $::env(XCOR_BASE_DB)]
set cut [load_block $::env(XCOR_CUT_DB)]
set base_shapes [pin_shapes $base]
set cut_shapes [pin_shapes $cut]
set passed 0
set failed 0

proc verdict {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
  }
}

# kept edges
foreach side {west north east} {
  set before [lsearch -all -inline -index 0 $base_shapes $side]
  set after [lsearch -all -inline -index 0 $cut_shapes $side]
  set moved 0
  foreach shape $before {
    if {[lsearch -exact $after $shape] < 0} {
      incr moved
      if {$moved <= 5} {
        puts "  $side pin not found unchanged in the cut revision: $shape"
      }
    }
  }
  set ok [expr {$moved == 0 && [llength $before] == [llength $after] && [llength $before] > 0}]
  verdict $ok "$side edge: [llength $before] pin shapes in the base, [llength $after] in the cut, $moved changed"
}

# die: same north, west and east edges
set base_die [$base getDieArea]
set cut_die [$cut getDieArea]
set strip [expr {[$cut_die yMin] - [$base_die yMin]}]
set ok [expr {[$base_die xMin] == [$cut_die xMin] && [$base_die xMax] == [$cut_die xMax] \
  && [$base_die yMax] == [$cut_die yMax] && $strip > 0}]
verdict $ok "outline: cut south edge raised by [expr {$strip / 1000.0}] um, other edges kept"

# south edge: same pins, same order, raised with the edge
set before {}
foreach shape [lsearch -all -inline -index 0 $base_shapes south] {
  lappend before [list [lindex $shape 3] [lindex $shape 1] [lindex $shape 2] [lindex $shape 5] [expr {[lindex $shape 4] + $strip}] [expr {[lindex $shape 6] + $strip}]]
}
set after {}
foreach shape [lsearch -all -inline -index 0 $cut_shapes south] {
  lappend after [list [lindex $shape 3] [lindex $shape 1] [lindex $shape 2] [lindex $shape 5] [lindex $shape 4] [lindex $shape 6]]
}
set before [lsort -integer -index 0 $before]
set after [lsort -integer -index 0 $after]
set names_before {}
foreach shape $before { lappend names_before [lindex $shape 1] }
set names_after {}
foreach shape $after { lappend names_after [lindex $shape 1] }
verdict [expr {$names_before eq $names_after && [llength $before] > 0}] \
  "south edge order: [llength $before] pin shapes, same order in both revisions"
verdict [expr {$before eq $after}] "south edge: every pin raised by exactly the strip depth"

puts "edges: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
