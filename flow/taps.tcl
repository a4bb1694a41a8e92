source flow/load.tcl
read_db $build_dir/2_2_floorplan.odb

# TAPS
# The kit's own tap script reads its settings from the environment.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

save_stage 2_floorplan
