source flow/load.tcl
read_db $::env(IMAGE_DB)
write_def $::env(IMAGE_DEF)

# KLayout reads the same views as the flow.
set list [open $::env(IMAGE_DEF).lefs w]
puts $list [join [concat $tech_lef $cell_lefs $macro_lefs $level_lefs] \n]
close $list
