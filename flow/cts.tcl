source flow/corners.tcl
read_repair_views
read_db $build_dir/5_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GATE COPIES
# A level that sets gate_group_size copies each larger clock gate once for
# every group of that many of its registers (flow/clone_gates.tcl).
if {[info exists gate_group_size]} {
  source flow/clone_gates.tcl
  clone_clock_gates $gate_group_size [expr {[info exists gate_group_span] ? $gate_group_span : 0}]
}

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own with the
# clock gates, clocked well before the registers. They come off the clock here
# and get a branch of the register tree once it is built. Hardened blocks stay
# on the tree, which balances them by the insertion delay of their views.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is 19 ohm/um against the
# platform's 51 for clock nets. Buffers may stand over the macros while the
# tree is built: with obstruction avoidance the legs around the SRAM columns
# came out up to 30 ps late, and legalizing moves the buffers no further.
# A level that builds its own trunk names a script that builds the tree below
# it in place of the call here.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
if {[info exists clock_trunk_script]} {
  source $clock_trunk_script
} else {
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -no_obstruction_aware
}

if {[info exists gate_group_size]} {
  flatten_gate_trees $gate_group_size $gate_tree_cell
}

# CLOCK PORT
# A level whose clock pin lies far from the tree's root names a buffer to stand
# at the pin, which then drives the trunk in place of the pin's own driver.
if {[info exists clock_port_buffer]} {
  set port_net [$block findNet clk]
  set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
  set root_net [odb::dbNet_create $block clk_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set port_buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] clk_port_buffer]
  $port_buffer setLocation [$pin_box xMin] [$pin_box yMax]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $root_net
}

# SRAM BRANCH
# One buffer at the middle of the SRAM clock pins feeds a buffer at each pin. It
# hangs on the register tree four levels above the leaf nearest that middle,
# which puts the SRAM clocks within a few ps of the registers' before balancing.
# Leaves are the buffers that drive registers without a clock gate above them.
proc tree_children {net} {
  set nodes {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      # The tree builder's dummy loads are buffers with no output net.
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nodes $inst
      }
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [list $nodes $sinks]
}

# A buffer at a hardened block's clock pin is no leaf of the register tree.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock]
        && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach node [lindex [tree_children $net] 0] {
    if {[string match BUF* [[$node getMaster] getName]]} {
      set output [[$node getFirstOutput] getNet]
      if {[drives_registers $output]} {
        lappend leaves $node
      }
      lappend nets $output
    }
  }
}

set sram_tap_levels 4
set middle_x 0
set middle_y 0
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set middle_x [expr {$middle_x + [$box xCenter] / [llength $sram_clocks]}]
  set middle_y [expr {$middle_y + [$box yCenter] / [llength $sram_clocks]}]
}
set nearest ""
set nearest_distance inf
foreach inst $leaves {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set tap [[$nearest findITerm A] getNet]
for {set level 1} {$level < $sram_tap_levels} {incr level} {
  set driver [$tap getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set tap [[[$driver getInst] findITerm A] getNet]
}

proc add_clock_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set sram_root [add_clock_buffer sram_clock_root BUFx12_ASAP7_75t_L $middle_x $middle_y $tap]
set index 0
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  $iterm connect [add_clock_buffer sram_clock_$index BUFx8_ASAP7_75t_L \
    [$box xCenter] [$box yCenter] $sram_root]
  incr index
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The tree builder leaves the gated trees and some H-tree legs 20 to 40 ps
# apart. Walking down from the root, a delay buffer goes in front of every
# branch whose registers are early on average by more than half a buffer,
# unless that would push its latest register past the target.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 18.0
set delay_tolerance 5.0
set balance_percentile 0.9

# A hardened block's registers lie behind its clock pin by the mean late
# arrival that its views' step writes beside the slow view (flow/views.tcl).
# The midpoint of the view's earliest and latest insertion, used before, mixes
# an early and a late figure: in the build of commit d899227 it gave 196.4 ps,
# where the shards' registers came 227 ps behind their pins in flat timing, and
# the top's registers ended 39 ps before the shards'.
set block_latency [dict create]
foreach lib [dict get $level_libs SS] {
  set text [read [set stream [open $lib]]]
  close $stream
  regexp {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text - cell_name
  set clock_file [file join [file dirname $lib] ${cell_name}_clock.txt]
  set text [read [set stream [open $clock_file]]]
  close $stream
  if {![regexp -line {^register_latency ([0-9.]+) [0-9]+$} $text - latency]} {
    error "no register latency in $clock_file"
  }
  dict set block_latency $cell_name $latency
}

proc block_of {pin} {
  global block_latency
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[dict exists $block_latency $cell] ? $cell : ""}]
}

proc register_arrivals {pins} {
  set times {}
  foreach pin $pins {
    if {[block_of $pin] eq ""} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return $times
}

proc branch_arrivals {inst} {
  set times {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lassign [tree_children $net] nodes sinks
    lappend times {*}[register_arrivals $sinks]
    foreach node $nodes {
      lappend nets [[$node getFirstOutput] getNet]
    }
  }
  return $times
}

proc branch_has_block {inst} {
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lassign [tree_children $net] nodes sinks
    foreach pin $sinks {
      if {[block_of $pin] ne ""} {
        return 1
      }
    }
    foreach node $nodes {
      lappend nets [[$node getFirstOutput] getNet]
    }
  }
  return 0
}

proc insert_delays {iterm count} {
  global delay_buffer delay_count
  set box [$iterm getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set net [add_clock_buffer clock_delay_$delay_count $delay_buffer \
      [$box xCenter] [$box yCenter] [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
    incr delay_count
  }
}

set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
set arrivals [lsort -real [register_arrivals $clock_pins]]
set target [lindex $arrivals [expr {int([llength $arrivals] * $balance_percentile)}]]

# A hardened block whose registers come later than that sets the target, so
# that the level's own registers are delayed to meet the block's.
foreach pin $clock_pins {
  set cell [block_of $pin]
  if {$cell ne ""} {
    set target [expr {max($target, [get_property $pin arrival_max_rise] + [dict get $block_latency $cell])}]
  }
}
puts [format "balance: registers %.1f to %.1f ps, target %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] $target]
set delay_count 0
set level [lindex [tree_children [$block findNet clk]] 0]
while {[llength $level]} {
  # Every branch of a level is judged before any of them changes, since an
  # inserted buffer leaves its nets without parasitics until the next estimate.
  set delays {}
  set next {}
  foreach node $level {
    # A delay above a hardened block would delay the block as well.
    if {[branch_has_block $node]} {
      lappend next {*}[lindex [tree_children [[$node getFirstOutput] getNet]] 0]
      continue
    }
    set times [branch_arrivals $node]
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set steps [expr {min(int(floor(($target - $mean) / $delay_step + 0.5)),
      int(floor(($target + $delay_tolerance - $latest) / $delay_step)))}]
    if {$steps > 0} {
      set pin [expr {[string match ICG* [[$node getMaster] getName]] ? "CLK" : "A"}]
      lappend delays [$node findITerm $pin] $steps
    }
    lappend next {*}[lindex [tree_children [[$node getFirstOutput] getNet]] 0]
  }
  foreach {iterm steps} $delays {
    insert_delays $iterm $steps
  }
  global_connect
  estimate_parasitics -placement
  set level $next
}

# Each hardened block gets a chain of its own at its clock pin. A long chain
# runs slower than the estimate per buffer, so it grows in rounds, each taking
# two thirds of what is left, until the block's registers are within half a
# buffer of the target. A round's buffers stay only where they bring the
# block's registers nearer the target than they were: in the build of commit
# 5250955, one BUFx2 at each of two shards' pins, put there for 10 to 13 ps,
# took 36.7 ps and left those shards about 25 ps past the target, which cost
# about 45 ps of skew through the hierarchy (run record 'Clock gate copies, the
# shards' register latency and the top's channel stage').
proc block_early {pin} {
  global target block_latency
  return [expr {$target - [get_property $pin arrival_max_rise] - [dict get $block_latency [block_of $pin]]}]
}

proc remove_delays {iterm count} {
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      error "balance: [[$iterm getInst] getName] has no delay buffer of its own to remove"
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set settled {}
foreach round {1 2 3 4 5 6} {
  set delays {}
  foreach pin $clock_pins {
    if {[block_of $pin] eq "" || [lsearch -exact $settled $pin] >= 0} {
      continue
    }
    set early [block_early $pin]
    if {$early > $delay_step / 2} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lappend delays $pin [$inst findITerm [get_property $pin lib_pin_name]] \
        [expr {max(1, int($early / $delay_step * 2 / 3))}] $early
    }
  }
  if {![llength $delays]} {
    break
  }
  foreach {pin iterm steps early} $delays {
    insert_delays $iterm $steps
  }
  global_connect
  estimate_parasitics -placement
  set removed 0
  foreach {pin iterm steps early} $delays {
    set now [block_early $pin]
    if {abs($now) >= abs($early)} {
      puts [format "balance: %d delay buffers at %s taken off again (%.1f ps early before, %.1f ps after)" \
        $steps [get_full_name $pin] $early $now]
      remove_delays $iterm $steps
      lappend settled $pin
      incr removed
    }
  }
  if {$removed} {
    global_connect
    estimate_parasitics -placement
  }
}
foreach pin $clock_pins {
  set cell [block_of $pin]
  if {$cell ne ""} {
    puts [format "balance: %s at %.1f ps, its registers at %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + [dict get $block_latency $cell]}]]
  }
}
puts "balance: $delay_count delay buffers"

# LEGALIZE
detailed_placement
estimate_parasitics -placement
set arrivals [lsort -real [register_arrivals $clock_pins]]
puts [format "tree: registers and SRAMs %.1f to %.1f ps at SS" [lindex $arrivals 0] [lindex $arrivals end]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SCAN ORDER
# A level may order its chains again now that the clock arrivals are known.
if {[info exists scan_order_script]} {
  source $scan_order_script
}

# TIMING REPAIR
# The SDC is read again now that the tree is built, so that the port budgets
# count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "after the tree"

# The scan ordering above makes new links between registers, some of them
# across a channel: their slew and load are repaired on the placement
# estimate, as after placement.
repair_design

# Setup is repaired in functional operation, as after placement. Hold is
# repaired with scan_en free, so that the shift paths are covered as well.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[llength [[ord::get_db_block] getRegions]] > 0} {
  source flow/fence_buffers.tcl
  join_fences $fence_density $fence_fill_after_tree
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"

save_stage 6_1_cts
