source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [$block getTech]
set pll [pll_instance]

# bump array: VDD and VSS on a checkerboard, centred on the die to the 80 nm
# track grid. VDDA and VSSA take the first two sites of the bottom row, over
# the PLL.
set bump_pitch 24.0
set bump_pad 16.0
proc bump_origin {extent pitch pad} {
  set count [expr {int(($extent - $pad) / $pitch) + 1}]
  return [expr {round(($extent - ($count - 1) * $pitch) / 2 / 0.08) * 0.08}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_x [bump_origin [microns [$die dx]] $bump_pitch $bump_pad]
set bump_y [bump_origin [microns [$die dy]] $bump_pitch $bump_pad]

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

  # scripts/power_sources.tcl reads the bump array from the database
  foreach {name value} [list bump_pitch_um $bump_pitch bump_pad_um $bump_pad bump_x_um $bump_x bump_y_um $bump_y] {
    odb::dbDoubleProperty_create $block $name $value
  }

  # The core grid leaves the PLL keep-out free on every layer. M1 to M7 are held
  # by the floorplan's routing keep-out, M8 and M9 only while the flow runs pdngen.
  set keepout [pll_keepout]
  foreach layer {M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
  }

  # M8 and M9 straps four to a bump pitch and 1.5 um either side of each bump
  # row and column, so that every pad lands on three straps of its net on each
  # layer. The first M5 pair stands just east of the keep-out, where the rails
  # begin.
  set strap_pitch [expr {$bump_pitch / 4}]
  set m9_offset [expr {fmod($bump_x + 1.5 - [microns [$core xMin]] + 10 * $strap_pitch, $strap_pitch)}]
  set m8_offset [expr {fmod($bump_y + 1.5 - [microns [$core yMin]] + 10 * $strap_pitch, $strap_pitch)}]
  # M5 at 10.8 um, twice the stock pitch: each M2-M5 via stack cuts M3 and
  # M4 tracks at every rail, and the drop budget allows the wider pitch
  # (0.64% estimated against 0.57% at 5.4 um, runs/ir-1)
  set m5_pitch 10.8
  set m5_offset [expr {fmod([microns [lindex $keepout 2]] + 0.2 - [microns [$core xMin]], $m5_pitch)}]

  # core grid: rails on M1 and M2 out to a ring on M5 and M6 in the core margin,
  # stripes on M5 and M6, straps on M7 to M9, pins on M9
  define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
  add_pdn_ring -grid core -layers {M6 M5} -widths {0.288 0.12} -spacings {0.096 0.072} -core_offsets {0.5 0.5}
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 11.456 -pitch 24.0 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $strap_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $strap_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The default arrays put M6-M7 cuts 34 nm apart, and the deck wants 45 nm
  # (V6.S.1-2-3): a 0.34 um pitch across the strap and 0.08 um along it.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # SRAM grid: M5 to M7 over each macro down to its M4 supply pins, and a ring
  # beside it that feeds the ends of the rows cut by the row halo. The ring's
  # M5 sides stand just past the halo, over the row ends, and its M6 sides
  # inside the halo, clear of the last rails above and below.
  set sram_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $inst != $pll && [lsearch -exact $sram_masters [$master getName]] < 0} {
      lappend sram_masters [$master getName]
    }
  }
  set ring_x [expr {$::env(MACRO_ROWS_HALO_X) + 0.1}]
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {0 0 0 0}
  add_pdn_ring -grid sram -layers {M6 M5} -widths {0.288 0.12} -spacings {0.096 0.072} \
    -core_offsets [list $ring_x 0.5 $ring_x 0.5]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
  add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.856 -pitch 4.8 -offset 0.8
  add_pdn_connect -grid sram -layers {M2 M5}
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid sram -layers {M7 M8}

  return
}

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# PLL supplies: an M9 strap under each of the two bumps over the PLL, down to
# its M8 pins, on the side of the pad nearest the middle of the PLL and within
# the span of its pins
if {[$pll getOrient] != "R0"} {
  utl::error FLW 904 "the PLL must be placed R0"
}
set pll_box [$pll getBBox]
lassign [$pll getLocation] pll_x pll_y
set strap_width [dbu 2.0]
set cut_pitch [dbu 0.114]
set via [$tech findVia VIA89]
set via_half [expr {[[$via getBBox] xMax]}]
set pin_x1 [$pll_box xMin]
set pin_x2 [$pll_box xMax]
foreach net_name {VDDA VSSA} {
  foreach mpin [[[$pll findITerm $net_name] getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set pin_x1 [expr {max($pin_x1, $pll_x + [$geometry xMin])}]
      set pin_x2 [expr {min($pin_x2, $pll_x + [$geometry xMax])}]
    }
  }
}

set site 0
foreach net_name {VDDA VSSA} {
  set net [$block findNet $net_name]
  set pad_x1 [dbu [expr {$bump_x + $site * $bump_pitch - $bump_pad / 2}]]
  set pad_x2 [expr {$pad_x1 + [dbu $bump_pad]}]
  set center [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
  set center [expr {max($pad_x1 + $strap_width / 2, min($pad_x2 - $strap_width / 2, $center))}]
  set center [expr {max($pin_x1 + $strap_width / 2, min($pin_x2 - $strap_width / 2, $center))}]
  set grid [dbu 0.08]
  if {2 * $center > $pad_x1 + $pad_x2} {
    set center [expr {($center / $grid) * $grid}]
  } else {
    set center [expr {(($center + $grid - 1) / $grid) * $grid}]
  }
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
  incr site
}
