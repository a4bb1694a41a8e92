source flow/corners.tcl
source flow/eco_route.tcl

# Both corners read the one extraction, since ASAP7 gives a single set of rules.
open_built_stage 6_3_route $build_dir/6_3_route.spef
set block [ord::get_db_block]
report_corners "routed"
report_clock_arrivals clk

# REPAIR
# Repair may add and resize cells but removes none, so that every net it
# changes is on a cell that is new or resized.
set before [cell_masters]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_buffer_removal

set changed [changed_cells $before]
puts "eco: [llength $changed] new or resized cells"

# ROUTE THE CHANGES
# Every net on a cell that changed loses its wires and is routed again.
if {[llength $changed]} {
  unroute_changes $changed
  # If the detailed route stops (DRT-1231), flow/eco_reroute.tcl routes this
  # database again from scratch.
  save_stage 6_4_eco_placed
  detailed_route -output_drc $build_dir/6_4_eco_drc.rpt -verbose 1
}

save_stage 6_4_eco

# Extraction drops the router's patches, so it comes after the database is written.
if {[llength $changed]} {
  time_extraction 6_4_eco "after the ECO"
}
