source flow/corners.tcl
set mode $::env(SIGNOFF_MODE)
# Both corners read the one extraction, since ASAP7 gives a single set of rules.
open_built_stage 6_final $build_dir/6_final.spef

# TIMING
set report $build_dir/6_final_timing_$mode.txt
set summary [open $report w]
foreach corner $repair_corners {
  puts $summary [format "%s %s setup %.1f ps (total %.1f) hold %.1f ps (total %.1f)" $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary
tee -quiet -append -file $report {report_clock_arrivals clk}
foreach corner $repair_corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# AREA
if {$mode eq "func"} {
  report_design_area >> $report
}
