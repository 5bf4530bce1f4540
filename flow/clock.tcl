source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# The flow sources this file twice: before the tree is built and again after
# it, once ::sram_clock_pins is set.
if {![info exists ::sram_clock_pins]} {
  # Clock wires are estimated on CLOCK_WIRE_LAYER rather than at the
  # platform's 51 ohm/um, which overstated the routed insertion by about
  # 60 ps (runs/signoff-1). The long spines are routed on M5 to M7 at twice
  # the width, and with M5's figures the far regions read about 85 ps later
  # than on the global route, so the balancing delayed the near ones too
  # much (runs/cts-3).
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

  # The functional clock mux sits beside CLKOUT, east of the PLL keep-out. It
  # is held there (FIRM): left as PLACED, the tree builder took it to the
  # tree's root at the die centre, which left CLKOUT to drive 160 um of wire
  # on its own (runs/route-1).
  set pll [pll_instance]
  set clkout [[$pll findITerm CLKOUT] getBBox]
  lassign [pll_keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set core_mux_inst NULL
  foreach inst [$block getInsts] {
    if {[string match *core_clk_mux* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      place_on_site $inst [expr {$keepout_x2 + [dbu 0.5]}] [expr {([$clkout yMin] + [$clkout yMax]) / 2}]
      $inst setPlacementStatus FIRM
      set core_mux_inst $inst
      utl::info FLW 942 "[$inst getName] placed beside u_pll/CLKOUT"
    }
  }
  if {$core_mux_inst == "NULL"} {
    utl::error FLW 943 "no functional clock mux found beside the PLL"
  }

  # SRAM clock pins off the tree
  set ::sram_clock_pins {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - [dbu 1]}] [expr {[$box yMin] - [dbu 1]}] \
      [expr {[$box xMax] + [dbu 1]}] [expr {[$box yMax] + [dbu 1]}]]
    if {[$master getName] == "clock_pll"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
        continue
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

  # Clock gates split by location. One gate drives up to 207 registers over
  # as much as 130 x 100 um, and the three levels the builder hangs below it
  # set the latest region (runs/cts-2). Each gate's registers are clustered
  # into groups of at most CLOCK_GATE_FANOUT, and every group gets its own
  # copy of the gate at its centre, with the same enable and test enable,
  # strong enough to drive its group without a buffer.
  set gate_limit $::env(CLOCK_GATE_FANOUT)
  set copies 0
  set split 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    # a quarter more groups than the limit needs, so that no group is pressed
    # into taking far registers
    set count [expr {int(ceil(1.25 * [llength $sinks] / $gate_limit))}]
    if {[llength $sinks] <= $gate_limit} {
      set count 1
    }
    set groups [cluster_sinks $sinks $count $gate_limit]

    # Groups spread wider than CLOCK_GATE_SPAN_UM get more copies. The
    # registers of one PE record sit beside their readers, up to 99 um apart
    # under one gate, whose clock pins then saw 97 ps of slew at TT.
    set span $::env(CLOCK_GATE_SPAN_UM)
    while {$span > 0 && [max_group_span $groups] > $span && $count < [llength $sinks]} {
      incr count
      set groups [cluster_sinks $sinks $count $gate_limit]
    }
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set k 0
    foreach group $groups {
      lassign [group_centre $group] x y
      lassign [point_off_macros $x $y 0 [dbu 1] $macro_boxes] x y
      if {$k == 0} {
        place_on_site $inst $x $y
        set net $gated
      } else {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$k]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_copy$k]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        place_on_site $copy $x $y
        $copy setPlacementStatus PLACED
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      incr k
    }
  }
  utl::info FLW 954 "$split clock gates split by location into $copies more copies of at most $gate_limit registers"

  # The gates' registers off the tree while it is built, so that the builder
  # takes each gate for a register. Left on, every gate got a root and a leaf
  # buffer of its own, and the ungated registers beside it up to three delay
  # buffers in series to match (runs/cts-3). The registers go back on their
  # gates after the tree, and each gate moves up to CLOCK_GATE_LEVELS levels
  # above its leaf, so that its own delay stands in for the buffers skipped.
  set ::gated_registers {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
      }
    }
    lappend ::gated_registers [$inst getName] $loads
  }
  utl::info FLW 956 "registers of [expr {[llength $::gated_registers] / 2}] clock gates taken off the tree"

  # Regions: columns of CLOCK_REGION_UM and rows between the SRAM rows, so
  # that the registers north of the queue SRAMs form regions of their own.
  # Each region's sinks move to a net of their own, driven by a root buffer at
  # their centre.
  set mux_out [$core_mux_inst findITerm Y]
  set tree_net [$mux_out getNet]
  set core [$block getCoreArea]
  set candidates {}
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 > [dbu 30]} {
      lappend candidates [expr {$y1 + [dbu 1]}] [expr {$y2 - [dbu 1]}]
    }
  }
  set row_edges [list [$core yMin]]
  foreach edge [lsort -integer $candidates] {
    if {$edge - [lindex $row_edges end] > [dbu 20]} {
      lappend row_edges $edge
    }
  }
  set pitch [dbu $::env(CLOCK_REGION_UM)]
  set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
  set column_width [expr {double([$core dx]) / $columns}]
  set regions [dict create]
  foreach iterm [$tree_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
    set row 0
    foreach edge [lrange $row_edges 1 end] {
      if {$y >= $edge} {
        incr row
      }
    }
    dict lappend regions [format "%d_%d" $row $column] $iterm
  }
  set ::clock_regions {}
  foreach key [lsort -dictionary [dict keys $regions]] {
    set sinks [dict get $regions $key]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [point_off_macros $x $y 0 [dbu 1] $macro_boxes] x y
    set root [clock_buffer clock_region_$key $::env(CLOCK_REGION_CELL) $tree_net $x $y]
    set net [clock_net $root core_clk_region_$key]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::clock_regions $root
  }
  utl::info FLW 947 [format "%d clock regions in %d rows and %d columns" [llength $::clock_regions] \
    [llength $row_edges] $columns]

  # Hubs beside the mux, each driving at most CLOCK_HUB_FANOUT spines. The
  # spines start here rather than at the die centre because the clock gates
  # and most of their registers lie west of the centre, where a trunk to the
  # centre would add up to 250 um of detour to the deepest subtrees.
  lassign [$core_mux_inst getLocation] mux_x mux_y
  set hub_x [expr {$mux_x + [dbu 2]}]
  set hub_y $mux_y
  $mux_out disconnect
  set net [odb::dbNet_create $block clock_mux_out]
  $net setSigType CLOCK
  $mux_out connect $net
  set ::clock_cells {}

  # The mux (AO22x2) drives one trunk buffer rather than every hub. On all
  # eight hubs it took 63 ps at 110 ps of slew, and the hubs 60 ps behind it.
  if {$::env(CLOCK_TRUNK_CELL) != ""} {
    set trunk [clock_buffer clock_trunk $::env(CLOCK_TRUNK_CELL) $net $hub_x $hub_y]
    set net [clock_net $trunk clock_trunk_out]
    lappend ::clock_cells $trunk
  }
  set hub_count [expr {int(ceil(double([llength $::clock_regions]) / $::env(CLOCK_HUB_FANOUT)))}]
  set hub_nets {}
  for {set k 0} {$k < $hub_count} {incr k} {
    set hub [clock_buffer clock_hub_$k $::env(CLOCK_HUB_CELL) $net $hub_x $hub_y]
    lappend hub_nets [clock_net $hub clock_hub_${k}_out]
    lappend ::clock_cells $hub
  }
  utl::info FLW 944 [format "%d clock hubs of %s at (%.1f, %.1f)" $hub_count $::env(CLOCK_HUB_CELL) \
    [microns $hub_x] [microns $hub_y]]

  # One spine from a hub to each region root, the hub driving its first
  # segment and a repeater every CLOCK_SPINE_STEP_UM after it, none of them on
  # a macro. A spine runs east
  # and then north, or to a region west of the hubs north first, to keep its
  # wire off the PLL keep-out.
  set step [dbu $::env(CLOCK_SPINE_STEP_UM)]
  set repeaters 0
  set spine 0
  foreach root $::clock_regions {
    lassign [$root getLocation] root_x root_y
    set leg_x [expr {$root_x - $hub_x}]
    set leg_y [expr {$root_y - $hub_y}]
    set length [expr {abs($leg_x) + abs($leg_y)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set sign_x [expr {$leg_x < 0 ? -1 : 1}]
    set sign_y [expr {$leg_y < 0 ? -1 : 1}]
    set input [$root findITerm A]
    $input disconnect
    set net [lindex $hub_nets [expr {$spine % $hub_count}]]
    incr spine
    set name [string map {clock_region_ clock_spine_} [$root getName]]
    for {set k 1} {$k < $count} {incr k} {
      set along [expr {double($length) * $k / $count}]
      if {$leg_x < 0 && $along <= abs($leg_y)} {
        set x $hub_x
        set y [expr {$hub_y + $sign_y * $along}]
        set back_x 0
        set back_y [expr {$sign_y * [dbu 1]}]
      } elseif {$leg_x < 0} {
        set x [expr {$hub_x + $sign_x * ($along - abs($leg_y))}]
        set y $root_y
        set back_x [expr {$sign_x * [dbu 1]}]
        set back_y 0
      } elseif {$along <= abs($leg_x)} {
        set x [expr {$hub_x + $sign_x * $along}]
        set y $hub_y
        set back_x [expr {$sign_x * [dbu 1]}]
        set back_y 0
      } else {
        set x $root_x
        set y [expr {$hub_y + $sign_y * ($along - abs($leg_x))}]
        set back_x 0
        set back_y [expr {$sign_y * [dbu 1]}]
      }
      lassign [point_off_macros $x $y $back_x $back_y $macro_boxes] x y
      set buffer [clock_buffer ${name}_$k $::env(CLOCK_SPINE_CELL) $net $x $y]
      set net [clock_net $buffer ${name}_${k}_out]
      lappend ::clock_cells $buffer
      incr repeaters
    }
    $input connect $net
    lappend ::clock_cells $root
  }
  utl::info FLW 948 "$repeaters spine repeaters of $::env(CLOCK_SPINE_CELL) every $::env(CLOCK_SPINE_STEP_UM) um"

  # Hub and spine wires at twice the spacing. M4 to M7 allow only the widths
  # of their width tables (0.024 or 0.12 um on M4 and M5), and at twice the
  # minimum width the router left rect-only markers at every jog of these
  # nets for ten passes (runs/route-3).
  create_ndr -name clock_spine -spacing {M4:M7 *2}
  set spine_nets {}
  foreach buffer $::clock_cells {
    if {![string match clock_region_* [$buffer getName]]} {
      lappend spine_nets [[[$buffer findITerm Y] getNet] getName]
    }
  }
  foreach name [lsort -unique [concat clock_mux_out $spine_nets]] {
    assign_ndr -ndr clock_spine -net $name
  }

  # supply pins first: global connection passes over cells marked do not touch
  global_connect
  foreach buffer $::clock_cells {
    $buffer setDoNotTouch 1
  }
  # the hubs' and spines' buffers are legalized now and then held in place
  detailed_placement
  foreach buffer $::clock_cells {
    $buffer setPlacementStatus FIRM
  }

  # The tree builder's latency balancing crashes (signal 11) on a clock whose
  # source is the PLL's output pin, and it would build trees of its own on the
  # hubs' nets. So for the tree core_clk starts at the region roots and the
  # nets above them are left alone. The constraints are read again after the
  # tree.
  set root_pins {}
  foreach root $::clock_regions {
    lappend root_pins [$root getName]/Y
  }
  set skipped [list [$mux_out getNet]]
  foreach buffer $::clock_cells {
    if {![string match clock_region_* [$buffer getName]]} {
      lappend skipped [[$buffer findITerm Y] getNet]
    }
  }

  set ::core_clock_period [get_property [get_clocks core_clk] period]
  set ::core_clock_sources {}
  foreach pin [get_property [get_clocks core_clk] sources] {
    lappend ::core_clock_sources [get_full_name $pin]
  }
  set pins {}
  foreach name $root_pins {
    lappend pins {*}[get_pins $name]
  }
  create_clock -name core_clk -period $::core_clock_period $pins
  set skipped_names {}
  foreach net $skipped {
    lappend skipped_names [$net getName]
  }
  set_cts_config -skip_nets $skipped_names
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

# leaves of every region's register tree, with their drivers' locations
set leaves {}
foreach root $::clock_regions {
  foreach leaf [leaf_nets [[$root findITerm Y] getNet]] {
    set location [net_driver_location $leaf]
    if {$location != {} && [lindex $location 0]} {
      lappend leaves [list $leaf [lindex $location 1] [lindex $location 2]]
    }
  }
}

# SRAM clock pins on the nearest leaf
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::sram_buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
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

# Gated registers back on their gates, and each gate one level above its
# leaf, unless CLOCK_GATE_NET_GATES gates were raised onto that net already
# (0: no limit). With copies bounded to 20 registers and 35 um, the 826
# gates were raised 105 to one region net, and the worst gate's output came
# 272.5 ps after that net's driver on the global route (runs/cts-7).
set raised 0
set held 0
set gates_raised_onto [dict create]
foreach {inst_name loads} $::gated_registers {
  set gate [$block findInst $inst_name]
  set gated [[$gate findITerm GCLK] getNet]
  foreach load $loads {
    lassign $load name pin
    [[$block findInst $name] findITerm $pin] connect $gated
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $::env(CLOCK_GATE_LEVELS)} {incr level} {
    set driver_pin [net_driver_iterm $net]
    if {$driver_pin == "NULL"} {
      break
    }
    set driver [$driver_pin getInst]
    if {![is_tree_buffer $driver] || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    if {$::env(CLOCK_GATE_NET_GATES) > 0 && [dict exists $gates_raised_onto [$parent getName]] &&
        [dict get $gates_raised_onto [$parent getName]] >= $::env(CLOCK_GATE_NET_GATES)} {
      incr held
      break
    }
    set net $parent
    incr raised
  }
  if {$net != [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
    dict incr gates_raised_onto [$net getName]
  }
}
utl::info FLW 957 "[expr {[llength $::gated_registers] / 2}] clock gates back on their registers, raised by $raised tree levels in all, $held held below a net with $::env(CLOCK_GATE_NET_GATES) raised gates"

# A raised gate shares its new net with the leaf buffers there, and a BUFx12
# left with 38 to 69 loads took 77 to 119 ps, which made the gated regions
# among the latest. Such drivers become CLOCK_CROWDED_CELL.
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_tree_buffer $inst]} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $::env(CLOCK_CROWDED_LOADS)} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_CROWDED_CELL)]
    incr strengthened
  }
}
utl::info FLW 959 "$strengthened tree buffers with more than $::env(CLOCK_CROWDED_LOADS) loads made $::env(CLOCK_CROWDED_CELL)"
global_connect

# The region trees differ in depth (clock gates) and their spines in length,
# so the early regions get delay in front of their roots until their mean
# register arrival meets the latest one's. Arrivals are from the functional
# constraints and the flow's own parasitic estimate, as the clock check has
# them: core_clk from its own source again and the muxes on their functional
# inputs.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
create_clock -name core_clk -period $::core_clock_period [get_pins $::core_clock_sources]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set region_registers [dict create]
foreach root $::clock_regions {
  dict set region_registers [$root getName] [clock_tree_registers [[$root findITerm Y] getNet]]
}
# The target is the latest region as built. Each pass adds whole delay
# buffers short of it, at the delay per buffer that the region gained in the
# pass before. The first buffer in front of a root takes about 30 ps against
# 20 ps for the next ones, and counted at the average it put regions up to
# 10 ps above the target, so counts are rounded down.
set delay_cell $::env(CLOCK_DELAY_CELL)
estimate_parasitics -placement
set means [dict create]
dict for {name registers} $region_registers {
  dict set means $name [mean_arrival $registers core_clk]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {name mean} $means {
  utl::info FLW 953 [format "%s: %d registers, mean arrival %.1f ps" $name [llength [dict get $region_registers $name]] $mean]
}
set delay_step 25.0
set region_steps [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set added [dict create]
  dict for {name mean} $means {
    set step 30.0
    if {[dict exists $region_steps $name]} {
      set step [dict get $region_steps $name]
    }
    set count [expr {int(($target - $mean) / $step + 0.1)}]
    if {$mean < 0 || $count < 1} {
      continue
    }
    set root [$block findInst $name]
    delay_chain [$root findITerm A] $count $delay_cell [string map {clock_region_ clock_delay_} $name]_$pass
    dict set added $name $count
  }
  set total 0
  foreach count [dict values $added] {
    incr total $count
  }
  utl::info FLW 949 [format "region balance pass %d: target %.1f ps, regions from %.1f ps, %d delay buffers added" \
    $pass $target [tcl::mathfunc::min {*}[dict values $means]] $total]
  if {[dict size $added] == 0 || $pass == 3} {
    break
  }
  estimate_parasitics -placement
  set gained 0.0
  set buffers 0
  dict for {name count} $added {
    set mean [mean_arrival [dict get $region_registers $name] core_clk]
    set gain [expr {$mean - [dict get $means $name]}]
    set gained [expr {$gained + $gain}]
    incr buffers $count
    dict set means $name $mean
    dict set region_steps $name [expr {max(5.0, $gain / $count)}]
  }
  set delay_step [expr {max(5.0, $gained / $buffers)}]
}
estimate_parasitics -placement
dict for {name registers} $region_registers {
  utl::info FLW 955 [format "%s: mean arrival %.1f ps after balancing" $name [mean_arrival $registers core_clk]]
}

# In shift mode scan_clk reaches the core, register and reference trees
# through their muxes. The register and reference trees are far shorter than
# the core tree, so their scan_clk inputs get delay until their registers
# meet the core registers' mean arrival, to keep hold between the domains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set core_registers {}
dict for {name registers} $region_registers {
  lappend core_registers {*}$registers
}
set muxes {}
foreach pattern {*reg_clk_mux* *ref_clk_mux*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      lappend muxes $inst [clock_tree_registers [[$inst findITerm Y] getNet]]
    }
  }
}
estimate_parasitics -placement
set core_mean [mean_arrival $core_registers scan_clk]
set means [dict create]
dict for {inst registers} $muxes {
  dict set means $inst [mean_arrival $registers scan_clk]
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set added [dict create]
  dict for {inst mean} $means {
    set count [expr {int(($core_mean - $mean) / $delay_step + 0.3)}]
    utl::info FLW 952 [format "shift pass %d: core registers at %.1f ps, %s registers at %.1f ps, %d delay buffers added" \
      $pass $core_mean [$inst getName] $mean [expr {max(0, $count)}]]
    if {$mean < 0 || $count < 1} {
      continue
    }
    delay_chain [$inst findITerm B1] $count $delay_cell [string map {. _} [$inst getName]]_scan_delay_$pass
    dict set added $inst $count
  }
  if {[dict size $added] == 0 || $pass == 2} {
    break
  }
  estimate_parasitics -placement
  dict for {inst count} $added {
    dict set means $inst [mean_arrival [dict get $muxes $inst] scan_clk]
  }
}
global_connect

# the tree's latency as built, with the mode settings of the measurements
# above taken off first
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks core_clk -digits 1
