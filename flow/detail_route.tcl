source flow/corners.tcl
read_db $build_dir/6_2_grt.odb

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The markers are written every four iterations, so that a run that does not
# converge can be read before it ends.
detailed_route -output_drc $build_dir/6_3_route_drc.rpt -drc_report_iter_step 4 -verbose 1

# CHECKS
check_antennas
check_routed

save_stage 6_3_route

# The ECO times the routed database from this extraction. It comes after the
# database is written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_route.spef
