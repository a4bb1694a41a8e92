source flow/corners.tcl
source flow/eco_route.tcl

# SLEW ROUND OF THE TOP
# The first ECO's full route gave the top nets over the slew limit: the head
# nets of the ingress FIFO run some 130 um from their OR4 drivers in the west
# channel to the event pipeline. A buffer there needs routing, and every
# incremental detailed route of this top stopped with DRT-1231, so this round
# repairs slew with margin on the first ECO's extraction, legalizes the new and
# resized cells only, and flow/eco_slew_route.tcl routes every signal net again
# in a session of its own, as flow/eco_reroute.tcl does for the first ECO.
# The margin covers what a full route again moves the slews by.
set slew_margin 20

# Legalization first holds the old cells in place, as in the first round.
# Where a new cell then finds no legal place, every cell may move apart from
# those on a clock net, so that the clock's sinks, and with them its guides,
# stay as they were.
proc legalize_with_moves {changed} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  if {![catch {legalize_changes $changed}]} {
    return {}
  }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
      $inst setPlacementStatus [lindex [dict get $places $name] 3]
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
          break
        }
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lrange [dict get $places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  return $moved
}

open_built_stage 6_4_eco $build_dir/6_4_eco.spef
report_corners "after the first ECO"
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
puts "eco: [llength [regexp -all -line -inline {\(VIOLATED\)$} $slew_report]] pins over the slew limit"

set before [cell_masters]
global_route -start_incremental
repair_design -slew_margin $slew_margin
set changed [changed_cells $before]
puts "eco: [llength $changed] new or resized cells"
if {![llength $changed]} {
  error "the slew repair changed no cell"
}
set moved [legalize_with_moves $changed]
puts "eco: [llength $moved] cells moved in legalization"
save_stage 6_4_slew_placed
