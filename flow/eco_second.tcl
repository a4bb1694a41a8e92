source flow/corners.tcl
source flow/eco_route.tcl

# A second round on the first ECO's routed database, for the top, that only
# swaps threshold voltages. The kit's three flavours of a cell share its
# footprint and pins, so legalization is not needed and only the swapped cells'
# nets are routed again. A round that inserted hold buffers and routed again
# stopped in its detailed route with DRT-1231 (run record 'Top's second ECO
# round').
open_built_stage 6_4_eco $build_dir/6_4_eco.spef
report_corners "after the first ECO"
report_clock_arrivals clk

# The swap tells the global router of the cell's nets, so the router must be
# started: without it the resizer crashed in addDirtyNet.
set before [cell_masters]
global_route -start_incremental

# SETUP
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap
unset_case_analysis [get_ports {scan_en test_mode}]

# SLEW
# The driver of each net over the slew limit takes the fastest flavour.
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set drivers {}
foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin]]
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  foreach driver $driver {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set fastest [regsub {_(R|L)$} $master _SL]
  if {$fastest ne $master} {
    replace_cell $cell [lindex [get_lib_cells */$fastest] 0]
    puts "eco: $name $master to $fastest for slew"
  }
}

# Every change must keep the footprint, or the wires would no longer fit.
set changed [changed_cells $before]
foreach inst $changed {
  set old [dict get $before [$inst getName]]
  if {[regsub {_(R|L|SL)$} $old ""] ne [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
    error "[$inst getName] changed from $old to [[$inst getMaster] getName], not only in flavour"
  }
}
puts "eco: [llength $changed] cells changed flavour"

# ROUTE THE SWAPPED CELLS
# The nets of the swapped cells had no wires in a first version that saved the
# database here, so those nets are routed again.
set rerouted [cell_nets $changed]
destroy_wires $rerouted
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_iterations 5 -allow_congestion
detailed_route -output_drc $build_dir/6_5_eco_drc.rpt -verbose 1
check_routed

save_stage 6_5_eco
time_extraction 6_5_eco "after the second ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
