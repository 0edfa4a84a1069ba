# Clock tree stage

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

# report_clock_skew also counts the clock gates' enable checks, so this gives the arrival spread
# over the registers alone, as the SDC measures it for the port budgets.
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
# The builder would give the macros a tree of their own, clocked well ahead of the flops that
# capture their read data. Each SRAM clock pin that shares its net with flops comes off here and
# goes back beside its nearest flop's leaf once the tree stands.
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
# No non-default rule is applied because repair after the tree stops on it (ODB-0445, GRT-0183).
# Dummy loads are off because with two corners loaded the builder finds no dummy inverter (CTS-0118).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# leaf buffers beside their sinks
# The builder legalises some leaf buffers on the far side of a macro from their sinks, so a leaf
# whose sinks' centre lies over 100 um away moves to the sink nearest that centre. The detailed
# placement below legalises it there.
proc is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}
set moved 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || [$inst isFixed]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[is_clock_buffer $sink] || [[$sink getMaster] isBlock] || [[$iterm getMTerm] getName] ni {CLK CLK_N}} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y]
  }
  if {!$leaf || [llength $sinks] == 0} continue
  set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  lassign [$output getAvgXY] found x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= [dbu 100.0]} continue
  set best ""
  set nearest 1e30
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $sink
    }
  }
  lassign $best x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  incr moved
}
puts "leaf clock buffers moved to their sinks: $moved"

# registers on branch nets
# The builder hangs a few registers on nets that also drive clock buffers, whose slew is sized for
# buffer inputs. Each such register moves to the nearest leaf below that branch within 150 um, or
# else gets a leaf buffer of its own beside it.
proc is_leaf_buffer {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_buffer [$iterm getInst]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}
set lifted 0
set own_leaves 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set leaves {}
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[is_clock_buffer $sink]} {
      set branch 1
      if {[is_leaf_buffer $sink]} {
        lappend leaves $sink
      }
    } elseif {[is_flop $sink] && [[$iterm getMTerm] getName] in {CLK CLK_N}} {
      lappend registers $iterm
    }
  }
  if {!$branch || [llength $registers] == 0} continue
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set nearest 1e30
    foreach leaf $leaves {
      lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $leaf
      }
    }
    set name [[$iterm getInst] getName]
    if {$nearest <= [dbu 150.0]} {
      set leaf_net [[$best findITerm X] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      incr lifted
      puts [format "register %s: from branch %s to leaf %s, %.1f um from its buffer" $name \
        [$net getName] [$leaf_net getName] [microns $nearest]]
    } else {
      insert_buffer -net [$net getName] -load_pins [get_pins -of_objects [get_cells $name] -filter "name==[[$iterm getMTerm] getName]"] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_own_$own_leaves -net_name clknet_own_$own_leaves
      incr own_leaves
      puts [format "register %s: from branch %s to a leaf buffer of its own, its nearest leaf %.1f um away" $name \
        [$net getName] [microns $nearest]]
    }
  }
}
puts "registers moved from branch nets to leaves: $lifted, to leaf buffers of their own: $own_leaves"

# registers far from their leaf buffer
# A leaf buffer can reach a lone register far from its other sinks, which the leaf move above keeps
# when the cluster's centre stays near the buffer. A register over 300 um from its leaf buffer gets
# a buffer of the same cell beside it on the leaf's parent net, so it stays at the leaf's level.
set far_leaves 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || ![is_leaf_buffer $inst]} continue
  set parent [[$inst findITerm A] getNet]
  if {$parent eq "NULL"} continue
  set net [[$inst findITerm X] getNet]
  lassign [[$inst findITerm X] getAvgXY] found buffer_x buffer_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_flop [$iterm getInst]]} continue
    if {[[$iterm getMTerm] getName] ni {CLK CLK_N}} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance <= [dbu 300.0]} continue
    set name [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $parent
    insert_buffer -net [$parent getName] \
      -load_pins [get_pins -of_objects [get_cells $name] -filter "name==[[$iterm getMTerm] getName]"] \
      -buffer_cell [[$inst getMaster] getName] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_far_$far_leaves -net_name clknet_far_$far_leaves
    incr far_leaves
    puts [format "register %s: %.1f um from its leaf buffer %s, to a buffer of its own on %s" $name \
      [microns $distance] [$inst getName] [$parent getName]]
  }
}
puts "registers far from their leaf buffers given buffers of their own: $far_leaves"

# clock roots
# The clock pins sit on the core's edge and the root lands near the middle, so the port's own driver
# would carry the trunk. A clkbuf_16 beside each pin takes it, inserted after the tree because the
# builder skips a net that already has a clock buffer.
foreach clock {clk ring_clk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [dbu 5.0]), [$core xMax] - [dbu 10.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [dbu 5.0]), [$core yMax] - [dbu 5.0])}]
  insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [microns $x] [microns $y]] -buffer_name ${clock}_root_buffer -net_name ${clock}_root
}

# branch buffers between their parent and their loads
# The builder legalises a branch buffer next to the macro that its topology point falls in, which
# can leave it across the banks from its loads. A branch buffer whose farthest load is over 600 um
# away moves halfway toward its loads' centre, where that shortens the longer reach of the two nets
# by a fifth.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu 10.0]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# loads of a branch buffer as {x y iterm}, none for other cells
proc branch_loads {inst} {
  if {![is_clock_buffer $inst] || [$inst isFixed]} {
    return {}
  }
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_clock_buffer [$iterm getInst]]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  return $loads
}
# output pin of a net
proc output_iterm {net} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found $iterm
    }
  }
  return $found
}

# new clock buffer on a net, taking over the given pins
proc add_clock_buffer {master input name net_name iterms orient x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setOrient $orient
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set loads [branch_loads $inst]
  if {[llength $loads] == 0} continue
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  set parent [output_iterm [$input getNet]]
  if {$parent eq ""} continue
  lassign [$output getAvgXY] found x y
  set farthest [tcl::mathfunc::max {*}[lmap load $loads {
    expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}}]]
  if {$farthest <= [dbu 600.0]} continue
  set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  lassign [$parent getAvgXY] found parent_x parent_y
  set new_x [expr {round(($parent_x + $centre_x) / 2.0)}]
  set new_y [expr {round(($parent_y + $centre_y) / 2.0)}]
# longer reach before and after
  set siblings {}
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found sibling_x sibling_y
      lappend siblings [expr {abs($sibling_x - $parent_x) + abs($sibling_y - $parent_y)}]
    }
  }
  set reach {}
  foreach {at_x at_y} [list $x $y $new_x $new_y] {
    lappend reach [tcl::mathfunc::max {*}$siblings [expr {abs($at_x - $parent_x) + abs($at_y - $parent_y)}] \
      {*}[lmap load $loads {expr {abs([lindex $load 0] - $at_x) + abs([lindex $load 1] - $at_y)}}]]
  }
  lassign $reach before
# A point inside a macro goes to the side where the longer reach is shortest, because the legalizer
# would take the nearest side however far it is from the loads.
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$new_x <= $x0 || $new_x >= $x1 || $new_y <= $y0 || $new_y >= $y1} continue
    set best ""
    foreach {side_x side_y} [list $x0 $new_y $x1 $new_y $new_x $y0 $new_x $y1] {
      set side_reach [tcl::mathfunc::max {*}$siblings [expr {abs($side_x - $parent_x) + abs($side_y - $parent_y)}] \
        {*}[lmap load $loads {expr {abs([lindex $load 0] - $side_x) + abs([lindex $load 1] - $side_y)}}]]
      if {$best eq "" || $side_reach < [lindex $best 2]} {
        set best [list $side_x $side_y $side_reach]
      }
    }
    lassign $best new_x new_y
    lset reach 1 [lindex $best 2]
  }
  lassign $reach before after
  if {$after > 0.8 * $before} {
    puts [format "branch buffer %s: farthest load %.0f um away, left (the longer reach %.0f um, %.0f um if moved)" \
      [$inst getName] [microns $farthest] [microns $before] [microns $after]]
    continue
  }
  puts [format "branch buffer %s: farthest load %.0f um away, moved from %.1f %.1f to %.1f %.1f um (the longer reach %.0f to %.0f um)" \
    [$inst getName] [microns $farthest] [microns $x] [microns $y] [microns $new_x] [microns $new_y] \
    [microns $before] [microns $after]]
  $inst setLocation $new_x $new_y
  incr moved
}
puts "branch clock buffers moved between parent and loads: $moved"

# branch buffers whose loads lie in two places
# A branch buffer still over 600 um from its farthest load, with four loads or more, has its loads
# split by 2-means, and the farther group goes to a twin (same master, same input net) so both keep
# the branch's level. The split stands only where it cuts the largest half-perimeter of the nets
# concerned by a fifth, because that, not the farthest load, tracks the wire that sets the slew.
proc reach_from {x y points} {
  return [tcl::mathfunc::max {*}[lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
}
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc centre_of {points} {
  set n [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($n)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($n)}]]
}
set split 0
foreach inst [$block getInsts] {
  set loads [branch_loads $inst]
  if {[llength $loads] < 4} continue
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  set parent [output_iterm [$input getNet]]
# Only a clock buffer's net takes a twin, since a twin on a gate's net loads its weak output.
  if {$parent eq "" || ![is_clock_buffer [$parent getInst]]} continue
  lassign [$output getAvgXY] found x y
  set farthest [reach_from $x $y $loads]
  if {$farthest <= [dbu 600.0]} continue
# 2-means from the two farthest loads
  set seeds {}
  set apart -1
  foreach a $loads {
    foreach b $loads {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$distance > $apart} {
        set apart $distance
        set seeds [list [lrange $a 0 1] [lrange $b 0 1]]
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach load $loads {
      set nearest [expr {[reach_from {*}[lindex $seeds 0] [list $load]] <= [reach_from {*}[lindex $seeds 1] [list $load]] ? 0 : 1}]
      lset groups $nearest [concat [lindex $groups $nearest] [list $load]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
    set seeds [list [centre_of [lindex $groups 0]] [centre_of [lindex $groups 1]]]
  }
  if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} continue
# buffer keeps the nearer group
  set keep 0
  if {[reach_from $x $y [list [lindex $seeds 1]]] < [reach_from $x $y [list [lindex $seeds 0]]]} {
    set keep 1
  }
  set kept [lindex $groups $keep]
  set moved_loads [lindex $groups [expr {1 - $keep}]]
  lassign [lindex $seeds [expr {1 - $keep}]] centre_x centre_y
  set twin_at ""
  foreach load $moved_loads {
    set distance [reach_from $centre_x $centre_y [list $load]]
    if {$twin_at eq "" || $distance < [lindex $twin_at 2]} {
      set twin_at [list [lindex $load 0] [lindex $load 1] $distance]
    }
  }
  lassign $twin_at twin_x twin_y
  lassign [$parent getAvgXY] found parent_x parent_y
  set siblings {}
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found sibling_x sibling_y
      lappend siblings [list $sibling_x $sibling_y]
    }
  }
  set parent_points [concat [list [list $parent_x $parent_y]] $siblings]
  set before [tcl::mathfunc::max [half_perimeter $parent_points] [half_perimeter [concat [list [list $x $y]] $loads]]]
  set after [tcl::mathfunc::max [half_perimeter [concat $parent_points [list [list $twin_x $twin_y]]]] \
    [half_perimeter [concat [list [list $x $y]] $kept]] [half_perimeter [concat [list [list $twin_x $twin_y]] $moved_loads]]]
  if {$after > 0.8 * $before} {
    puts [format "branch buffer %s: farthest load %.0f um away, not split (the largest half-perimeter %.0f um, %.0f um if split)" \
      [$inst getName] [microns $farthest] [microns $before] [microns $after]]
    continue
  }
  set name clkbuf_split_$split
  add_clock_buffer [$inst getMaster] [$input getNet] $name clknet_split_$split \
    [lmap load $moved_loads {lindex $load 2}] [$inst getOrient] $twin_x $twin_y
  incr split
  puts [format "branch buffer %s: farthest load %.0f um away, %d of %d loads to its twin %s at %.1f %.1f um (the largest half-perimeter %.0f to %.0f um)" \
    [$inst getName] [microns $farthest] [llength $moved_loads] [llength $loads] $name [microns $twin_x] \
    [microns $twin_y] [microns $before] [microns $after]]
}
puts "branch clock buffers split in two: $split"

# clock spines
# The root buffer's net runs the length of the channel between the macro rows. A repeater every
# 850 um along the pin's row carries it, and each load over 600 um from the root buffer moves to
# the last repeater before it. Closer repeaters make the macro tree late against the register tree.
set spacing [dbu 850.0]
foreach clock {clk ring_clk} {
  set root ""
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  lassign [[$root findITerm X] getAvgXY] found root_x root_y
  set core [$block getCoreArea]
  set step [expr {$root_x - [$core xMin] < [dbu 20.0] ? {1 0} :
    $root_y - [$core yMin] < [dbu 20.0] ? {0 1} :
    [$core xMax] - $root_x < [dbu 20.0] ? {-1 0} : {0 -1}}]
  lassign $step step_x step_y
  set net [[$root findITerm X] getNet]
  set far {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set reach [expr {($x - $root_x) * $step_x + ($y - $root_y) * $step_y}]
    if {abs($x - $root_x) + abs($y - $root_y) > [dbu 600.0] && $reach > $spacing} {
      lappend far [list $pin [expr {int($reach / $spacing)}] $iterm]
    }
  }
  for {set index 1} {[llength $far]} {incr index} {
    set x [expr {$root_x + $step_x * $index * $spacing}]
    set y [expr {$root_y + $step_y * $index * $spacing}]
    insert_buffer -net [$net getName] -load_pins [lmap load $far {lindex $load 0}] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list [microns $x] [microns $y]] \
      -buffer_name ${clock}_spine_$index -net_name ${clock}_spine_$index
    set net [[lindex $far 0 2] getNet]
    puts "[$net getName]: repeater $index at [format %.1f [microns $x]] [format %.1f [microns $y]] um for [llength $far] loads"
    set far [lmap load $far {expr {[lindex $load 1] > $index ? $load : [continue]}}]
  }
}

# SRAM clock pins onto the register tree
# Each SRAM clock pin gets a twin of its nearest flop's leaf buffer (same master, same input net)
# beside that buffer. The pin keeps the leaf's level, and its long wire, with any antenna diodes,
# no longer loads the leaf's registers.
set twins 0
foreach pair $sram_pins {
  lassign $pair iterm flop
  set leaf [[$flop findITerm CLK] getNet]
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![is_clock_buffer $driver]} {
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName] with [$flop getName]"
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set name clkbuf_sram_$twins
  lassign [$driver getLocation] x y
  add_clock_buffer [$driver getMaster] $parent $name clknet_sram_$twins [list $iterm] [$driver getOrient] $x $y
  incr twins
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name beside [$driver getName], the leaf of [$flop getName]"
}
puts "SRAM clock pins on a leaf buffer's twin: $twins of [llength $sram_pins]"

# port budgets after the tree
# With ::clock_tree_built set, the SDC counts the port delays from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/xcor_func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_register_latency
report_timing_corners cts

# clock tree helpers
proc tree_source {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_clock_buffer $driver]} {
    return [$net getName]
  }
  return [tree_source [[$driver findITerm A] getNet]]
}
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return {}
}
# Function mode also times the scan ports, so the registers that start and end the scan chains
# count as port registers, as at sign-off.
proc port_registers {} {
  set registers {}
  set inputs [get_ports -quiet {sta_* ro_* dm_* ring_in_* scan_in*} -filter "direction==input"]
  set outputs [get_ports -quiet {pair_* ro_* dm_* ring_out_* scan_out*} -filter "direction==output"]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$pin ne "NULL"} {
      dict set registers [[$pin getInst] getName] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$pin ne "NULL"} {
      dict set registers [[$pin getInst] getName] 1
    }
  }
  return $registers
}
# gated trees toward the mean
# The builder balances a gated tree only through where it hangs the gate's clock pin, and coarsely.
# A gate of the lag array, or one that clocks a port register, whose registers' mean at ss is over
# 0.25 ns from the clock's mean has its clock pin moved to the free-tree net within 250 um that
# brings them nearest it. The three best candidates are tried on fresh estimates, and a move stands
# only if the worst port register loses at most 0.02 ns, because the gate's pin also loads the net.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]]} {
      return $inst
    }
    return ""
  }
  return ""
}
proc slow_arrival {sta_pin} {
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}
proc inst_pin {inst name} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name==$name"]
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} continue
    set pin [inst_pin $inst [[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set clk_pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set all_times {}
set gate_times {}
dict for {pin corners} $clk_pins {
  set time [dict get $corners slow]
  lappend all_times $time
  set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
  if {$gate ne ""} {
    dict lappend gate_times [$gate getName] $time
  }
}
set clk_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
# free tree nets
set clk_source [tree_source [[$block findBTerm clk] getNet]]
set free_nets {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [tree_source $net] ne $clk_source} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  lappend free_nets [list $net $points]
}
# gates of port registers
set port_gates {}
dict for {name flag} [port_registers] {
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  set gate [clock_gate_of $iterm]
  if {$gate ne ""} {
    dict set port_gates [$gate getName] 1
  }
}
# clock state at ss
proc clock_state {names ports} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set all {}
  set by_gate {}
  set port_times {}
  dict for {pin corners} $pins {
    set time [dict get $corners slow]
    lappend all $time
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      lappend port_times $time
    }
    set gate [clock_gate_of $iterm]
    if {$gate ne "" && [$gate getName] in $names} {
      dict lappend by_gate [$gate getName] $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set worst [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]
  return [list $mean $worst [dict map {name times} $by_gate {expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}}]]
}
set clk_ports [port_registers]
set balanced {}
foreach name [lsort [dict keys $gate_times]] {
  if {![string match u_lag_array/* $name] && ![dict exists $port_gates $name]} continue
  set times [dict get $gate_times $name]
  if {abs([tcl::mathop::+ {*}$times] / [llength $times] - $clk_mean) > 0.25e-9} {
    lappend balanced $name
  }
}
set rehung_gates 0
if {[llength $balanced]} {
  lassign [clock_state $balanced $clk_ports] state_mean state_worst state_gates
  puts [format "clock gates to balance: %d; worst port register %.3f ns from the mean" [llength $balanced] [expr {$state_worst * 1e9}]]
}
foreach name $balanced {
  set offset [dict get $state_gates $name]
  if {abs($offset) <= 0.25e-9} continue
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set now [slow_arrival [inst_pin $gate CLK]]
  lassign [$clock_pin getAvgXY] found x y
# A candidate is judged at its pin nearest the gate, and one over 0.18 ns of slew is skipped
# because the gate's pin would come in over the limit too.
  set ranked {}
  foreach candidate $free_nets {
    lassign $candidate other points
    if {$other eq $net} continue
    set nearest ""
    set reach 1e30
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $reach} {
        set reach $distance
        set nearest [lindex $point 2]
      }
    }
    if {$reach > [dbu 250.0]} continue
    set pin [inst_pin [$nearest getInst] [[$nearest getMTerm] getName]]
    if {[get_property $pin slew_max] > 0.18} continue
    set arrival [slow_arrival $pin]
    if {$arrival eq ""} continue
    set moved_offset [expr {$offset + $arrival - $now}]
    if {abs($moved_offset) < abs($offset) - 0.1e-9} {
      lappend ranked [list [expr {abs($moved_offset)}] $other $moved_offset]
    }
  }
  set moved 0
  foreach try [lrange [lsort -real -index 0 $ranked] 0 2] {
    lassign $try distance other estimate
    $clock_pin disconnect
    $clock_pin connect $other
    estimate_parasitics -placement
    lassign [clock_state $balanced $clk_ports] mean worst gates
    set after [dict get $gates $name]
    if {abs($after) < abs($offset) - 0.05e-9 && $worst <= $state_worst + 0.02e-9} {
      puts [format "clock gate %s: from %s to %s, its registers %+.3f to %+.3f ns from the mean (%+.3f estimated), worst port register %.3f to %.3f ns" \
        $name [$net getName] [$other getName] [expr {$offset * 1e9}] [expr {$after * 1e9}] [expr {$estimate * 1e9}] \
        [expr {$state_worst * 1e9}] [expr {$worst * 1e9}]]
      lassign [list $mean $worst $gates] state_mean state_worst state_gates
      set moved 1
      incr rehung_gates
      break
    }
    puts [format "clock gate %s: not to %s, its registers %+.3f to %+.3f ns from the mean, worst port register %.3f to %.3f ns" \
      $name [$other getName] [expr {$offset * 1e9}] [expr {$after * 1e9}] [expr {$state_worst * 1e9}] [expr {$worst * 1e9}]]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  if {!$moved} {
    puts [format "clock gate %s: its registers %+.3f ns from the mean, left on %s" $name [expr {$offset * 1e9}] [$net getName]]
  }
}
puts "clock gates moved to another net: $rehung_gates"
# unloaded delay buffers
# The builder's delay buffers ahead of a moved gate can be left driving nothing. They are removed
# up the chain with their nets.
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    puts "clock buffer [$inst getName] drives nothing now: removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
    incr dropped
  }
}
puts "clock buffers removed: $dropped"
estimate_parasitics -placement
report_register_latency

# port registers near the mean arrival
# Sign-off holds every port register within 0.5 ns of its clock's mean arrival. One over 0.3 ns off
# at ss moves to the leaf of the same tree within 150 um whose registers come nearest the mean,
# where that gains over 0.1 ns.
set ports [port_registers]
set rehung 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set leaf_times {}
  set values {}
  dict for {pin corners} $pins {
    set time [dict get $corners slow]
    lappend values $time
    dict lappend leaf_times [[[sta::sta_to_db_pin $pin] getNet] getName] $time
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set leaves {}
  dict for {name times} $leaf_times {
    set net [$block findNet $name]
    dict set leaves $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}] \
      [tree_source $net] [net_driver_xy $net]]
  }
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![dict exists $ports [$inst getName]]} continue
    set offset [expr {[dict get $corners slow] - $mean}]
    if {abs($offset) <= 0.3e-9} continue
    set net [$iterm getNet]
    set source [lindex [dict get $leaves [$net getName]] 1]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_offset $offset
    dict for {name leaf} $leaves {
      lassign $leaf leaf_offset leaf_source xy
      if {$leaf_source ne $source || [llength $xy] != 2} continue
      if {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y) > [dbu 150.0]} continue
      if {abs($leaf_offset) < abs($best_offset) - 0.1e-9} {
        set best $name
        set best_offset $leaf_offset
      }
    }
    if {$best eq ""} {
      puts [format "port register %s: %+.3f ns from the mean, no nearer leaf" [$inst getName] [expr {$offset * 1e9}]]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr rehung
    puts [format "port register %s: %+.3f ns from the mean, from %s to %s (%+.3f ns)" [$inst getName] \
      [expr {$offset * 1e9}] [$net getName] $best [expr {$best_offset * 1e9}]]
  }
}
puts "port registers moved to another leaf: $rehung"
estimate_parasitics -placement
report_register_latency

# legalize the tree
detailed_placement
estimate_parasitics -placement

# branch nets still over the slew limit
# A branch net that neither a move nor a twin shortens can still estimate over the slew limit. Its
# buffer then drives one level more, with the loads split by 2-means into at most four groups of
# 400 um half-perimeter, each on a buffer of the branch's master at its load nearest the centre.
# This runs on the legalized tree because the unlegalized estimate flags nets that later clear.
proc two_means {points} {
  set apart -1
  foreach a $points {
    foreach b $points {
      set distance [reach_from {*}[lrange $a 0 1] [list $b]]
      if {$distance > $apart} {
        set apart $distance
        set seeds [list [lrange $a 0 1] [lrange $b 0 1]]
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach point $points {
      set side [expr {[reach_from {*}[lindex $seeds 0] [list $point]] <= [reach_from {*}[lindex $seeds 1] [list $point]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $point]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
    set seeds [list [centre_of [lindex $groups 0]] [centre_of [lindex $groups 1]]]
  }
  return $groups
}
proc load_groups {points} {
  set groups [list $points]
  while {[llength $groups] < 4} {
    set widest -1
    set spread 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] < 2} continue
      set across [half_perimeter $group]
      if {$across > $spread} {
        set spread $across
        set widest $i
      }
    }
    if {$widest < 0 || $spread <= [dbu 400.0]} break
    set halves [two_means [lindex $groups $widest]]
    if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} break
    set groups [lreplace $groups $widest $widest {*}$halves]
  }
  return $groups
}
set report_file $work/reports/cts_branch_slew.rpt
report_check_types -max_slew -violators > $report_file
set file [open $report_file]
set report [read $file]
close $file
set over {}
foreach line [split $report \n] {
  if {![string match {*(VIOLATED)*} $line]} continue
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    error "unread line in $report_file: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set driver [output_iterm [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  if {$driver ne ""} {
    dict set over [[$driver getInst] getName] [$driver getInst]
  }
}
set deepened 0
dict for {name inst} $over {
  set loads [branch_loads $inst]
  if {[llength $loads] < 2} continue
  set groups [load_groups $loads]
  foreach group $groups {
    lassign [centre_of $group] centre_x centre_y
    set nearest [lindex $group 0]
    foreach load $group {
      if {[reach_from $centre_x $centre_y [list $load]] < [reach_from $centre_x $centre_y [list $nearest]]} {
        set nearest $load
      }
    }
    lassign $nearest x y
    set buffer_name clkbuf_level_$deepened
    add_clock_buffer [$inst getMaster] [[$inst findITerm X] getNet] $buffer_name clknet_level_$deepened \
      [lmap load $group {lindex $load 2}] [$inst getOrient] $x $y
    incr deepened
    puts [format "branch buffer %s over the slew limit: %d of its %d loads on %s at %.1f %.1f um (%.0f um across)" \
      $name [llength $group] [llength $loads] $buffer_name [microns $x] [microns $y] [microns [half_perimeter $group]]]
  }
}
puts "clock buffers added a level below branches over the slew limit: $deepened"
if {$deepened} {
  detailed_placement
  estimate_parasitics -placement
}

# leaf nets that the clock-slew limit binds
# A leaf buffer that drives a long net brings all its sinks near sign-off's 150 ps clock-slew limit
# at tt. A leaf net over 300 um across whose sinks estimate over 0.18 ns at ss (about 140 ps at
# sign-off) is split by 2-means, the buffer moving into its own group and a twin taking the other.
# As with branches, only a leaf whose parent is a clock buffer is split.
set leaf_split 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || ![is_leaf_buffer $inst]} continue
  set input [$inst findITerm A]
  set parent [output_iterm [$input getNet]]
  if {$parent eq "" || ![is_clock_buffer [$parent getInst]]} continue
  set net [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] < 2} continue
  lassign [[$inst findITerm X] getAvgXY] found x y
  set across [half_perimeter [concat [list [list $x $y]] $sinks]]
  if {$across <= [dbu 300.0]} continue
  set slew [worst_load_slew $net]
  if {$slew <= 0.18} continue
  set groups [two_means $sinks]
  if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} continue
  set centres [lmap group $groups {centre_of $group}]
  set keep [expr {[reach_from $x $y [list [lindex $centres 0]]] <= [reach_from $x $y [list [lindex $centres 1]]] ? 0 : 1}]
  set places {}
  foreach group $groups centre $centres {
    lassign $centre centre_x centre_y
    set nearest [lindex $group 0]
    foreach sink $group {
      if {[reach_from $centre_x $centre_y [list $sink]] < [reach_from $centre_x $centre_y [list $nearest]]} {
        set nearest $sink
      }
    }
    lappend places [lrange $nearest 0 1]
  }
  lassign [lindex $places $keep] keep_x keep_y
  $inst setLocation [expr {round($keep_x)}] [expr {round($keep_y)}]
  set moved_sinks [lindex $groups [expr {1 - $keep}]]
  lassign [lindex $places [expr {1 - $keep}]] twin_x twin_y
  set name clkbuf_leaf_split_$leaf_split
  add_clock_buffer [$inst getMaster] [$input getNet] $name clknet_leaf_split_$leaf_split \
    [lmap sink $moved_sinks {lindex $sink 2}] [$inst getOrient] $twin_x $twin_y
  incr leaf_split
  puts [format "leaf %s: %d sinks over %.0f um, %.3f ns at ss; %d stay, %d to %s at %.1f %.1f um (%.0f and %.0f um across)" \
    [$net getName] [llength $sinks] [microns $across] $slew [llength [lindex $groups $keep]] [llength $moved_sinks] \
    $name [microns $twin_x] [microns $twin_y] \
    [microns [half_perimeter [concat [list [list $keep_x $keep_y]] [lindex $groups $keep]]]] \
    [microns [half_perimeter [concat [list [list $twin_x $twin_y]] $moved_sinks]]]]
}
puts "clock leaves split in two: $leaf_split"
if {$leaf_split} {
  detailed_placement
  estimate_parasitics -placement
}

# timing repair
# repair_timing leaves slew alone and some clock-gate enable nets leave the tree stage over the
# limit, so repair_design runs first.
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
