source flow/corners.tcl

# Applies the swaps of flavour that flow/eco_second.tcl planned to the first
# ECO's routed database, with no router running, and checks that no wire was
# lost: every net keeps its wire, with the same entries.
open_built_stage 6_4_eco
set block [ord::get_db_block]

proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set lengths [$net getName] "[[$net getWire] getId] [[$net getWire] count]"
    }
  }
  return $lengths
}
set before [wire_lengths]

set swaps [open $build_dir/6_5_eco_swaps.tcl]
set count 0
while {[gets $swaps line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot apply '$line'"
  }
  if {[regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""] ne [regsub {_(R|L|SL)$} $master_name ""]} {
    error "$name: [[$inst getMaster] getName] to $master_name is not a swap of flavour"
  }
  if {![$inst swapMaster $master]} {
    error "$name: swapMaster to $master_name failed"
  }
  incr count
}
close $swaps
puts "eco: $count cells changed flavour"

if {[wire_lengths] ne $before} {
  error "the swaps changed wires"
}
check_routed

save_stage 6_5_eco
time_extraction 6_5_eco "after the second ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
