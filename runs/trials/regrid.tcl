# Rebuild the top's grid on a copy of a database from a trial grid file.
# LEVEL=orchid_top BUILD_DIR=build/orchid_top THREADS=4 SDC=constraints/orchid_top.sdc
# SOURCE_DB=... GRID=... OUT_DB=... openroad -exit runs/trials/regrid.tcl
source flow/load.tcl
read_physical_views
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# SUPPLY WIRES AND PINS
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# GRID
set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(GRID)
pdngen
write_db $::env(OUT_DB)
