set top orchid_shard
set level_lefs {}
set level_libs {SS {} TT {} FF {}}

# FLOORPLAN
# The master copy is the north-west shard, with the channel to the south and the
# column to the east. The core is inset by four rows, so that the edge rails and
# their vias lie inside the die. Its rows and sites hold the placed cells, taps
# and macros at 52% (doc/floorplan.rst).
set core_rows 408
set core_sites 2859
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
set die_area [list 0 0 [format %.3f [expr {$core_width + 2.16}]] [format %.3f [expr {$core_height + 2.16}]]]
set core_area [list 1.08 1.08 [format %.3f [expr {$core_width + 1.08}]] [format %.3f [expr {$core_height + 1.08}]]]
set channel_side S
set column_side E

# Macro columns from the west edge, each flush with the north edge. An entry
# gives the orientation, the width of logic west of the column (um) and the
# parts of instance names from north to south.
set macro_columns {order_outer order_inner state_outer state_inner}
set macro_column(order_outer) {MY 0.0 {u_order_ram0.} {u_order_ram1.}}
set macro_column(order_inner) {R0 20.0 {u_order_ram2.} {u_order_ram3.}}
set macro_column(state_outer) {MY 1.0 {u_state_ram0.}}
set macro_column(state_inner) {R0 40.0 {u_state_ram1.}}
set macro_halo 2.0

# Stacked macros stand two M4 pitches apart. Abutted, the lowest pin of the upper
# macro lies within the wide-metal spacing (72 nm) of the lower one's obstruction.
set macro_gap 0.096

# Ports from south to north along the column edge, within the span (um)
set pin_layers {M6}
set pin_span {3.0 55.0}
set pin_order {clk rst_n cmd_valid cmd_data cmd_credit alert_valid alert_data alert_credit
  bist_run bist_done bist_fail scan_en test_mode scan_in scan_out}

# SCAN
# Only flops on these clocks are scanned, and names holding these parts stay off
# the chains. Chains run from scan_in to scan_out of the same index.
set scan_enable_port scan_en
set scan_clocks {clk}
set scan_exclude {}
set scan_chain_ports {0 1 2 3}
set scan_chain_limit 1500

# Chains are ordered again by clock arrival once the tree is built, with
# lock-up latches between branches.
set scan_order_script flow/scan_order.tcl

# Clock gates are copied for each group of at most this many of their
# registers, each copy driving its registers without a tree of its own.
set gate_group_size 16
# A group is also split while its registers' box is wider plus higher than
# this many um, since each copy drives its registers without a tree.
set gate_group_span 50
# The flavour of a gate that drives its registers without a tree below it.
set gate_tree_cell ICGx3_ASAP7_75t_R

# PLACEMENT
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set layer_adjustment 0.25
set place_density 0.60
set max_fanout 24
