source flow/load.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# TIMING CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the views
# are written from a copy of the SDC without set_driving_cell.
set source [open $::env(SDC)]
set copy [open $views_dir/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(SDC) $views_dir/views.sdc
set ::clock_tree_built 1
open_stage $::env(VIEW_STAGE) $corner
set_propagated_clock [all_clocks]

# A routed stage is timed from its extraction.
set spef $build_dir/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
}
