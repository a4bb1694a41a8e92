source flow/load.tcl

# NETLIST
read_physical_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# TIE CELLS
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

save_stage 2_1_floorplan
