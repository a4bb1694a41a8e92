# OWN LEAVES FOR REGISTERS ON UPPER TREE NETS
# The tree builder can hang a register straight on a net that also drives
# buffers of the tree's lower levels. In the build of commit 5250955 the top had
# two such registers, u_alert_merge.alert_credit_q[2] and u_ingress.ready_q,
# on third-level nets, and the scan order clocked a lock-up latch beside each
# from the same net. At the far end of clknet_3_7_0_clk_regs, about 45 um from
# its BUFx12, sign-off read a clock slew of 110.5 ps against 60 ps. The shard's
# tree of that build had only the tree builder's dummy loads on such nets.
#
# clock_leaves walks the tree from the clock net and moves every register,
# latch or macro clock pin on a net that also drives a tree buffer or clock
# gate behind a buffer of its own at the middle of those pins. The dummy loads
# (cells without an output net) stay, since the tree builder sized their nets
# with them. Legalization later in the tree stage places the new buffers.
proc clock_leaves {root_net master} {
  global block db
  set count 0
  set nets [list $root_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set nodes {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      set has_output [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match ICG* $name]} {
        if {$has_output} {
          lappend nodes $inst
        }
      } elseif {[string match INV* $name] || [string match CKINV* $name]} {
        # A dummy load of the tree builder.
        if {$has_output} {
          error "clock leaves: inverter [$inst getName] drives a net inside the clock tree"
        }
      } elseif {![[$inst getMaster] isBlock] || [string match fakeram_* $name]} {
        lappend sinks $iterm
      }
    }
    if {[llength $nodes] && [llength $sinks]} {
      set x 0
      set y 0
      foreach iterm $sinks {
        set box [$iterm getBBox]
        set x [expr {$x + [$box xCenter] / double([llength $sinks])}]
        set y [expr {$y + [$box yCenter] / double([llength $sinks])}]
      }
      set name clock_leaf_$count
      set leaf [odb::dbInst_create $block [$db findMaster $master] $name]
      $leaf setLocation [expr {int($x)}] [expr {int($y)}]
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $leaf_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      puts "clock leaves: [llength $sinks] pins of [$net getName] behind $name"
      incr count
    }
    foreach node $nodes {
      lappend nets [[$node getFirstOutput] getNet]
    }
  }
  puts "clock leaves: $count buffers"
  return $count
}
