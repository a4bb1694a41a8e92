# MODE
# The flow reads this file without SIGNOFF_MODE and then leaves scan_en and test_mode free,
# so that placement and repair see the shift paths at the core period too.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# CLOCKS
set clk_period [expr {$mode eq "shift" ? 10000 : 1176}]
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram Liberty has only a typical view, so the touch-table macros take twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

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
    # March C- runs at the core clock with scan off and every touch-table wrapper on its BIST port.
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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]
set ingress [expr {ceil(0.65 * $clk_period)}]
set egress [expr {ceil(0.45 * $clk_period)}]
set scan [expr {ceil(0.40 * $clk_period)}]
set test_access [expr {ceil(0.40 * $tck_period)}]

# ingress
# The flow, and only the flow, repairs the ingress inputs against a budget 25 ps
# longer. Flat timing counts the budget from the mean arrival of every register,
# the shards' included, and read setup 21.2 ps worse there than this level's
# own sign-off on the same paths (-12.9 against +8.3 ps at SS, commit
# 3d5d980), whose ten hold buffers left 56 ps of hold at FF unused.
set ingress_flow_margin [expr {$mode eq "flow" ? 25 : 0}]
set_input_delay {*}$core_clock -max [expr {$ingress + $ingress_flow_margin}] [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_clock -max $ingress [get_ports evt_ready]
set_output_delay {*}$core_clock -min 0 [get_ports evt_ready]

# alerts
set_output_delay {*}$core_clock -max $egress [get_ports {alert_valid alert_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {alert_valid alert_data[*]}]
set_input_delay {*}$core_clock -max $egress [get_ports alert_ready]
set_input_delay {*}$core_clock -min 0 [get_ports alert_ready]

# scan and test mode
set_input_delay {*}$core_clock -max $scan [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_clock -max $scan [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# test access port
# The host drives tms and tdi on the falling edge of tck and samples tdo on the rising edge.
set_input_delay {*}$test_clock -clock_fall -max $test_access [get_ports {tms tdi}]
set_input_delay {*}$test_clock -clock_fall -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max $test_access [get_ports tdo]
set_output_delay {*}$test_clock -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n is released through its synchronizer, and a release of trst_n can only move the TAP between
# Test-Logic-Reset and Run-Test/Idle. Both are asynchronous, so each is bounded to one core period
# and has no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# CLK AND TCK CROSSINGS
# The two clocks are asynchronous. They meet only at the synchronizers of the MBIST run bit, done and
# busy, and at the fail bits, which the TAP captures under the synchronized done. Each crossing is
# bounded to one core period, so that a first stage has most of a cycle to settle, and has no hold check.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
