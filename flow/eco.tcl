source flow/corners.tcl

# Both corners read the one extraction, since ASAP7 gives a single set of rules.
open_built_stage 6_3_route $build_dir/6_3_route.spef
set block [ord::get_db_block]
report_corners "routed"
report_clock_arrivals clk

# REPAIR
# Repair may add and resize cells but removes none, so that every net it
# changes is on a cell that is new or resized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_buffer_removal

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# ROUTE THE CHANGES
# Only new and resized cells may move in legalization. Every net on a cell
# that changed loses its wires and is routed again.
if {[llength $changed]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # A new cell beside an old one can take the access points of the old cell's
  # pins (DRT-1231), so the nets of every cell within 1 um are routed again too.
  set reach [expr {[$block getDbUnitsPerMicron] * 1}]
  set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
  }
  foreach inst $changed {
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
              dict set rerouted [$net getName] $net
            }
          }
        }
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $rerouted] nets routed again"
  global_route -end_incremental
  # If the detailed route stops (DRT-1231), flow/eco_reroute.tcl routes this
  # database again from scratch.
  save_stage 6_4_eco_placed
  detailed_route -output_drc $build_dir/6_4_eco_drc.rpt -verbose 1
}

save_stage 6_4_eco

# Extraction drops the router's patches, so it comes after the database is written.
if {[llength $changed]} {
  time_extraction 6_4_eco "after the ECO"
}
