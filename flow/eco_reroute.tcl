source flow/corners.tcl

# The ECO's detailed route can stop on a pin that it finds no access point for
# (DRT-1231), even when the nets of every cell near the changes lose their
# wires. This stage then takes the ECO's legalized database, before its
# detailed route, and routes every signal net again: a full global route with
# the route stage's resources and a detailed route as in the route stage.
open_built_stage 6_4_eco_placed
set block [ord::get_db_block]

set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed nets lose their wires"

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/6_4_eco_congestion.rpt
detailed_route -output_drc $build_dir/6_4_eco_drc.rpt -drc_report_iter_step 4 -verbose 1

check_routed

save_stage 6_4_eco
time_extraction 6_4_eco "after the ECO, routed again"
