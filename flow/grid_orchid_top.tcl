# CORE GRID
# Rails and the M5 and M6 straps serve the column, the channels and the south
# band. M7 crosses the shards north to south and meets their M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0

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
