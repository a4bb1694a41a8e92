source flow/corners.tcl
source flow/eco_route.tcl

# Legalization first holds the old cells in place, as in the first round.
# Where a new cell then finds no legal place, every cell may move apart from
# those on a clock net, and the cells that moved are returned, so that their
# nets are routed again too. Clock cells stay, since the incremental global
# route of a clock net with its non-default rule ran for over half an hour.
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

# A second round on the first ECO's routed database, for the top. When the
# first ECO's detailed route stops and its database is routed again from
# scratch, the new wires undo part of its repairs.
open_built_stage 6_4_eco $build_dir/6_4_eco.spef
set block [ord::get_db_block]
report_corners "after the first ECO"
report_clock_arrivals clk

# REPAIR
# Setup repair may take out buffers here, among them hold buffers of the first
# round that the new wires made too slow. Hold repair follows, so that a buffer
# taken out where hold needs it is put back. The nets of a removed buffer are
# routed again like those of a new cell.
set before [cell_masters]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before_nets [$inst getName] [dict keys [cell_nets [list $inst]]]
}
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
# At the first round's margin of 15 ps, 550 hold buffers went in here and 61
# of them found no legal place, so this round keeps a margin of 5 ps.
repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_buffer_percent -skip_buffer_removal

set changed [changed_cells $before]
set removed_nets [dict create]
dict for {name nets} $before_nets {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set removed_nets $net_name $net
      }
    }
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $removed_nets] nets of removed cells"

# ROUTE THE CHANGES
if {[llength $changed] || [dict size $removed_nets]} {
  set moved [legalize_with_moves $changed]
  puts "eco: [llength $moved] cells moved in legalization"
  set touched [concat $changed $moved]
  set rerouted [dict merge [cell_nets $touched] $removed_nets [neighbour_nets $touched 1]]
  destroy_wires $rerouted
  puts "eco: [dict size $rerouted] nets routed again"
  # The incremental global route of these nets, in the crowded west channel,
  # ran for over half an hour at the default 50 congestion iterations. Five
  # iterations end it in minutes, and the detailed router takes the rest.
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  # If the detailed route stops on a pin without access point (DRT-1231),
  # flow/eco_retry.tcl takes this database and routes that pin's cell again.
  save_stage 6_5_eco_placed
  detailed_route -output_drc $build_dir/6_5_eco_drc.rpt -verbose 1
  check_routed
}

save_stage 6_5_eco

if {[llength $changed] || [dict size $removed_nets]} {
  time_extraction 6_5_eco "after the second ECO"
}
