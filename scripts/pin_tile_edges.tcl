# Cell pins that reach across an edge of the detailed router's first-pass tiles by a sliver
#
#   DATABASE=build/cut/6_eco_placed.odb openroad -no_init -threads 1 -exit scripts/pin_tile_edges.tcl
#
# The router's first pass tiles the die in squares of seven global-route cells from the grid's
# origin. In an incremental route a tile that holds part of a pin, but none of its access points,
# stops the run with DRT-1231 when the pin's net keeps wires that reach into that tile.

if {![info exists ::env(DATABASE)]} {
  error "DATABASE is not set"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set tile_cells 7
set sliver [expr {[info exists ::env(SLIVER_NM)] ? $::env(SLIVER_NM) : 170}]

# tile edges
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the database has no global-route grid"
}
set edges_x {}
set edges_y {}
set index 0
foreach x [$grid getGridX] {
  if {$index % $tile_cells == 0} {
    lappend edges_x $x
  }
  incr index
}
set index 0
foreach y [$grid getGridY] {
  if {$index % $tile_cells == 0} {
    lappend edges_y $y
  }
  incr index
}
puts "tile edges: [llength $edges_x] in x from [lindex $edges_x 0], [llength $edges_y] in y from [lindex $edges_y 0]"

proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set orient [$inst getOrient]
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName]: orientation $orient is not handled"
  }
  return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
}

# A pin crosses an edge when its met1 shapes lie on both sides and one side holds less than a sliver.
proc crossing {low high edges} {
  global sliver
  foreach edge $edges {
    if {$low < $edge && $high > $edge} {
      set inside [expr {min($edge - $low, $high - $edge)}]
      if {$inside < $sliver} {
        return [list $edge $inside]
      }
    }
  }
  return {}
}

set found 0
set hazards 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set low_x 1e12
    set high_x -1e12
    set low_y 1e12
    set high_y -1e12
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "met1"} continue
        lassign [placed_box $inst $shape] x0 y0 x1 y1
        set low_x [expr {min($low_x, $x0)}]
        set high_x [expr {max($high_x, $x1)}]
        set low_y [expr {min($low_y, $y0)}]
        set high_y [expr {max($high_y, $y1)}]
      }
    }
    if {$low_x > $high_x} continue
    foreach {axis low high edges} [list x $low_x $high_x $edges_x y $low_y $high_y $edges_y] {
      set hit [crossing $low $high $edges]
      if {$hit eq ""} continue
      lassign $hit edge inside
      set routed [expr {[$net getWire] ne "NULL"}]
      incr found
      incr hazards $routed
      puts [format "%s/%s (%s %s) on %s: crosses the %s edge at %.3f um by %d nm%s" [$inst getName] \
        [[$iterm getMTerm] getName] [$master getName] [$inst getOrient] [$net getName] $axis \
        [expr {$edge / 1000.0}] $inside [expr {$routed ? ", net routed" : ""}]]
    }
  }
}
puts "pins across a tile edge by under $sliver nm: $found, on routed nets: $hazards"
