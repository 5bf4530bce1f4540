source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pll [pll_instance]

# The flow sources this file before its own pdngen, for the grid definitions,
# and after it, for the PLL supplies.
set vdd [$block findNet VDD]
if {$vdd == "NULL" || [llength [$vdd getSWires]] == 0} {
  # supplies
  foreach {name type} {VDD POWER VSS GROUND VDDA POWER VSSA GROUND} {
    if {[$block findNet $name] == "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
  }
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  add_global_connection -net VDDA -inst_pattern [$pll getName] -pin_pattern {^VDDA$} -power
  add_global_connection -net VSSA -inst_pattern [$pll getName] -pin_pattern {^VSSA$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # The core grid leaves the PLL keep-out free on every layer. M1 to M7 are held
  # by the floorplan's routing keep-out, M8 and M9 only while the flow runs pdngen.
  set keepout [pll_keepout]
  foreach layer {M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
  }

  # core grid: M1 and M2 rails, M5 and M6 stripes, M7 to M9 straps, pins on M9
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 8.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The default arrays put M6-M7 cuts 34 nm apart, and the deck wants 45 nm
  # (V6.S.1-2-3): a 0.34 um pitch across the strap and 0.08 um along it.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # SRAM supply pins on M4, reached from the M5 stripes
  set sram_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $inst != $pll && [lsearch -exact $sram_masters [$master getName]] < 0} {
      lappend sram_masters [$master getName]
    }
  }
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
  add_pdn_connect -grid sram -layers {M4 M5}

  return
}

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# PLL supplies: one M9 strap for each of VDDA and VSSA, over the PLL, down to its M8 pins
if {[$pll getOrient] != "R0"} {
  utl::error FLW 904 "the PLL must be placed R0"
}
set pll_box [$pll getBBox]
set strap_width [dbu 1.6]
set cut_pitch [dbu 0.114]
set via [$tech findVia VIA89]
set via_half [expr {[[$via getBBox] xMax]}]
set slot 1
foreach net_name {VDDA VSSA} {
  set net [$block findNet $net_name]
  set center [expr {[$pll_box xMin] + $slot * [$pll_box getDX] / 3}]
  set center [expr {($center / [dbu 0.08]) * [dbu 0.08]}]
  set x1 [expr {$center - $strap_width / 2}]
  set x2 [expr {$x1 + $strap_width}]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M9] $x1 [$pll_box yMin] $x2 [$pll_box yMax] STRIPE
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer M9] $x1 [$pll_box yMin] $x2 [$pll_box yMax]
  $bpin setPlacementStatus FIRM

  lassign [$pll getLocation] pll_x pll_y
  foreach mpin [[[$pll findITerm $net_name] getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] != "M8"} {
        continue
      }
      set via_x1 [expr {max($x1, $pll_x + [$geometry xMin]) + $via_half}]
      set via_x2 [expr {min($x2, $pll_x + [$geometry xMax]) - $via_half}]
      set via_y1 [expr {$pll_y + [$geometry yMin] + $via_half}]
      set via_y2 [expr {$pll_y + [$geometry yMax] - $via_half}]
      for {set y $via_y1} {$y <= $via_y2} {incr y $cut_pitch} {
        for {set x $via_x1} {$x <= $via_x2} {incr x $cut_pitch} {
          odb::dbSBox_create $wire $via $x $y STRIPE
        }
      }
    }
  }
  incr slot
}
