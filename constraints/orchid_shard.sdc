# MODE
# The flow reads this file without SIGNOFF_MODE and then leaves scan_en and test_mode free,
# so that placement and repair see the shift paths at the core period too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# CLOCK
set clk_period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram Liberty has only a typical view, so every macro takes twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# CASE ANALYSIS
switch $mode {
  flow {}
  func {
    # Functional operation has scan and the SRAM read bypass off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift keeps test_mode high and times scan_en as an input, so the scan-enable tree is checked.
    set_case_analysis 1 [get_ports test_mode]
  }
  mbist {
    # March C- runs at the core clock with scan off and all six wrappers on their BIST port.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The engine's busy register drives the BIST select of every wrapper. Its flop has only an
    # inverted output, so QN is held at 0.
    set_case_analysis 0 [get_pins {u_mbist.busy_q*/QN}]
  }
  default {
    error "no constraints for mode $mode"
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Both sides of the shard boundary are registered, so 60% of the period is left to the top.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set outside [expr {ceil(0.60 * $clk_period)}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max $outside $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $outside [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
