# Trial probe, not part of the flow or of CI (run record 'Gate copies without
# trees at the top'). It times one database of the top alone at SS and lists
# the clock gates whose gating checks see the most skew, and the spread of the
# top's own register clock arrivals. The skew of a gating check is OpenSTA's
# clock skew of the worst setup path into the gate's enable, less the 35 ps of
# setup uncertainty that the figure includes, with pessimism removed; on the
# top's final database of the layout inputs of commit 9f0db3c it read 147.6 ps
# on the pair that checks/clock_tree.py names, the same figure as that check.
# A database without extraction is timed on parasitics estimated from
# placement, with clock wires on M5 as the tree stage builds them.
#
#   LEVEL=orchid_top BUILD_DIR=build/orchid_top THREADS=4 SDC=constraints/orchid_top.sdc \
#     STAGE=6_1_cts openroad -exit -no_init -no_splash -threads 4 runs/trials/gating_skew.tcl
source flow/load.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE) SS
set spef $build_dir/$::env(STAGE).spef
set_wire_rc -clock -layer M5
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set uncertainty 35.0

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set path_end [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
  if {$path_end eq ""} {
    continue
  }
  lappend rows [list [expr {1e12 * [$path_end clk_skew] - $uncertainty}] $name \
    [expr {1e12 * [$path_end target_clk_delay]}]]
}
if {![llength $rows]} {
  error "gating skew: no clock gate has a timed enable"
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  puts [format "gating skew %.1f ps at %s (clock pin %.1f ps early)" {*}$row]
}

set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match u_shard* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "top registers: %d, late arrival %.1f to %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end]]
