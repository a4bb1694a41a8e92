source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)

# VIEWS
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs SS] $macro_libs [dict get $level_libs SS]] {
  read_liberty $lib
}
read_db $::env(DATABASE)

# NETLIST
# Physical-only cells carry no logic, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# ESTIMATED PARASITICS
# Placement-based estimates serve until the level is routed. ASAP7 has one RC
# set, so the estimate holds at every corner.
if {[info exists ::env(SPEF)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
