source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Before the rows exist this file swaps in the scan flops and sizes the outline
# on the scan netlist.
if {[llength [$block getRows]] == 0} {
  source [file join [file dirname [info script]] scan.tcl]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_target [expr {($cell_area + $macro_area) / $::env(UTILIZATION_TARGET)}]

  # solve (ratio h - 2 margin)(h - 2 margin) = core area for the die height h
  set ratio $::env(OUTLINE_RATIO)
  set margin $::env(CORE_MARGIN_UM)
  set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
  set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set core_width [expr {round(($ratio * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $margin}]

  # the outline fixed at RTL freeze
  if {[info exists ::env(CORE_OUTLINE_UM)] && [llength $::env(CORE_OUTLINE_UM)] == 2} {
    puts [format "outline from synthesis: core %.3f x %.3f um" $core_width $core_height]
    lassign $::env(CORE_OUTLINE_UM) core_width core_height
    set die_width [expr {$core_width + 2.0 * $margin}]
    set die_height [expr {$core_height + 2.0 * $margin}]
  }

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  puts [format "outline: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
  return
}

set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set die [$block getDieArea]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]
set strip $::env(PORT_STRIP_UM)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set pin_channel 10.0
set back_gap [expr {2.0 * $halo_x}]
set row_gap 6.0
set soft_blockages {}

# PLL in the southwest corner
set pll [pll_instance]
place_macro -macro_name [$pll getName] -location [list $core_x1 $core_y1] -orientation R0

# descriptor queues behind the north register strip, low half mirrored
set queues [insts_of_master fakeram_256x64]
set queue_width [microns [[[lindex $queues 0] getMaster] getWidth]]
set queue_height [microns [[[lindex $queues 0] getMaster] getHeight]]
set queue_y [expr {$core_y2 - $strip - $halo_y - $queue_height}]
set x [expr {$core_x1 + $halo_x}]
set queue_x1 $x
foreach {low high} $queues {
  if {$x > $queue_x1} {
    lappend soft_blockages [list [expr {$x - $back_gap}] $queue_y $x [expr {$queue_y + $queue_height}]]
  }
  place_macro -macro_name [$low getName] -location [list $x $queue_y] -orientation MY
  set x [expr {$x + $queue_width + $pin_channel}]
  place_macro -macro_name [$high getName] -location [list $x $queue_y] -orientation R0
  set x [expr {$x + $queue_width + $back_gap}]
}
set queue_x2 [expr {$x - $back_gap}]

# Under the queues and right-aligned against the east register strip, from west
# to east: payload halves and residency ways in mirrored pairs, then the
# free-mask file facing the dispatch logic at the east edge.
set payloads {}
set free_masks {}
foreach inst [insts_of_master fakeregfile_64x64] {
  if {[string match -nocase *free* [$inst getName]]} {
    lappend free_masks $inst
  } else {
    lappend payloads $inst
  }
}
set east_row {}
foreach group [list $payloads [insts_of_master fakeram7_256x34]] {
  foreach {left right} $group {
    lappend east_row $left MY $pin_channel $right R0 $back_gap
  }
}
foreach inst $free_masks {
  lappend east_row $inst MY $back_gap
}
set east_row [lrange $east_row 0 end-1]
set east_limit [expr {$core_x2 - $strip - $halo_x}]
set row_width 0.0
set row_height 0.0
foreach {inst orient gap} [concat $east_row 0] {
  set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]] + $gap}]
  set row_height [expr {max($row_height, [microns [[$inst getMaster] getHeight]])}]
}
set east_top [expr {$queue_y - 2.0 * $halo_y - $row_gap}]
set x [expr {$east_limit - $row_width}]
set east_x1 $x
lappend soft_blockages [list $east_x1 $east_top [expr {min($queue_x2, $east_limit)}] $queue_y]
foreach {inst orient gap} [concat $east_row 0] {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$east_top - $height}]] -orientation $orient
  set x [expr {$x + $width + $gap}]
  if {$gap == $back_gap} {
    lappend soft_blockages [list [expr {$x - $gap}] [expr {$east_top - $row_height}] $x $east_top]
  }
}
set east_y1 [expr {$east_top - $row_height}]

# the macro rows must clear the PLL keep-out and leave a logic band in the south
lassign [pll_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
if {$queue_x2 > $east_limit || $east_y1 - $halo_y < $core_y1 + 10.0 || $east_x1 < [microns $keepout_x2] + 10.0} {
  utl::error FLW 902 "the macro rows do not fit the core"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

foreach rect $soft_blockages {
  lassign $rect x1 y1 x2 y2
  if {$x2 - $x1 > 0.5 && $y2 - $y1 > 0.5} {
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
  }
}

# no cell and no row in the PLL keep-out
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x1 [$box xMin]
  set row_x2 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  if {$keepout_x1 - $row_x1 >= 10 * $spacing} {
    odb::dbRow_create $block ${name}_west $row_site $row_x1 $row_y $orient HORIZONTAL \
      [expr {($keepout_x1 - $row_x1) / $spacing}] $spacing
  }
  if {$row_x2 - $keepout_x2 >= 10 * $spacing} {
    set start [expr {$row_x1 + (($keepout_x2 - $row_x1 + $spacing - 1) / $spacing) * $spacing}]
    odb::dbRow_create $block ${name}_east $row_site $start $row_y $orient HORIZONTAL \
      [expr {($row_x2 - $start) / $spacing}] $spacing
  }
}

# routing keep-out on M1 to M7, open only where the PLL's own pins leave it
set tech [[ord::get_db] getTech]
set corridors {}
set widen [dbu 0.25]
set pll_box [$pll getBBox]
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$iterm getBBox]
  set x1 [expr {[$pin xMin] - $widen}]
  set y1 [expr {[$pin yMin] - $widen}]
  set x2 [expr {[$pin xMax] + $widen}]
  set y2 [expr {[$pin yMax] + $widen}]
  if {[$pin yMax] >= [$pll_box yMax]} {
    set y2 $keepout_y2
  } elseif {[$pin xMax] >= [$pll_box xMax]} {
    set x2 $keepout_x2
  } elseif {[$pin xMin] <= [$pll_box xMin]} {
    set x1 $keepout_x1
  } else {
    set y1 $keepout_y1
  }
  lappend corridors [list $x1 $y1 $x2 $y2]
}
set keepout_rects [list [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]]
foreach corridor $corridors {
  set keepout_rects [subtract_rect $keepout_rects $corridor]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  foreach rect $keepout_rects {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$rect
  }
}

# pins by edge
proc place_edge_pins {patterns edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set count [llength $names]
  if {$count == 0} {
    return {}
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $position [microns [$die yMax]]]; set size {0.024 0.2} }
      south { set location [list $position [microns [$die yMin]]]; set size {0.024 0.2} }
      east { set location [list [microns [$die xMax]] $position]; set size {0.2 0.024} }
      west { set location [list [microns [$die xMin]] $position]; set size {0.2 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $names
}

set placed {}
set desc_end [expr {min($queue_x2, $core_x2 - 40.0)}]
lappend placed {*}[place_edge_pins {desc_valid desc_carrier* desc_data* desc_ready*} north M5 $core_x1 $desc_end]
lappend placed {*}[place_edge_pins {dma_valid dma_ready dma_cmd*} north M5 $desc_end $core_x2]

set links {}
for {set link 0} {$link < 4} {incr link} {
  lappend links disp_valid\[$link\] disp_ready\[$link\]
  for {set bit [expr {112 * $link + 111}]} {$bit >= 112 * $link} {incr bit -1} {
    lappend links disp_data\[$bit\]
  }
  lappend links cmpl_valid\[$link\]
  for {set bit [expr {12 * $link + 11}]} {$bit >= 12 * $link} {incr bit -1} {
    lappend links cmpl_data\[$bit\]
  }
}
# east pins run from north to south, one link after the other
set east_names [lreverse [concat $links disp_rst_n]]
set step [expr {($core_y2 - $core_y1) / [llength $east_names]}]
set position [expr {$core_y1 + $step / 2.0}]
foreach name $east_names {
  place_pin -pin_name $name -layer M4 -location [list $die_x2 $position] -pin_size {0.2 0.024} -force_to_die_boundary
  set position [expr {$position + $step}]
}
lappend placed {*}$east_names

set south_from [expr {[microns $keepout_x2] + 4.0}]
lappend placed {*}[place_edge_pins {core_rst_n reg_rst_n ref_rst_n reg_clk reg_req reg_write reg_addr* \
  reg_wdata* reg_ack reg_rdata* test_mode scan_clk scan_en scan_in* scan_out*} south M5 $south_from [expr {$core_x2 - $strip}]]

# ref_clk enters just north of the keep-out, beside the REFCLK corridor
set keepout_top [microns $keepout_y2]
place_pin -pin_name ref_clk -layer M4 -location [list 0 [expr {$keepout_top + 1.0}]] -pin_size {0.2 0.024} -force_to_die_boundary
lappend placed ref_clk

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 903 "port [$bterm getName] has no edge in the floorplan"
  }
}
