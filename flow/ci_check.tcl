source flow/load.tcl
open_stage 5_2_stitch
set failures {}
set checks 0

proc verdict {name problems} {
  global failures checks
  incr checks
  if {$problems eq ""} {
    puts "pass: $name"
  } else {
    puts "fail: $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    lappend failures $name
  }
}

# CONSTRAINTS
# Reading the SDC has already failed on any name that matches nothing.
tee -quiet -variable setup_report {check_setup -verbose}
verdict "every endpoint constrained, check_setup clean" \
  [lsearch -all -inline -not [split [string trim $setup_report] \n] ""]

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
if {$macros eq ""} {
  lappend problems "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict "[llength $macros] macros placed, fixed, inside the core and apart" $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
verdict "every supply pin on its net" $problems

# Standard cells are not legal yet after global placement, so the grid is
# checked with its fixed instances: taps, endcaps and macros.
foreach net {VDD VSS} {
  set problems {}
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    set problems [list $message]
  }
  verdict "$net grid connected" $problems
}

# VERDICT
puts "checked: [expr {$checks - [llength $failures]}] passed, [llength $failures] failed"
if {$failures ne ""} {
  exit 1
}
