# The route stage leaves a wire cut where a worker's edge crossed it. When the
# cut lies inside a pin of the same net, the next detailed route takes the pin
# into the worker on the far side of that edge, finds none of its access points
# there and stops (DRT-1231), so these nets are routed again too.
proc split_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [dict create]
  foreach x [$grid getGridX] {
    dict set grid_x $x 1
  }
  set grid_y [dict create]
  foreach y [$grid getGridY] {
    dict set grid_y $y 1
  }
  set nets [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set ends {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        # Every end of a shape counts, across and along it: a stub shorter than
        # its width, such as the bit of M2 that joins a via over a pin, is cut
        # across its short side.
        set x_middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y_middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach x [list [$shape xMin] [$shape xMax]] {
          if {[dict exists $grid_x $x]} {
            lappend ends $layer $x $y_middle
          }
        }
        foreach y [list [$shape yMin] [$shape yMax]] {
          if {[dict exists $grid_y $y]} {
            lappend ends $layer $x_middle $y
          }
        }
      }
    }
    if {$ends eq {}} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        foreach {layer x y} $ends {
          if {$layer eq $pin_layer && [$box xMin] <= $x && $x <= [$box xMax]
              && [$box yMin] <= $y && $y <= [$box yMax]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}
