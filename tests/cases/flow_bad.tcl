# A globally placed database broken for each flow check of flow/checks.tcl,
# read with flow_bad.sdc. Every failure named below must be reported.
# expect macro
# expect supply
# expect constraint
# expect check_setup

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# two queue macros on top of each other
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend queues $inst
  }
}
lassign [[lindex $queues 0] getLocation] x y
[lindex $queues 1] setPlacementStatus PLACED
[lindex $queues 1] setLocation [expr {$x + 1}] $y

# the PLL's analog supply left without its strap
foreach swire [[$block findNet VDDA] getSWires] {
  odb::dbSWire_destroy $swire
}

write_db $::env(BAD_OUTPUT)
