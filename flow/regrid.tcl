# The grid of flow/pdn.tcl rebuilt on a later stage's database, for a
# database whose floorplan was made with an earlier grid.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REGRID_ODB) $::env(REGRID_SDC)

set block [ord::get_db_block]
foreach name {VDD VSS VDDA VSSA} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

proc build_grid {} {
  source $::env(PDN_TCL)
}
build_grid
pdngen
build_grid
orfs_write_db $::env(RESULTS_DIR)/$::env(REGRID_ODB)
