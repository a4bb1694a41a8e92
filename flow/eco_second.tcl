source flow/corners.tcl
source flow/eco_route.tcl

# A second round on the first ECO's routed database, for the top: slew, setup
# and hold repair on its extraction. flow/eco_second_route.tcl then routes the
# result. An incremental detailed route of this top stopped three times with
# DRT-1231, so every signal net is routed again there, along the guides that
# this stage keeps (run record 'Top's second ECO round').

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
set block [ord::get_db_block]
report_corners "after the first ECO"
report_clock_arrivals clk

# REPAIR
# Setup repair may take out buffers, among them hold buffers of the first round
# that the new wires made too slow; hold repair follows, so that a buffer taken
# out where hold needs it is put back. Hold keeps a margin of its own here: the
# kept guides should bring the new wires close to the old, but not exactly.
set second_setup_margin 10
set second_hold_margin 10
set before [cell_masters]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $second_setup_margin -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $second_hold_margin -max_buffer_percent $hold_buffer_percent -skip_buffer_removal

set changed [changed_cells $before]
set removed 0
dict for {name master} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $changed] new or resized cells, $removed cells removed"

# LEGALIZE AND GUIDE
set moved [legalize_with_moves $changed]
puts "eco: [llength $moved] cells moved in legalization"
set touched [concat $changed $moved]
set rerouted [cell_nets $touched]
destroy_wires $rerouted
puts "eco: [dict size $rerouted] nets get new guides"
# The incremental global route of these nets, in the crowded west channel,
# ran for over half an hour at the default 50 congestion iterations. Five
# iterations end it in minutes, and the detailed router takes the rest.
global_route -end_incremental -congestion_iterations 5 -allow_congestion
report_corners "after repair, on the kept extraction and the new guides"
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
puts "eco: [llength [regexp -all -line -inline {\(VIOLATED\)$} $slew_report]] pins over the slew limit"

save_stage 6_5_eco_placed
