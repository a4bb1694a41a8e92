# Not run by the flow: the trunk's rule now keeps the default width, whose
# wire ends the vias' enclosures only lengthen. The Makefile of commit 0f7eb10
# runs this step as the top's last stage, 6_8_ends.
#
source flow/load.tcl
source flow/via_ends.tcl

# The last step on the top's routed database: the wire ends of nets with a
# non-default rule where a via's enclosure stands out of the wire's end get
# the strip that keeps their union a rectangle (flow/via_ends.tcl). The
# router neither avoids nor clears these. The strips add at most 3 nm to a
# wire of the clock trunk, so the trunk round's extraction is kept.
read_db $build_dir/6_7_trunk.odb
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [via_end_patches $net] patches skipped
  foreach via $skipped {
    puts "via_ends: [$net getName]: enclosure $via stands out of its wire on a side, left to the router"
  }
  if {[llength $patches]} {
    puts "via_ends: [$net getName]: [llength $patches] wire ends carried out to their via's enclosure: $patches"
    add_wire_patches $net $patches
    incr count [llength $patches]
    lassign [via_end_patches $net] left -
    # The patches are paths of their own, which via_end_patches does not read
    # as wire boxes, so a second search finds the same ends; none may be new.
    if {[lsort $left] ne [lsort $patches]} {
      error "via_ends: [$net getName]: the second search found other ends: $left"
    }
  }
}
puts "via_ends: $count wire ends patched"
save_stage 6_8_ends
file copy -force $build_dir/6_7_trunk.spef $build_dir/6_8_ends.spef
