source flow/load.tcl
open_stage 5_place

# PROVISIONAL CLOCK TREE
# The placed shard clocks its gated registers through bare clock gates, which
# would enter the timing view as 1.5 ns of insertion. The views are written over
# a plain tree instead, on M5 wire and LVT buffers, until the clock tree stage
# replaces it. No flow stage reads this database.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

save_stage 5_4_view_tree
