source flow/corners.tcl

# A second round on the first ECO's routed database, for the top, that only
# changes threshold voltages. The kit's three flavours of a cell share its
# footprint and pins, so no cell moves and no wire changes. Every round that
# put new cells into this top and routed them again failed: the incremental
# detailed routes stopped with DRT-1231, and a full route along the kept
# guides gave the touched nets detours of hundreds of um (run record 'Top's
# second ECO round').
#
# This session only plans the swaps, with the resizer and the timer, and
# writes them to 6_5_eco_swaps.tcl. flow/eco_second_apply.tcl applies them to
# the routed database in a session of its own, so that no router state of
# this one reaches the saved database: a first version that saved its swapped
# database here lost the swapped cells' wires.
open_built_stage 6_4_eco $build_dir/6_4_eco.spef
set block [ord::get_db_block]
report_corners "after the first ECO"
report_clock_arrivals clk

proc masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set before [masters]

proc flavour_base {master} {
  return [regsub {_(R|L|SL)$} $master ""]
}
proc flavour {master vt} {
  return "[flavour_base $master]_$vt"
}
proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

proc setup_wns {} {
  return [sta::worst_slack -max -scene SS]
}
proc hold_state {} {
  return [list [sta::worst_slack -min -scene FF] [sta::total_negative_slack -min -scene FF] \
    [sta::worst_slack -min -scene SS]]
}

# HOLD BY CLOCK SKEW
# The hold misses are from registers on the free clock into registers behind a
# row clock gate, whose clock comes 50 ps later at FF. A faster flavour for the
# gate and the buffers below it brings that clock earlier. Each swap stands only
# if it lowers the total hold miss at FF, adds no setup miss at SS (the total
# stays, and the worst stays above the smaller of its value and 10 ps), and
# keeps hold at SS met.

# The clock cells that drive a pin's clock, from the pin up to the port.
proc clock_path {iterm} {
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input A
    } else {
      break
    }
    lappend cells $inst
    set iterm [$inst findITerm $input]
  }
  return $cells
}

# The swaps are judged in functional operation, as sign-off's func mode times
# them: the scan enable and test mode held at 0. Hold at the scan inputs is
# still timed there. Shift is timed again at the end.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The swaps come before the setup repair, which needs the global router
# started and then reroutes each changed cell's nets globally, so that every
# evaluation here would cost a global route.
set setup_floor [expr {min([setup_wns], 10.0)}]
set setup_total [sta::total_negative_slack -max -scene SS]
set state [hold_state]
puts [format "eco: before the skew swaps, setup %.1f ps (total %.1f, floor %.1f), FF hold %.1f ps (total %.1f), SS hold %.1f ps" \
  [setup_wns] $setup_total $setup_floor {*}$state]
set tried [dict create]

# The pairs of registers with a hold slack at FF under slack_max, capture
# first. They are read before any swap, since a swap makes the timer's paths
# stale.
proc hold_pairs {slack_max} {
  set pairs {}
  foreach path [find_timing_paths -path_delay min -scene FF -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_max] {
    set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$end_cell ne "" && $start_cell ne ""} {
      set pair [list [sta::sta_to_db_inst $end_cell] [sta::sta_to_db_inst $start_cell]]
      if {"NULL" ni $pair && [[lindex $pair 0] findITerm CLK] ne "NULL" && [[lindex $pair 1] findITerm CLK] ne "NULL"} {
        lappend pairs $pair
      }
    }
  }
  return $pairs
}

# Whether a swap on the given side stands, from the hold state after it. On
# either side it adds no setup miss at SS (the total stays, and the worst stays
# above the floor) and keeps hold at SS met.
proc swap_stands {side new} {
  global state setup_floor setup_total slew_misses
  if {[setup_wns] < $setup_floor || [sta::total_negative_slack -max -scene SS] < $setup_total - 0.05
      || [lindex $new 2] < min(0.0, [lindex $state 2])} {
    return 0
  }
  if {$side eq "capture"} {
    return [expr {[lindex $new 1] > [lindex $state 1] + 0.05}]
  }
  return [expr {[lindex $new 0] >= [lindex $state 0] + 0.05 && [lindex $new 1] >= [lindex $state 1] - 0.05
    && [sta::max_slew_violation_count] <= $slew_misses}]
}

# One pass over the pairs: each clock cell that only the given side's register
# passes takes the flavour vt, and keeps it if the swap stands. Returns the
# swaps that stand and those tried.
proc clock_swaps {side vt pairs} {
  global state tried
  set accepted 0
  set evaluated 0
  foreach pair $pairs {
    lassign $pair capture launch
    if {$side eq "capture"} {
      lassign [list $capture $launch] own other
    } else {
      lassign [list $launch $capture] own other
    }
    set other_cells [clock_path [$other findITerm CLK]]
    foreach cell [clock_path [$own findITerm CLK]] {
      if {[lsearch -exact $other_cells $cell] >= 0 || [dict exists $tried $side,[$cell getName]]} {
        continue
      }
      dict set tried $side,[$cell getName] 1
      set master [[$cell getMaster] getName]
      set target [flavour $master $vt]
      if {$target eq $master} {
        continue
      }
      swap $cell $target
      incr evaluated
      if {$evaluated % 50 == 0} {
        puts "eco: $side side, $evaluated swaps tried, $accepted stand"
      }
      set new [hold_state]
      if {[swap_stands $side $new]} {
        set state $new
        incr accepted
      } else {
        swap $cell $master
      }
    }
  }
  return [list $accepted $evaluated]
}

set accepted 0
set evaluated 0
foreach round {1 2 3} {
  set pairs [hold_pairs 0]
  if {![llength $pairs]} {
    break
  }
  lassign [clock_swaps capture SL $pairs] round_accepted round_evaluated
  incr accepted $round_accepted
  incr evaluated $round_evaluated
  puts [format "eco: skew round %d, %d of %d swaps stand, FF hold %.1f ps (total %.1f), SS hold %.1f ps, setup %.1f ps" \
    $round $accepted $evaluated {*}$state [setup_wns]]
}

# HOLD BY A LATER LAUNCH
# A pair that the capture side left under the target of 2 ps, which covers the
# timers' differences between this session and sign-off, has its launching
# register's clock brought later: the clock cells that only the launch passes
# take the slowest flavour. A swap stands by the same rules as above, if it
# raises the worst hold slack at FF by 0.05 ps or more, and if it adds no slew
# miss, since a slower clock buffer gives a slower edge.
set hold_target 2.0
set slew_misses [sta::max_slew_violation_count]
foreach round {1 2 3} {
  set pairs [hold_pairs $hold_target]
  if {![llength $pairs]} {
    break
  }
  lassign [clock_swaps launch R $pairs] round_accepted round_evaluated
  puts [format "eco: launch round %d, %d of %d swaps stand, FF hold %.1f ps (total %.1f), SS hold %.1f ps, setup %.1f ps" \
    $round $round_accepted $round_evaluated {*}$state [setup_wns]]
  if {!$round_accepted || [lindex $state 0] >= $hold_target} {
    break
  }
}

unset_case_analysis [get_ports {scan_en test_mode}]

# The SDC counts the port budgets from the registers' mean clock arrival, which
# the swaps moved, so it is read again before the setup repair.
read_constraints
set_propagated_clock [all_clocks]
report_corners "after the skew swaps, with the port budgets counted again"

# The resizer needs the global router started, or it crashed in addDirtyNet.
global_route -start_incremental

# SETUP
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap
unset_case_analysis [get_ports {scan_en test_mode}]

# SLEW
# The driver of each net over the slew limit takes the fastest flavour.
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin]]
  if {[get_property $pin direction] eq "output"} {
    set drivers $pin
  } else {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach driver $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[flavour $master SL] ne $master} {
      swap $inst [flavour $master SL]
      puts "eco: [$inst getName] $master to [flavour $master SL] for slew"
    }
  }
}

# CHANGES
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "the round added $name, which a swap of flavour cannot"
  }
  set old [dict get $before $name]
  if {$old ne $master} {
    if {[flavour_base $old] ne [flavour_base $master]} {
      error "$name changed from $old to $master, not only in flavour"
    }
    lappend changes [list $name $master]
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the round removed cells, which a swap of flavour cannot"
}
set out [open $build_dir/6_5_eco_swaps.tcl w]
puts $out "# Generated by flow/eco_second.tcl: cell and new master of each swap of flavour."
foreach change $changes {
  puts $out [list {*}$change]
}
close $out
puts "eco: [llength $changes] cells change flavour"
report_corners "after the swaps, on the first ECO's extraction"
