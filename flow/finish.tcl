source flow/load.tcl
read_db $build_dir/$::env(FINAL_FROM).odb

# FILL
# Plain fill only: decap cells placed after routing can break spacing to the
# wires above them. Each gap takes fill of its neighbours' threshold voltage.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 6_final

# HAND-OFF
# Extraction drops the router's patches, so it comes after the database and
# the DEF are written.
write_def $build_dir/6_final.def
write_verilog -remove_cells $fillers $build_dir/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# KLayout takes the same views as the flow when it streams the GDS.
set list [open $build_dir/6_final.def.lefs w]
foreach lef [concat $tech_lef $cell_lefs $macro_lefs $level_lefs] {
  puts $list [file normalize $lef]
}
close $list
