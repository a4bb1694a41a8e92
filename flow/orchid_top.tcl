set top orchid_top
set level_lefs {build/orchid_shard/views/orchid_shard.lef}
set level_libs {
  SS build/orchid_shard/views/orchid_shard_SS.lib
  TT build/orchid_shard/views/orchid_shard_TT.lib
  FF build/orchid_shard/views/orchid_shard_FF.lib
}

# FLOORPLAN
# The outline follows from the shard's: two shards on each side of the column,
# an 8 um channel inside each pair, 4 um gaps to the column and a 14 um band of
# rows along the south edge for test access. The height follows from these,
# and the column takes whatever width makes the die 1.6 times as wide as it is
# high, rounded to whole sites.
set shard_settings [interp create]
$shard_settings eval {source flow/orchid_shard.tcl}
lassign [$shard_settings eval {set die_area}] - - shard_width shard_height
interp delete $shard_settings

set aspect_ratio 1.6
set site_width 0.054
set column_gap 4.0
set channel_width 8.0
set south_band 14.0
set side_margin 7.0
set north_margin 4.0
set die_height [expr {$south_band + 2 * $shard_height + $channel_width + $north_margin}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
set column_width [expr {$die_width - 2 * $side_margin - 2 * $shard_width - 2 * $column_gap}]
set die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set core_area [list 1.08 1.08 [format %.3f [expr {$die_width - 1.08}]] \
  [format %.3f [expr {$die_height - 1.08}]]]

# Shard copies by corner. The master is the north-west copy and the others are
# mirrored, so that every port cluster faces the column next to its channel.
set shard_corners {u_shard0 NW R0 u_shard1 SW MX u_shard2 NE MY u_shard3 SE R180}

# The touch SRAMs stand one over the other at the middle of the column, pins
# west towards parse.
set touch_macros {u_touch_ram0. u_touch_ram1.}
set touch_orientation R0
set macro_halo 2.0

# The two touch SRAMs stand two M4 pitches apart. Abutted, the lowest pin of the
# upper one lies within the wide-metal spacing (72 nm) of the lower one's obstruction.
set macro_gap 0.096


# Ingress enters west and alerts leave east, centred on their channels, and
# test access, clocks and resets come in from the south, under the column.
set pin_layers(W) {M4 M6}
set pin_layers(E) {M4 M6}
set pin_layers(S) {M5}
set pin_order(W) {evt_ready evt_valid evt_data}
set pin_order(E) {alert_ready alert_valid alert_data}
set pin_order(S) {scan_out scan_in tdo tdi tms trst_n tck clk rst_n scan_en test_mode}
set channel_middle [expr {$south_band + $shard_height + $channel_width / 2}]
set pin_span(W) [list [expr {$channel_middle - 8.0}] [expr {$channel_middle + 8.0}]]
set pin_span(E) [list [expr {$channel_middle - 5.0}] [expr {$channel_middle + 5.0}]]
set pin_span(S) [list [expr {$side_margin + $shard_width}] \
  [expr {$die_width - $side_margin - $shard_width}]]

# POWER GRID
# VDD bump columns stand at the origin plus multiples of the pitch, and VSS
# columns half a pitch further east.
set bump_pitch 50.0
set bump_origin_x 12.5

# SCAN
# The top's own flops form chains 0 to 3, up to the limit less the margin. The
# RTL wires the shards' chains through to the other ports, and the top's
# remaining flops go in short segments ahead of the shards.
set scan_enable_port scan_en
set scan_clocks {clk}
set scan_exclude {_sync.}
set scan_chain_ports {0 1 2 3}
set scan_chain_limit 1500
set scan_chain_margin 50

# Chains are ordered again by clock arrival once the tree is built, with
# lock-up latches between branches and ahead of each shard segment.
set scan_order_script flow/scan_order.tcl

# Clock gates are copied for each group of at most this many of their
# registers, each copy driving its registers without a tree of its own. With
# the tree builder's two levels kept below each copy, its clock pin stood 85 to
# 114 ps before its registers, and the registers that launch its enable saw
# that as skew: 147.6 ps through the hierarchy in the build of the layout
# inputs of commit 9f0db3c, on the gating check of a command-queue copy. The
# same placement with the copies driving their registers read 105.4 ps on the
# worst gating check at the tree stage, against 136.2 ps (run record 'Gate
# copies without trees at the top').
set gate_group_size 16
# A group is also split while its registers' box is wider plus higher than
# this many um, as in the shard.
set gate_group_span 50
# The flavour of a gate that drives its registers without a tree below it.
set gate_tree_cell ICGx3_ASAP7_75t_R

# PLACEMENT
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25
set place_density 0.60
set max_fanout 24

# Fences hold the registers at the ends of the channels: the ingress capture
# and the evt_ready register at the west mouth, the channel stage where the
# west channel meets the column, the alert merge where the east channel meets
# it, and the alert skid buffer at the east mouth. Each entry gives the side,
# the end and the starts of its register names.
set fences {
  capture W mouth {u_ingress.capture_ u_ingress.ready_q}
  channel_stage W column {u_ingress.channel_}
  merge E column {u_alert_merge.merge_}
  skid E mouth {u_egress.}
}
set fence_density 0.50
set fence_depth 10.0
set fence_controls {core_reset_n_q shard_reset_n_q}

# Mouth fences leave 12 sites of every row next to the pins to the port
# buffers, since legalization keeps every cell outside a group out of a fence.
set port_buffer_clearance 0.648

# CLOCK TREE
# The clock pin is on the south edge, over 100 um from the root at the
# column's centre, where the shards' and the top's branches split.
set clock_trunk_script flow/clock_trunk_orchid_top.tcl
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_shard_buffer BUFx8_ASAP7_75t_L
