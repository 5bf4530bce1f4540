source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
source [file join [file dirname [info script]] setup.tcl]

# The stage's constraints were written after the tree with its latencies.
# Reading the flow's constraints over them again stops the timer (ORD-2018).
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_eco {stage} {
  puts "eco $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The extracted parasitics go to every corner. Read once without -corner,
# they reached the slow corner alone, and the fast corner kept the global
# route's estimate: on route-7 the ECO then read FF hold at -19.2 ps where
# sign-off read -39.5 ps on the same database, and the worst scan-chain link
# read -3.0 ps against -39.5 ps (runs/eco-8).
proc read_eco_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# Extraction runs in a session of its own. Once extract_parasitics had run,
# the detailed router of the same session broke the nets it had not touched
# (thousands of markers, DRT checkConnectivity, then a crash).
if {$::env(ECO_STEP) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_eco_parasitics
  report_eco $::env(ECO_LABEL)
  exit
}

# cell, location, orientation and nets of every instance, to find what
# repair changed: a load moved onto another net by a removed buffer counts
# as changed, although the load itself stays where it was
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net == "NULL" ? "-" : [$net getName]}]
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

# Cells that repair left alone are locked while the new and resized ones are
# legalized, so that only those move, and get their status back after.
# With keep_swapped, a cell that repair only gave another threshold voltage
# is held too: its layout and pins are the same. In a later round, where
# such cells moved, their nets were routed again, clock nets among them,
# and a region net then reached a clock gate 208 ps late (eco-10).
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}

proc legalize_changed {before {keep_swapped 0}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status == "PLACED" && [dict exists $before $name]} {
      set master [[$inst getMaster] getName]
      set old [lindex [dict get $before $name] 0]
      if {$old == $master || ($keep_swapped && [footprint $old] == [footprint $master])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 961 "[llength $locked] unchanged cells held in place during legalization"

  # where new cells find no room beside locked ones, their neighbours move too
  if {$failed} {
    utl::warn FLW 962 "legalization with unchanged cells locked failed ($message), repeated with all cells free"
    detailed_placement
  }
}

# Every net is routed again in detail, on the guides that the global route
# holds for it. On route-6 the stage destroyed only the wires of the nets
# that repair had changed (32,559) and kept the others' wires without their
# guides; the router then fell to about 500 markers (M1 and M2 spacing, M2
# shorts) by its fifth pass and stayed there, at 3 minutes a pass, in both
# attempts: a net without guides is an obstacle that the router cannot move.
# With every wire destroyed and every guide kept, the route is as long as the
# route stage's (52 minutes at 12 threads on route-6), and antennas are
# repaired as there.
proc eco_detailed_route {args} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$args]
  detailed_route {*}$arguments
  if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iterations 0
    while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$arguments
      incr iterations
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 967 "eco: nets left unrouted after detailed routing"
  }
}

# Clock gates whose registers see slow clock edges get a stronger gate.
# On route-7, 745 register clock pins under 48 gates saw over 60 ps at TT,
# up to 102.7 ps under a gate of 21 registers spread over 73 um. The gate is
# resized in place, as repair resizes cells, so that no net changes its
# pins. The limit is read at the slow corner on the extracted parasitics,
# where these pins read about 1.4 times their TT slew. A first attempt
# split such gates in two on new nets (eco-8); it needed the global route
# from scratch, whose clock nets then came out up to 2.5 times slower than
# the route stage's (405 against 158 ps at the gates' clock pins).
proc upsize_slow_clock_gates {limit cell} {
  set strong [lindex [get_lib_cells */$cell] 0]
  set resized 0
  set ::eco_resized_gates {}
  foreach inst [insts_of_master ICG*] {
    if {[[$inst getMaster] getName] == $cell} {
      continue
    }
    set worst 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      replace_cell [sta::find_instance [$inst getName]] $strong
      lappend ::eco_resized_gates [$inst getName]
      incr resized
    }
  }
  utl::info FLW 974 "eco: $resized clock gates resized to $cell, limit $limit ps at the slow corner"
}

# Repair on the extracted parasitics, with the nets that it changes
# estimated and routed globally. The global router must hold a route of
# every net first: without one, repair crashed in its pin swaps, and
# started incremental around the repair, it stopped on nets routed to only
# some of their pins (RSZ-0074).
#
# A round after the first works on the last round's route, where the global
# router took the wires of some nets as routes that miss pins: the enable
# pins of the gates resized in the first round (EST-0026 on 135 nets) and
# net18108, after which design repair stopped with RSZ-0074.
# Such a round estimates the nets that it changes from their placement and
# routes only those nets, globally and in detail, after repair.
set later_round [expr {$::env(ECO_ROUND) > $::env(ECO_FULL_REROUTE_ROUNDS)}]
read_eco_parasitics
report_eco before
source $::env(PRE_GLOBAL_ROUTE_TCL)
set ::eco_resized_gates {}
if {$later_round} {
  # fillers removed after the estimate stopped design repair with EST-0104
  # on eco-9's database
  remove_fillers
  estimate_parasitics -placement
} else {
  # resized ahead of the estimate: resized after it, design repair stopped
  # with an inconsistent parasitics state (EST-0104)
  upsize_slow_clock_gates $::env(ECO_CLOCK_GATE_SLEW_PS) $::env(ECO_CLOCK_GATE_CELL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
read_eco_parasitics

set before [placement_snapshot]
# the resized gates are legalized as new cells
foreach name $::eco_resized_gates {
  dict unset before $name
}
if {!$later_round} {
  remove_fillers
}
repair_design -verbose
# Setup first, bounded in iterations; hold after it, bounded in passes, since
# -max_iterations bounds setup repair alone: on route-4 hold repair gained
# nothing after about 3,400 passes and went on adding cells for 4,300 more.
if {[catch {repair_timing -setup -max_iterations $::env(REPAIR_MAX_ITERATIONS) -repair_tns $::env(TNS_END_PERCENT) \
    -setup_margin 0 -verbose} message]} {
  utl::warn FLW 963 "setup repair stopped: $message"
}
# Hold on scan inputs, padded ahead of hold repair. The chains cross between
# copies of a clock gate whose arrivals differ by up to 90 ps at FF, and
# repair stopped there on route-5 (RSZ-0064, -47.3 ps); on route-7 and
# eco-8 it spent about 9,000 of its iterations on one SI pin
# (u_allocator.pointer[102]) without moving it. Each SI pin that misses hold gets
# hold buffers of its own, enough for its slack and the flow's margin, since
# the pin's setup has nanoseconds to spare in both modes. Padding every SI
# pin within the margin took 14,900 buffers on route-5's tree, against 1,160
# for those that miss. The cell may be one that the flow does not use.
unset_dont_use [get_lib_cells */$::env(ECO_SCAN_HOLD_CELL)]
set hold_cell [lindex [get_lib_cells */$::env(ECO_SCAN_HOLD_CELL)] 0]
set hold_step $::env(ECO_SCAN_HOLD_STEP_PS)
set padded 0
set added 0
# Each SI pin once, at its worst slack. The paths are listed per path
# group, so on route-7 119 of 124 pins were padded twice.
set worst_si [dict create]
set paths [find_timing_paths -path_delay min -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![string match */SI $name]} {
    continue
  }
  set slack [get_property $path slack]
  if {![dict exists $worst_si $name] || $slack < [lindex [dict get $worst_si $name] 1]} {
    dict set worst_si $name [list $pin $slack]
  }
}
dict for {name entry} $worst_si {
  lassign $entry pin slack
  set needed [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
  set count [expr {int(ceil($needed / $hold_step))}]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_scan_hold_${padded}_$k -net_name eco_scan_hold_${padded}_$k
    incr added
  }
  incr padded
}
utl::info FLW 972 "eco: $added hold buffers on $padded scan inputs"
if {[catch {repair_timing -hold -max_passes $::env(ECO_HOLD_MAX_PASSES) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
    -verbose} message]} {
  utl::warn FLW 963 "hold repair stopped: $message"
}

if {$later_round} {
  legalize_changed $before 1
} else {
  global_route -start_incremental
  legalize_changed $before
  global_route -end_incremental
}
set after [placement_snapshot]

# A threshold swap keeps the cell's layout and pins, so it is not counted as
# a change (route-6's repair swapped 1,034 cells).
proc threshold_swap_only {before after} {
  if {[lrange $before 1 end] != [lrange $after 1 end]} {
    return 0
  }
  return [expr {[footprint [lindex $before 0]] == [footprint [lindex $after 0]]}]
}

# Nets to route again: every net of a cell that is new, resized or moved,
# and of a cell that was only reconnected, the nets of the pins that changed,
# old and new. Counting every net of a reconnected register took in its clock
# net whenever a hold buffer went on its data pin (441 clock nets on eco-10).
proc add_net {touched_name net_name} {
  upvar $touched_name touched
  if {$net_name == "-"} {
    return
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net != "NULL" && ![$net isSpecial]} {
    dict set touched $net_name $net
  }
}
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old == $state || [threshold_swap_only $old $state]} {
      continue
    }
    if {[lrange $old 1 3] == [lrange $state 1 3] && [footprint [lindex $old 0]] == [footprint [lindex $state 0]]} {
      foreach old_net [lindex $old 4] new_net [lindex $state 4] {
        if {$old_net != $new_net} {
          add_net touched $old_net
          add_net touched $new_net
        }
      }
      continue
    }
  }
  foreach net_name [lindex $state 4] {
    add_net touched $net_name
  }
}
set clock_nets 0
foreach net [dict values $touched] {
  if {[$net getSigType] == "CLOCK"} {
    incr clock_nets
  }
}
utl::info FLW 960 "eco: [dict size $touched] nets changed by repair, $clock_nets of them clock nets"

proc destroy_wires {nets} {
  foreach net $nets {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# markers in the detailed router's report, which holds one 'violation type'
# line for each
proc route_markers {} {
  set file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  if {![file exists $file]} {
    return -1
  }
  set channel [open $file]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $markers
}

# A later round changes a few hundred nets on a block whose other wires
# came from the last round's route and are read from its extraction. Those
# wires stay, and only the changed nets are routed again, globally (the
# global router routes only nets without wires) and in detail, so that the
# repair's gain on the extracted parasitics is not spent on a new route of
# every net: eco-9 read setup -106.3 ps after repair and -136.8 ps after
# its route of the whole block. The router's passes are bounded, and a
# marker left ends the round with an error.
#
# The router can stop with a pin that has no access point (DRT-1231) on a
# cell that repair did not touch, hemmed in by the kept wires of its own
# nets; on eco-10 it was the SE pin of a register. The signal nets of that
# cell lose their wires too, and the route is tried again.
proc blocked_pins {} {
  set pins {}
  set channel [open $::env(ECO_LOG)]
  foreach line [split [read $channel] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins [string map {\\ {}} $pin]
    }
  }
  close $channel
  return [lsort -unique $pins]
}

if {[dict size $touched] > 0} {
  if {$later_round} {
    destroy_wires [dict values $touched]
    set tries 0
    set freed {}
    while {1} {
      grt_global_route {*}$::env(GLOBAL_ROUTE_ARGS)
      set failed [catch {eco_detailed_route -droute_end_iter $::env(ECO_CHANGED_ROUTE_PASSES)} message]
      set markers [route_markers]
      if {!$failed && $markers == 0} {
        break
      }
      set blocked {}
      if {$failed && $message == "DRT-1231"} {
        foreach pin [blocked_pins] {
          if {[lsearch -exact $freed $pin] < 0} {
            lappend blocked $pin
          }
        }
      }
      if {[llength $blocked] == 0 || [incr tries] > $::env(ECO_ROUTE_RETRIES)} {
        utl::error FLW 976 "eco: the route of the changed nets left $markers markers ([expr {$failed ? $message : {no error}}])"
      }
      foreach pin $blocked {
        lappend freed $pin
        set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK"} {
            destroy_wires [list $net]
            dict set touched [$net getName] $net
          }
        }
      }
      utl::warn FLW 978 "eco: no access point at [join $blocked {, }]; the signal nets of those cells are routed again"
    }
    utl::info FLW 975 "eco: [dict size $touched] changed nets routed again, every other wire kept"
  } else {
    destroy_wires [$block getNets]
    eco_detailed_route
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(ECO_OUTPUT)
