source flow/split_pin_nets.tcl

# Each instance's master, to find the cells that a repair adds or resizes.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new and resized cells may move in legalization.
proc legalize_changes {changed} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The signal nets on the given cells, clock nets included.
proc cell_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# A new cell beside an old one can take the access points of the old cell's
# pins (DRT-1231), so the data nets of every cell within reach of the given
# cells are routed again too.
proc neighbour_nets {insts reach_um} {
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron] * $reach_um}]
  set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
  }
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $bucket_size}]
    set y [expr {[$box yMin] / $bucket_size}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$x + $dx}],[expr {$y + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach neighbour [dict get $buckets $key] {
          set other [$neighbour getBBox]
          if {[$other xMin] > [$box xMax] + $reach || [$other xMax] < [$box xMin] - $reach
              || [$other yMin] > [$box yMax] + $reach || [$other yMax] < [$box yMin] - $reach} {
            continue
          }
          foreach iterm [$neighbour getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Legalizes the new and resized cells and takes the wires off every net on
# them and on their neighbours, and off every net whose kept wire the route
# stage cut inside a pin of its own (DRT-1231, flow/split_pin_nets.tcl), ahead
# of the incremental global route's end. The caller then routes in detail.
proc unroute_changes {changed} {
  legalize_changes $changed
  set rerouted [cell_nets $changed]
  destroy_wires $rerouted
  set rerouted [dict merge $rerouted [neighbour_nets $changed 1]]
  destroy_wires $rerouted
  set split [split_pin_nets]
  destroy_wires $split
  set rerouted [dict merge $rerouted $split]
  puts "eco: [dict size $split] nets with a wire cut inside their own pin, [dict size $rerouted] nets routed again"
  global_route -end_incremental
}
