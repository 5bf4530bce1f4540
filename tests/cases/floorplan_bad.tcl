# A placed database broken once for each rule of scripts/check_floorplan.py.
# Every rule named below must be reported as failing.
# expect utilization
# expect outline
# expect pll_keepout_cells
# expect pll_keepout_routing
# expect pll_keepout_power
# expect pin_sides
# expect ref_clk_distance
# expect macro_orientation
# expect routing_layers
# expect port_registers
# expect scan_chains

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "clock_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]

# a queue macro turned on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# a cell and a core supply stripe inside the PLL halo
set x [expr {[$pll_box xMax] + 2000}]
set y [expr {[$pll_box yMin] + 2000}]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation $x $y
    break
  }
}
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [$tech findLayer M5] $x [$pll_box yMin] [expr {$x + 120}] [$pll_box yMax] STRIPE

# one M4 piece of the routing keep-out removed
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] == "M4"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# a descriptor pin on the south edge and ref_clk far from the PLL
place_pin -pin_name {desc_data[0]} -layer M5 -location [list [expr {[$die xMax] / 2000.0}] 0] -pin_size {0.024 0.2}
place_pin -pin_name ref_clk -layer M4 -location [list 0 [expr {[$die yMax] / 1000.0 - 5.0}]] -pin_size {0.2 0.024}

# a signal pin on M9
set bterm [$block findBTerm {desc_data[1]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin [$tech findLayer M9] [expr {[$die xMax] / 2}] [expr {[$die yMax] - 400}] \
    [expr {[$die xMax] / 2 + 400}] [$die yMax]
}

# east port registers pulled 60 um into the core
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {$x > [$die xMax] - 20000} {
      $inst setLocation [expr {$x - 60000}] $y
    }
  }
}

# a scan chain cut in the middle
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_OUTPUT)
