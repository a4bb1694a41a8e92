source flow/corners.tcl

# The second round's detailed route. An incremental detailed route of the top
# stopped three times with DRT-1231 on row flops' pins that the ECO did not
# touch, so every signal net loses its wires here and is routed again along
# the guides that the repaired database keeps: the old nets' guides from the
# first ECO's full route, and new ones only for the nets that changed.
open_built_stage 6_5_eco_placed
set block [ord::get_db_block]

# The clock nets keep their wires when SECOND_KEEP_CLOCK is 1, so that the
# tree's arrivals stay those that hold was repaired against.
set keep_clock [expr {[info exists ::env(SECOND_KEEP_CLOCK)] && $::env(SECOND_KEEP_CLOCK)}]
set destroyed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {$keep_clock && [$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: $destroyed nets lose their wires, $kept clock nets keep them"

detailed_route -output_drc $build_dir/6_5_eco_drc.rpt -drc_report_iter_step 4 -verbose 1
check_antennas
check_routed

save_stage 6_5_eco
time_extraction 6_5_eco "after the second ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
