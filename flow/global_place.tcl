source flow/load.tcl
open_stage 4_scan

# GLOBAL PLACEMENT
set_max_fanout $max_fanout [current_design]

# Placement keeps none of its trial buffers. They strung the scan enable into a
# chain of repeaters, where repair after stitching builds it as a tree.
global_placement -density $place_density -routability_driven -timing_driven \
  -keep_resize_below_overflow 0

save_stage 5_1_global
