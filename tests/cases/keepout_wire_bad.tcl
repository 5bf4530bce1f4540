# A signal wire on M3 across the PLL keep-out, on a net that is not the PLL's.
# expect pll_keepout_wires

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "clock_pll"} {
    set pll_box [$inst getBBox]
  }
}

set net [$block findNet test_mode]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
set x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
$encoder addPoint $x [$pll_box yMin]
$encoder addPoint $x [expr {[$pll_box yMax] + 4000}]
$encoder end

write_db $::env(BAD_OUTPUT)
