source flow/corners.tcl
source flow/eco_route.tcl

# An ECO's detailed route can stop on a pin that it finds no access point for
# (DRT-1231), on a net that the ECO did not touch. The nets of that pin's cell
# and of its neighbours then lose their wires too, and the legalized database
# is routed again along the guides that it keeps.
set stage $::env(ECO_STAGE)
open_built_stage ${stage}_placed
set block [ord::get_db_block]

set cells {}
foreach pin $::env(ECO_PINS) {
  set name [string map {\\ ""} [file dirname $pin]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name for the pin $pin"
  }
  lappend cells $inst
}
set rerouted [dict merge [cell_nets $cells] [neighbour_nets $cells 2]]
destroy_wires $rerouted
puts "eco: [dict size $rerouted] more nets routed again, around [llength $cells] pins without access point"

detailed_route -output_drc $build_dir/${stage}_drc.rpt -verbose 1
check_routed

save_stage $stage
time_extraction $stage "after the ECO, its stopped pins routed again"
