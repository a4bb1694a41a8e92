# SHARD CLOCK PINS
# The shards come off the clock while the tree of the top's own registers is
# built. Each then gets a buffer of its own at its pin, driven from the root.
set shard_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram_* [$master getName]]} {
    set iterm [$inst findITerm clk]
    lappend shard_clocks $iterm
    $iterm disconnect
  }
}
if {[llength $shard_clocks] != 4} {
  error "clock trunk: [llength $shard_clocks] shard clock pins, expected 4"
}

# TREE OF THE TOP'S REGISTERS
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -no_obstruction_aware
source flow/clock_leaves.tcl
clock_leaves [$block findNet clk] [lindex $clock_buffers 0]

# ROOT
# The root stands at the middle of the four shard clock pins, which is the
# column's centre. The touch SRAMs hold that point, so it moves west off them,
# towards the parse logic that their pins face.
set root_x 0
set root_y 0
foreach iterm $shard_clocks {
  set box [$iterm getBBox]
  set root_x [expr {$root_x + [$box xCenter] / 4}]
  set root_y [expr {$root_y + [$box yCenter] / 4}]
}
set clearance [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$root_x > [$box xMin] - $clearance && $root_x < [$box xMax] + $clearance &&
        $root_y > [$box yMin] - $clearance && $root_y < [$box yMax] + $clearance} {
      set root_x [expr {[$box xMin] - $clearance}]
    }
  }
}

proc place_clock_buffer {name master x y input output} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# TRUNK
# A buffer at the clock pin drives the trunk to the root. The split into the
# shards' and the top's branches is made at the root and no earlier, so that
# little of the tree lies on paths that diverge between the levels. A repeater
# halfway along the L from the pin to the root splits the trunk into two legs
# of equal length.
set port_net [$block findNet clk]
set root_net [clock_net clk_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set trunk_net [clock_net clk_trunk]
set trunk_leg [clock_net clk_trunk_1]
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMax]
set half [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / 2}]
if {$half <= abs($root_y - $pin_y)} {
  set repeater_x $root_x
  set repeater_y [expr {$root_y > $pin_y ? $root_y - $half : $root_y + $half}]
} else {
  set rest [expr {$half - abs($root_y - $pin_y)}]
  set repeater_x [expr {$root_x > $pin_x ? $root_x - $rest : $root_x + $rest}]
  set repeater_y $pin_y
}
place_clock_buffer clk_port_buffer $clock_trunk_buffer $pin_x $pin_y $port_net $trunk_net
place_clock_buffer clk_trunk_repeater $clock_trunk_buffer $repeater_x $repeater_y $trunk_net $trunk_leg
place_clock_buffer clk_root_buffer $clock_trunk_buffer $root_x $root_y $trunk_leg $root_net
# The rule doubles the spacing and keeps the default width. A wider wire
# breaks the kit's rules twice: the deck forbids a width that is an even
# multiple of the minimum on a piece of M5 to M7 shorter than 481 nm, which
# every short jog of the trunk is, and next to a wire wider than the minimum
# each layer's spacing table asks 72 nm, which the ECO routes do not keep. The
# repeater holds the legs' slew, which the default width's resistance alone
# would double (run record 'A trunk of default width').
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net [list $trunk_net $trunk_leg] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SHARD BRANCHES
set index 0
foreach iterm $shard_clocks {
  set box [$iterm getBBox]
  set net [clock_net clk_shard_$index]
  place_clock_buffer clk_shard_buffer_$index $clock_shard_buffer [$box xCenter] [$box yCenter] $root_net $net
  $iterm connect $net
  incr index
}
puts [format "clock trunk: root at %.1f %.1f um, %d shard branches" \
  [expr {$root_x / double([$block getDbUnitsPerMicron])}] \
  [expr {$root_y / double([$block getDbUnitsPerMicron])}] $index]

# GATE TREES
# The gate copies drive their registers themselves, as the shard's do
# (gate_tree_cell in flow/orchid_top.tcl): flow/cts.tcl takes the tree
# builder's buffers from under them once this script returns.
