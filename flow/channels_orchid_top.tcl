source flow/corners.tcl
open_stage 5_place
set block [ord::get_db_block]
set die [$block getDieArea]

# CHANNEL CELLS
# The channels' soft blockages are density targets, not barriers: after the
# placement stage's repair and legalization, netlist cells stand in the
# channels and outside the column (13 cells in the channels at the placement
# of commit 547f73b; at that of commit d899227 five netlist cells outside the
# column, among them the shards' reset register). Every netlist cell in a
# channel, every inserted cell there that is no buffer, and every netlist cell
# outside the column and its fences moves just inside the column, and the
# cells are legalized again. A buffer stays: once the logic that it serves
# stands in the column, its net crosses the channel (the repair buffers of
# other nets at commit d899227 all served such a stray). The nets of the moved
# cells are then repaired for slew and load, as after placement.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $channels] != 2} {
  error "channel cells: expected the two channels' blockages, found [llength $channels]"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west [$die xMin]
set east [$die xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set west [expr {max($west, [$box xMax])}]
    } else {
      set east [expr {min($east, [$box xMin])}]
    }
  }
}

proc is_logic {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[regexp {^_\d+_$} $name] || [string first . $name] >= 0 || [string first \$ $name] >= 0}]
}

proc channel_strays {} {
  global block channels west east
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [$master isBlock]
        || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_channel 0
    foreach channel $channels {
      lassign $channel x_low y_low x_high y_high
      if {$x_low <= $x && $x <= $x_high && $y_low <= $y && $y <= $y_high} {
        set in_channel 1
      }
    }
    if {$in_channel && ([is_logic $inst] || ![regexp {^(BUF|INV|HB)} [$master getName]])} {
      lappend found $inst
    } elseif {!$in_channel && [is_logic $inst] && !($west <= $x && $x <= $east)} {
      lappend found $inst
    }
  }
  return $found
}

# Legalization may put a moved cell back where the column's edge is full, so
# the cells move again, each round 2 um further in, three rounds at most.
set step [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
set moved_names {}
foreach round {1 2 3} {
  set strays [channel_strays]
  puts "channel cells: round $round, [llength $strays] cells in a channel or outside the column"
  if {![llength $strays]} {
    break
  }
  foreach inst $strays {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? $west + $round * $step : $east - $round * $step - $width}]
    puts "  [$inst getName] from [expr {[$box xMin] / 1000.0}] to [expr {$x / 1000.0}] um"
    $inst setLocation $x [$box yMin]
    lappend moved_names [$inst getName]
    incr moved
  }
  detailed_placement
}
set left [channel_strays]
puts "channel cells: $moved moves, [llength $left] cells left in a channel or outside the column"

# The buffers in a channel on the nets of a moved cell served its old place,
# and may no longer lie on the way: they go, both up the chain that drives the
# cell and down the trees that it drives, and repair buffers the nets again.
proc in_channel {inst} {
  global channels
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high
    if {$x_low <= $x && $x <= $x_high && $y_low <= $y && $y <= $y_high} {
      return 1
    }
  }
  return 0
}

proc channel_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![is_logic $inst] && [in_channel $inst]}]
}

set stale [dict create]
foreach name $moved_names {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [channel_buffer [$driver getInst]]} {
        dict set stale [[$driver getInst] getName] 1
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
    } elseif {[$iterm isOutputSignal]} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [channel_buffer [$load getInst]]} {
            dict set stale [[$load getInst] getName] 1
            lappend nets [[[$load getInst] getFirstOutput] getNet]
          }
        }
      }
    }
  }
}
puts "channel cells: [dict size $stale] buffers in the channels on the moved cells' nets removed"
# remove_buffers with no names would take every buffer, the clock's too.
if {[dict size $stale]} {
  remove_buffers {*}[dict keys $stale]
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_stage 5_place
