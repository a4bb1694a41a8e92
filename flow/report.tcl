source flow/load.tcl
set mode $::env(SIGNOFF_MODE)
open_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# TIMING
set report $build_dir/$::env(REPORT_STAGE)_timing_$mode.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# AREA AND THRESHOLD VOLTAGES
if {$mode eq "func"} {
  tee -quiet -variable area report_design_area
  set summary [open $build_dir/$::env(REPORT_STAGE)_area.txt w]
  puts -nonewline $summary $area
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master - flavour] && ![string match TAPCELL* $master]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {flavour count} $counts {
    puts $summary [format "%-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  close $summary
}
