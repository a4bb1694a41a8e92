source flow/load.tcl
read_db $::env(IMAGE_DB)
write_def $::env(IMAGE_DEF)

# KLayout reads the same views as the flow, and takes relative paths from the
# folder of the DEF.
set list [open $::env(IMAGE_DEF).lefs w]
foreach lef [concat $tech_lef $cell_lefs $macro_lefs $level_lefs] {
  puts $list [file normalize $lef]
}
close $list
