source flow/platform.tcl
suppress_msg 1212
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set shards {u_shard0 u_shard1 u_shard2 u_shard3}
set results [open $::env(RESULTS) w]

# LIBRARIES
foreach lib [concat [cell_libs $corner] $macro_libs] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(SHARD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design orchid_top

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach shard $shards {
  read_spef -path $shard $::env(SHARD_SPEF)
}

# CLOCK TREES
# A level whose clock port drives the registers straight has no tree yet, and
# its clock stays ideal for the timing reports.
proc clock_net_pins {net} {
  llength [get_pins -quiet -of_objects [get_nets $net]]
}
set top_clock_pins [clock_net_pins clk]
set shard_clock_pins [clock_net_pins u_shard0/clk]
set trees [expr {$top_clock_pins <= 64 && $shard_clock_pins <= 64}]
puts $results "clock_net_pins orchid_top $top_clock_pins"
puts $results "clock_net_pins orchid_shard $shard_clock_pins"
if {$trees} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
read_sdc constraints/orchid_top.sdc
if {$trees} {
  set_propagated_clock [all_clocks]
}
puts $results "clocks [expr {$trees ? "propagated" : "ideal"}]"

# The top's SDC names only its own engine and touch-table macros, so each shard
# copy gets here what its own SDC sets in the block.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
if {$mode eq "mbist"} {
  set engines [get_pins u_shard*/u_mbist.busy_q*/QN]
  if {[llength $engines] != [llength $shards]} {
    error "found [llength $engines] shard BIST busy flops, not [llength $shards]"
  }
  set_case_analysis 0 $engines
}

# SLACK
# Path objects do not outlive the next path search, so each is read at once.
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $results "$check none"
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  puts $results [format "%s %.2f %.1f %d %s %s" $check $slack $total $count $start $end]
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(PATHS)
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $::env(PATHS)

# CLOCK ARRIVALS
# Every register clock pin of both levels, with the clock propagated whether or
# not the trees are built, so that a missing tree shows in the figures.
if {[info exists ::env(CLOCKS)]} {
  set_propagated_clock [all_clocks]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [join [lmap clock [get_property $pin clocks] {get_property $clock full_name}] ,]
    puts $results [format "arrival %s %s %s %.2f %.2f" [get_full_name $pin] $cell $clocks \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  sta::redirect_file_begin $::env(CLOCKS)
  report_clock_skew -setup -digits 2
  sta::redirect_file_end
}
close $results
