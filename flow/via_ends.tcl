# Not run by the flow since the trunk's rule keeps the default width: the
# Makefile of commit 0f7eb10 sources it in the top's stage 6_8_ends.
#
# Wire ends of wide clock nets under a via's long enclosure.
#
# M2 to M7 are rect-only layers: a net's shapes on one of them must join into
# rectangles. VIA56 encloses its cut on M5 by 27 nm along M5, but a wire of the
# clock trunk's rule is 48 nm wide on M5 and so ends 24 nm past its last point.
# Where such a wire ends on a VIA56, the enclosure stands 3 nm out of the
# wire's end over the middle half of its width, and the union is no rectangle
# (three Rect Only markers on clk_trunk in the top's route stage of the build
# of commit 3ec173c, which 60 router iterations did not clear, and which
# sign-off's routing check found again on the later rounds' databases).
#
# via_end_patches returns, for each wire end of a net where a via's enclosure
# on the wire's layer stands out of the wire's end and stays within its
# width, the strip that carries the wire's full width out to the enclosure's
# end, as {layer x0 y0 x1 y1}. A via whose enclosure is wider than the wire,
# or that overlaps no wire box or several, is left alone and listed.

proc wire_and_via_boxes {net} {
  set wires {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $wires $vias]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        # The shape is the via's outline; its layers' boxes follow from the
        # offset of that outline to the via's own.
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          error "via_ends: [$net getName] has a block via, which is not read here"
        }
        set outline [$via getBBox]
        set dx [expr {[$box xMin] - [$outline xMin]}]
        set dy [expr {[$box yMin] - [$outline yMin]}]
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend vias [list [$layer getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
              [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
          }
        }
      } else {
        lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $wires $vias]
}

proc via_end_patches {net} {
  lassign [wire_and_via_boxes $net] wires vias
  set patches {}
  set skipped {}
  foreach via [lsort -unique $vias] {
    lassign $via layer ex0 ey0 ex1 ey1
    set hits {}
    foreach wire $wires {
      lassign $wire wlayer wx0 wy0 wx1 wy1
      if {$wlayer eq $layer && $ex0 < $wx1 && $ex1 > $wx0 && $ey0 < $wy1 && $ey1 > $wy0} {
        lappend hits $wire
      }
    }
    set hits [lsort -unique $hits]
    if {[llength $hits] != 1} {
      # Several boxes: the via stands where wires join, and their union is
      # judged by the router. None: a via on a pin or another via only.
      continue
    }
    lassign [lindex $hits 0] - wx0 wy0 wx1 wy1
    if {$ex0 >= $wx0 && $ex1 <= $wx1 && $ey0 >= $wy0 && $ey1 <= $wy1} {
      continue
    }
    set vertical [expr {$wy1 - $wy0 > $wx1 - $wx0}]
    # An enclosure as wide as the wire only lengthens it, which stays a
    # rectangle.
    if {$vertical && $ex0 == $wx0 && $ex1 == $wx1 || !$vertical && $ey0 == $wy0 && $ey1 == $wy1} {
      continue
    }
    if {$vertical} {
      if {$ex0 < $wx0 || $ex1 > $wx1} {
        lappend skipped $via
      } elseif {$ey0 < $wy0 && $ey1 <= $wy1} {
        lappend patches [list $layer $wx0 $ey0 $wx1 $wy0]
      } elseif {$ey1 > $wy1 && $ey0 >= $wy0} {
        lappend patches [list $layer $wx0 $wy1 $wx1 $ey1]
      } else {
        lappend skipped $via
      }
    } else {
      if {$ey0 < $wy0 || $ey1 > $wy1} {
        lappend skipped $via
      } elseif {$ex0 < $wx0 && $ex1 <= $wx1} {
        lappend patches [list $layer $ex0 $wy0 $wx0 $wy1]
      } elseif {$ex1 > $wx1 && $ex0 >= $wx0} {
        lappend patches [list $layer $wx1 $wy0 $ex1 $wy1]
      } else {
        lappend skipped $via
      }
    }
  }
  return [list $patches $skipped]
}

# Each patch joins the net's wire as a rectangle of its own path.
proc add_wire_patches {net patches} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
  }
  $encoder end
}
