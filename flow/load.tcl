source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs level_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
  }
}

# One corner a session. With several loaded, a timing view takes the slow
# corner's clock-to-output at every corner.
proc read_timing_views {corner} {
  global macro_libs level_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  foreach lib [concat $macro_libs [dict get $level_libs $corner]] {
    read_liberty $lib
  }
}

# STA only warns of a name that matches nothing, so such a warning ends the stage.
proc read_constraints {} {
  tee -quiet -variable messages [list read_sdc $::env(SDC)]
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $messages]
  if {$unmatched ne ""} {
    error "constraints that match nothing:\n[join $unmatched \n]"
  }
}

proc open_stage {name {corner SS}} {
  global build_dir platform_dir flow_dont_use_cells signal_layers clock_layers layer_adjustment
  read_timing_views $corner
  read_db $build_dir/$name.odb
  read_constraints
  source $platform_dir/setRC.tcl
  set_dont_use $flow_dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}
