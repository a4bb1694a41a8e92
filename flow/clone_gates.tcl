# CLOCK GATE COPIES
# A clock gate that drives a few hundred registers stands several buffer levels
# above them, so its clock pin comes well before theirs, and the registers that
# launch its enable see that difference as skew on the gating check (the event
# pipe's advance gate in the top's build of commit d899227: 426 registers five
# levels down, its clock pin about 200 ps before theirs). Ahead of the tree,
# every gate with more registers than a group holds is copied, one copy for
# each group of its registers by place, each copy at its group's middle with
# the gate's own clock, enable and test enable, so that each copy can drive
# its registers without a tree below it (flatten_gate_trees, after the tree).
# A copy's name is the gate's with _copy and its number.
#
# The groups come from halving the registers across the wider side of their
# box, at the median, until each half holds at most gate_group_size. A level
# that sets gate_group_span also halves a group whose box is wider plus higher
# than that many um: in the shard's build of commit 94ee9bc one copy of the
# product gate drove 11 registers over a box of 50 by 38 um, and their clock
# slew reached 93 ps at TT against the 60 ps limit.
proc gate_groups {sinks size {span 0}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_point $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set compact [expr {$span == 0 || $width + $height <= $span}]
  if {[llength $sinks] <= $size && $compact} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_point $sink] $axis] [$sink getId] $sink]
  }
  set sorted [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [gate_groups [lrange $sorted $half end] $size $span]]
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clone_clock_gates {size {span_um 0}} {
  set block [ord::get_db_block]
  set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set groups [gate_groups $sinks $size $span]
    if {[llength $groups] < 2} {
      continue
    }
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        lassign [sink_point $sink] sink_x sink_y
        set x [expr {$x + $sink_x / double([llength $group])}]
        set y [expr {$y + $sink_y / double([llength $group])}]
      }
      if {$index == 0} {
        # The gate itself keeps the first group.
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
        incr copies
      }
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr index
    }
    puts "clock gates: [$gate getName] with [llength $sinks] registers in [llength $groups] groups"
  }
  puts "clock gates: $copies copies"
}

# GATE TREES
# The tree builder puts two levels of buffers under every gate, however few its
# registers, which left each copy's clock pin about 85 ps before its registers
# (shard, clock tree stage of commit 7ded900). Where a gate's tree holds at most
# a group's registers, its buffers go and the gate, in a stronger flavour,
# drives the registers itself. The balance step then delays the gate's clock
# pin to its registers' target, so that the pin comes one gate delay before them.
proc gate_tree {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [gate_tree [$output getNet]] below_sinks below_buffers
        lappend sinks {*}$below_sinks
        lappend buffers {*}$below_buffers
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

proc flatten_gate_trees {size master} {
  set block [ord::get_db_block]
  set flattened 0
  set removed 0
  set dummies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    lassign [gate_tree $net] sinks buffers
    if {![llength $buffers] || [llength $sinks] > $size} {
      continue
    }
    # The tree builder's dummy loads balanced the removed buffers' branches and
    # would only load the gate.
    foreach sink $sinks {
      set inst [$sink getInst]
      set output [$inst getFirstOutput]
      if {[string match clkload* [$inst getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
        odb::dbInst_destroy $inst
        incr dummies
        continue
      }
      $sink disconnect
      $sink connect $net
    }
    foreach buffer $buffers {
      set output [$buffer getFirstOutput]
      set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      odb::dbInst_destroy $buffer
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
    incr flattened
  }
  puts "clock gates: $flattened gates drive their registers, $removed tree buffers and $dummies dummy loads removed"
}
