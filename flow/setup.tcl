proc dbu {microns} {
  set block [ord::get_db_block]
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc microns {value} {
  set block [ord::get_db_block]
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]]
}

proc natural_key {name} {
  set key ""
  foreach token [regexp -all -inline {[0-9]+|[^0-9]+} $name] {
    if {[string is digit $token]} {
      append key [string repeat 0 [expr {12 - [string length $token]}]]
    }
    append key $token
  }
  return $key
}

# rectangle list minus one rectangle, each as {x1 y1 x2 y2}
proc subtract_rect {rects cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend result $rect
      continue
    }
    if {$cy1 > $y1} { lappend result [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend result [list $x1 $cy2 $x2 $y2] }
    set ylo [expr {max($y1, $cy1)}]
    set yhi [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} { lappend result [list $x1 $ylo $cx1 $yhi] }
    if {$cx2 < $x2} { lappend result [list $cx2 $ylo $x2 $yhi] }
  }
  return $result
}

proc pll_instance {} {
  set plls [insts_of_master clock_pll]
  if {[llength $plls] != 1} {
    utl::error FLW 901 "expected one clock_pll instance, found [llength $plls]"
  }
  return [lindex $plls 0]
}

# PLL keep-out, the PLL box grown by its halo and clipped to the die
proc pll_keepout {} {
  set block [ord::get_db_block]
  set box [[pll_instance] getBBox]
  set halo [dbu $::env(PLL_HALO_UM)]
  set die [$block getDieArea]
  return [list [expr {max([$die xMin], [$box xMin] - $halo)}] [expr {max([$die yMin], [$box yMin] - $halo)}] \
    [expr {min([$die xMax], [$box xMax] + $halo)}] [expr {min([$die yMax], [$box yMax] + $halo)}]]
}
