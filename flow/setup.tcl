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

# an instance on the nearest site of the row that holds y, in the row's orientation
proc place_on_site {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set width [[$row getSite] getWidth]
    set x0 [lindex [$row getOrigin] 0]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + round(double($x - $x0) / $width) * $width}] [$box yMin]
    return
  }
  utl::error FLW 945 "no row at y = [microns $y] um for [$inst getName]"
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

# a clock buffer of the given master, placed and with its input on a net
proc clock_buffer {name master_name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  place_on_site $buffer $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  return $buffer
}

# a new clock net on a buffer's output
proc clock_net {buffer name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# a point moved back along a path until it leaves every macro, so that
# a repeater is not put on top of an SRAM
proc point_off_macros {x y dx dy boxes} {
  for {set step 0} {$step < 200} {incr step} {
    set inside 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      break
    }
    set x [expr {$x - $dx}]
    set y [expr {$y - $dy}]
  }
  return [list $x $y]
}

# register clock pins at and below a clock net, through buffers and clock gates
proc clock_tree_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend registers $iterm
      } elseif {[regexp {^(BUF|CLKBUF|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# mean late arrival in ps of a clock's rising edge over clock pins
proc mean_arrival {iterms clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin == ""} {
      continue
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> name] && $name == $clock} {
        set time [expr {[$path arrival] * 1e12}]
        if {$latest == "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
    if {$latest != ""} {
      set sum [expr {$sum + $latest}]
      incr count
    }
  }
  if {$count == 0} {
    return -1
  }
  return [expr {$sum / $count}]
}

# a chain of delay buffers in front of an input pin, placed beside it
proc delay_chain {iterm count master_name prefix} {
  set inst [$iterm getInst]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set buffer [clock_buffer ${prefix}_$k $master_name $net $x $y]
    set net [clock_net $buffer ${prefix}_${k}_net]
  }
  $iterm connect $net
  $inst setDoNotTouch $untouchable
}

proc group_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {max(1, [llength $iterms])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# largest half perimeter of the groups' pin boxes, in microns
proc max_group_span {groups} {
  set widest 0
  foreach group $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($widest, $span)}]
  }
  return [expr {$widest / 1000.0}]
}

# pins split into count groups by location (k-means, seeded along the longer
# side of their box), none larger than limit
proc cluster_sinks {iterms count limit} {
  if {$count < 2} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set size [expr {int(ceil(double([llength $points]) / $count))}]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set member [lindex $sorted [expr {min([llength $sorted] - 1, $k * $size + $size / 2)}]]
    lappend centres [lrange $member 1 2]
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    # each point to its nearest centre with room, nearest pairs first
    set pairs {}
    foreach point $points {
      set k 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}] $k $point]
        incr k
      }
    }
    set groups [lrepeat $count {}]
    set taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance k point
      set iterm [lindex $point 0]
      if {[dict exists $taken $iterm] || [llength [lindex $groups $k]] >= $limit} {
        continue
      }
      dict set taken $iterm 1
      lset groups $k [concat [lindex $groups $k] [list $point]]
    }
    set moved 0
    set next {}
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $groups $k]
      if {[llength $group] == 0} {
        lappend next [lindex $centres $k]
        continue
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      if {[list $cx $cy] != [lindex $centres $k]} {
        set moved 1
      }
      lappend next [list $cx $cy]
    }
    set centres $next
    if {!$moved} {
      break
    }
  }
  set result {}
  foreach group $groups {
    if {[llength $group] > 0} {
      lappend result [lmap point $group {lindex $point 0}]
    }
  }
  return $result
}
