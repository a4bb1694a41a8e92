source flow/corners.tcl
source flow/eco_route.tcl

# A third round on the top's routed database, for slew. The first ECO's full
# route again changes wires after its repair, and left two nets over the
# 320 ps limit at SS (331.5 ps, commit d750f52), so every net within a tenth of
# the limit is repaired here, with new or larger cells placed and routed again.
open_built_stage 6_5_eco $build_dir/6_5_eco.spef
set block [ord::get_db_block]
report_corners "after the second ECO"
set slew_limit 320
set slew_margin 10
set_max_transition [expr {$slew_limit * (100 - $slew_margin) / 100.0}] [current_design]
puts "eco: [sta::max_slew_violation_count] pins within $slew_margin% of the slew limit"

# REPAIR
set before [cell_masters]
global_route -start_incremental
repair_design
set changed [changed_cells $before]
puts "eco: [llength $changed] new or resized cells"

# ROUTE THE CHANGES
if {[llength $changed]} {
  unroute_changes $changed
  detailed_route -output_drc $build_dir/6_6_eco_drc.rpt -verbose 1
}
puts "eco: [sta::max_slew_violation_count] pins within $slew_margin% of the slew limit after the route"

save_stage 6_6_eco
if {[llength $changed]} {
  time_extraction 6_6_eco "after the slew ECO"
}
