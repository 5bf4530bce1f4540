source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# The flow sources this file before the tree is built, to take the SRAM clock
# pins off the tree builder's macro tree, and again after it, to hang them on
# the register tree and repair timing against the built tree.
if {![info exists ::sram_clock_pins]} {
  # The platform's clock wire is 51 ohm/um. The trunk and the upper levels run
  # on M5 to M7 (MIN_CLK_ROUTING_LAYER is M4), so the tree is sized for M5.
  set_wire_rc -clock -layer M5

  # The functional clock mux sits beside CLKOUT, east of the PLL keep-out, so
  # that the trunk toward the die centre starts at the PLL.
  set pll [pll_instance]
  set clkout [[$pll findITerm CLKOUT] getBBox]
  lassign [pll_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
  foreach inst [$block getInsts] {
    if {[string match *core_clk_mux* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {$keepout_x2 + [dbu 0.5]}] [expr {([$clkout yMin] + [$clkout yMax]) / 2}]
      utl::info FLW 942 "[$inst getName] placed beside u_pll/CLKOUT"
    }
  }

  # The tree builder's latency balancing crashes (signal 11) on a clock whose
  # source is the PLL's output pin, so for the tree core_clk starts at the
  # functional clock mux. The constraints are read again after the tree.
  set core_mux [get_cells -quiet -hierarchical *core_clk_mux*u_mux]
  if {[llength $core_mux] == 1} {
    create_clock -name core_clk -period [get_property [get_clocks core_clk] period] \
      [get_pins -of_objects $core_mux -filter "direction == output"]
  }

  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] == "clock_pll"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
        continue
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
  return
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}

# nets of the tree below a net that reach registers
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  return {}
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SRAM clock pins on the nearest leaf of their own tree
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::sram_buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found x y
  set best $root
  set best_distance -1
  foreach leaf [leaf_nets $root] {
    set location [net_driver_location $leaf]
    if {$location == {} || ![lindex $location 0]} {
      continue
    }
    lassign $location found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # An SRAM clock pin loads a leaf like 50 flops, so it gets a buffer of its
  # own beside the leaf buffer, driven from the same net. Behind a clock gate
  # it goes on the leaf itself.
  set leaf_driver [net_driver_iterm $best]
  if {$leaf_driver != "NULL" && [is_tree_buffer [$leaf_driver getInst]]} {
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    set name sram_clkbuf_[incr ::sram_buffers]
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    $buffer setLocation [expr {$x - [$sram_buffer_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block ${name}_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    set best $sram_net
  } else {
    $iterm connect $best
  }
  utl::info FLW 941 [format "%s/%s on %s, %.1f um from the leaf driver" $inst_name $pin_name [$best getName] \
    [microns [expr {max($best_distance, 0)}]]]
}
global_connect

# the tree's latency as built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks core_clk -digits 1
