# Not run by the flow: the trunk's rule now keeps the default width, next to
# which each layer's spacing table asks no more than the default spacing. The
# Makefile of commit 0f7eb10 runs this round as the top's stage 6_7_trunk.
#
source flow/corners.tcl
source flow/eco_route.tcl

# A round on the top's routed database for the clock trunk's spacing. The
# trunk is twice the default width, and next to a wire of that width each
# layer's spacing table asks 72 nm. Its non-default rule gives that spacing,
# but the ECO routes still put signal wires 60 nm from it on M5 (13 markers at
# sign-off in the build of commit f194b60, one in that of commit 151f76f: run
# record 'Clock leaves and the trunk's spacing'). The router appears to hold a
# rule's spacing only while it routes the rule's own net: when the nets with a
# wire that close to the trunk on the trunk's layers were routed again, all six
# of that build came back within 72 nm. So where there are such nets, the
# trunk loses its wire and is routed again around them.
open_built_stage 6_6_eco $build_dir/6_6_eco.spef
set block [ord::get_db_block]
set trunk_name clk_trunk
set trunk_spacing 0.072

# The wire boxes of a net, as {layer xmin ymin xmax ymax}, vias left out.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Signal nets with a wire on one of the trunk's layers closer to a trunk wire
# than the spacing, edge to edge, corners counted as boxes.
proc trunk_neighbours {} {
  global block trunk_name trunk_spacing
  set trunk [$block findNet $trunk_name]
  if {$trunk eq "NULL"} {
    error "eco: no net $trunk_name"
  }
  set reach [expr {round($trunk_spacing * [$block getDbUnitsPerMicron]) - 1}]
  set zones {}
  foreach box [wire_boxes $trunk] {
    lassign $box layer x0 y0 x1 y1
    lappend zones [list $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  if {![llength $zones]} {
    error "eco: $trunk_name has no wire"
  }
  set layers [lsort -unique [lmap zone $zones {lindex $zone 0}]]
  set found [dict create]
  foreach net [$block getNets] {
    if {$net eq $trunk || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_boxes $net] {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$layer ni $layers} {
        continue
      }
      foreach zone $zones {
        lassign $zone zlayer x0 y0 x1 y1
        if {$zlayer eq $layer && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return $found
}

set neighbours [trunk_neighbours]
puts "eco: [dict size $neighbours] nets within $trunk_spacing um of $trunk_name: [dict keys $neighbours]"

if {[dict size $neighbours]} {
  global_route -start_incremental
  odb::dbWire_destroy [[$block findNet $trunk_name] getWire]
  # As in the ECO rounds, the nets whose kept wire the route stage cut inside
  # a pin of their own are routed again too, or the detailed route stops on
  # that pin (DRT-1231, seen here on a scan enable pin in the build of commit
  # 7638962).
  set split [split_pin_nets]
  destroy_wires $split
  puts "eco: [dict size $split] nets with a wire cut inside their own pin routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/6_7_trunk_drc.rpt -verbose 1
  check_routed
  set left [trunk_neighbours]
  puts "eco: [dict size $left] nets within $trunk_spacing um of $trunk_name after the route: [dict keys $left]"
}

save_stage 6_7_trunk
if {[dict size $neighbours]} {
  time_extraction 6_7_trunk "after the trunk round"
} else {
  file copy -force $build_dir/6_6_eco.spef $build_dir/6_7_trunk.spef
}
