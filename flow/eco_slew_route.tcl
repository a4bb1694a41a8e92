source flow/corners.tcl

# Every signal net of the slew round's legalized database is routed again:
# a full global route with the route stage's resources, and a detailed route
# as in the route stage (see flow/eco_slew.tcl for why not incrementally).
open_built_stage 6_4_slew_placed
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco: $nets nets lose their wires"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose -congestion_report_file $build_dir/6_4_slew_congestion.rpt
detailed_route -output_drc $build_dir/6_4_slew_drc.rpt -drc_report_iter_step 4 -verbose 1
check_routed
save_stage 6_4_slew
time_extraction 6_4_slew "after the slew round, routed again"
