# Trial, not part of the flow (run record 'Own clock leaves and the block-pin
# delay rule'): on a copy of the top's slew-round database (6_6_eco), gives
# each layer of the clock trunk's non-default rule at least the spacing that
# the technology's spacing table asks next to a wire of the rule's width, takes
# the trunk's wire off and routes it again. Run with BUILD_DIR naming a folder
# that holds a copy of 6_6_eco.odb; it writes 6_7_trunk.odb there. Its one run
# was stopped after two passes of the detailed route (971 and 930 markers).
source flow/corners.tcl
source flow/eco_route.tcl
open_built_stage 6_6_eco
set block [ord::get_db_block]

set ndr [$block findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} {
  error "trunk trial: no non-default rule clock_trunk"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set rule [$ndr getLayerRule $layer]
  if {$rule eq "NULL"} {
    continue
  }
  set need [$layer findV55Spacing [$rule getWidth] 0]
  puts "trunk trial: [$layer getName] width [$rule getWidth] spacing [$rule getSpacing], table asks $need"
  if {$need > [$rule getSpacing]} {
    $rule setSpacing $need
  }
}

set trunk [$block findNet clk_trunk]
global_route -start_incremental
odb::dbWire_destroy [$trunk getWire]
global_route -end_incremental
detailed_route -output_drc $build_dir/6_7_trunk_drc.rpt -verbose 1
save_stage 6_7_trunk
