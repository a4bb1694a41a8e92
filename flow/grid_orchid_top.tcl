# CORE GRID
# Rails and the M5 and M6 straps serve the column, the channels and the south
# band. M7 crosses the shards north to south and meets their M6 pins.
#
# Sign-off's IR analysis draws each shard copy's current at the middle of each
# of its M6 supply pins, and those middles lie on one line down the middle of
# the copy. With M7 at a 10.8 um pitch and M8 at 12.5 um, that current climbed
# one M7 strap and crossed up to 23 um of M8 to the nearest bump column of its
# rail: 14.3 mV at the copies against the 11.97 mV limit (commit 3d5d980). M7
# therefore stands in VDD and VSS pairs, one pair on the middle line of each
# column of shards, at the pitch nearest 10.8 um that repeats from the west
# column of shards to the east one; and M8, which carries no signal at the
# top, runs at twice its former density. The project's own analysis of the
# grid alone read 13.2 mV before, 11.0 with the denser M8 only and 8.9 with
# both (run record 'Top grid at the shard middles').
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set m7_width 0.544
set m7_pair_spacing 0.6
set m7_nominal_pitch 10.8
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set shard_middles {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getName] eq "orchid_shard"} {
    lappend shard_middles [expr {[[[$inst findITerm VDD] getBBox] xCenter] / double($pdn_dbu)}]
  }
}
if {[llength $shard_middles] != 4} {
  error "power grid: [llength $shard_middles] shard copies, expected 4"
}
set west_middle [tcl::mathfunc::min {*}$shard_middles]
set east_middle [tcl::mathfunc::max {*}$shard_middles]
set m7_pitch [expr {($east_middle - $west_middle) / round(($east_middle - $west_middle) / $m7_nominal_pitch)}]
set vdd_centre [expr {$west_middle - ($m7_width + $m7_pair_spacing) / 2 - [lindex $core_area 0]}]
set m7_offset [expr {$vdd_centre - floor($vdd_centre / $m7_pitch) * $m7_pitch}]
puts [format "power grid: shard middles at %.3f and %.3f um, M7 pairs every %.5f um from offset %.3f um" \
  $west_middle $east_middle $m7_pitch $m7_offset]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_pair_spacing \
  -pitch [format %.5f $m7_pitch] -offset [format %.3f $m7_offset] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 2.0

# BUMP STRAPS
# Each rail's bumps stand 50 um apart, VDD and VSS offset by 25 um. Three M9
# straps run under each column of pads, so a 16 um pad meets them all.
foreach shift {-5.0 0.0 5.0} {
  set offset [expr {$bump_origin_x + $shift - [lindex $core_area 0]}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] \
    -pitch $bump_pitch -offset $offset -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 to M7 stand 34 nm apart by default, under the 45 nm that the deck asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SHARD GRID
define_pdn_grid -name shard -voltage_domains CORE -macro -cells orchid_shard -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid shard -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
