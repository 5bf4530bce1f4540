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
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status == "PLACED" && [dict exists $before $name]} {
      set master [[$inst getMaster] getName]
      if {[lindex [dict get $before $name] 0] == $master} {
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
proc eco_detailed_route {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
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

# Clock gates whose registers see slow clock edges are split in two, each
# half on a copy of the gate at its registers' centre. On route-7, 745
# register clock pins under 48 gates saw over 60 ps at TT, up to 102.7 ps
# under a gate of 21 registers spread over 73 um; a stronger gate
# (ICGx8DC) took that pin only to 83.9 ps, since the wire, not the gate,
# sets most of it. Gates of about ten registers over half that span read
# 27 to 39 ps. The limit is read at the slow corner on the extracted
# parasitics; there the same pins read about 1.4 times their TT slew.
# Both halves go on new nets, so that the old net's extracted parasitics,
# which reach the registers moved away, are not read onto either.
proc split_slow_clock_gates {limit} {
  set block [ord::get_db_block]
  set slow {}
  foreach inst [insts_of_master ICG*] {
    set sinks {}
    set worst 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend sinks $iterm
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit && [llength $sinks] >= 2} {
      lappend slow [list $inst $sinks $worst]
    }
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - [dbu 1]}] [expr {[$box yMin] - [dbu 1]}] \
        [expr {[$box xMax] + [dbu 1]}] [expr {[$box yMax] + [dbu 1]}]]
    }
  }
  set ::eco_split_gates {}
  foreach entry $slow {
    lassign $entry inst sinks worst
    set old [[$inst findITerm GCLK] getNet]
    set name [$old getName]
    set groups [cluster_sinks $sinks 2 [expr {([llength $sinks] + 1) / 2}]]
    set k 0
    foreach group $groups {
      lassign [group_centre $group] x y
      lassign [point_off_macros $x $y 0 [dbu 1] $macro_boxes] x y
      if {$k == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_eco$k]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
      }
      place_on_site $gate $x $y
      $gate setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_eco$k]
      $net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      [$gate findITerm GCLK] disconnect
      [$gate findITerm GCLK] connect $net
      lappend ::eco_split_gates [$gate getName]
      incr k
    }
    odb::dbNet_destroy $old
    utl::info FLW 973 "eco: [$inst getName] split, [llength $sinks] registers at up to [format %.1f $worst] ps"
  }
  utl::info FLW 974 "eco: [llength $slow] clock gates split, limit $limit ps at the slow corner"
}

# Useful skew on the extracted parasitics. On route-7 every failing
# register-to-register setup path at SS had its capture clock earlier than
# its launch clock, by 43 ps on average (runs/eco-8). Leaf clock nets whose
# registers capture failing paths get delay buffers ahead of their driver,
# a step at a time, while the paths that their registers launch keep more
# room than those that they capture, and while the hold paths into them,
# at the fast corner, stay above the floor that hold repair is left to
# mend. Leaves with port registers stay, since their insertion and band
# are bounded. Paths are the worst few to each endpoint within the window.
proc dget {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc skew_clock_leaves {} {
  set step $::env(ECO_SKEW_STEP_PS)
  set limit $::env(ECO_SKEW_MAX_PS)
  set window $::env(ECO_SKEW_WINDOW_PS)
  set floor $::env(ECO_SKEW_HOLD_FLOOR_PS)
  set ratio $::env(ECO_SKEW_FAST_RATIO)
  if {$limit <= 0} {
    return
  }
  # leaf net of each register clocked through a buffer or a clock gate
  set leaf_of [dict create]
  set driver_of [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    dict set leaf_of [$inst getName] [$net getName]
    dict set driver_of [$net getName] $driver
  }
  # leaves with port registers, found through the netlist from each data
  # port (the timer's get_fanin crashed in this session)
  set fixed [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {clk|rst|^scan|test_mode} [$bterm getName]] || [$bterm getNet] == "NULL"} {
      continue
    }
    lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] == "INPUT" ? "forward" : "backward"}]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction == "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $leaf_of [$inst getName]]} {
        dict set fixed [dict get $leaf_of [$inst getName]] 1
        continue
      }
      if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next == "NULL" || [$next isSpecial]} {
          continue
        }
        if {$direction == "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list $next $direction]
        }
      }
    }
  }
  proc leaf_of_pin {pin leaf_of} {
    if {$pin == "NULL" || [$pin is_top_level_port]} {
      return ""
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    return [expr {[dict exists $leaf_of $name] ? [dict get $leaf_of $name] : ""}]
  }
  set setup {}
  foreach path [find_timing_paths -path_delay max -slack_max $window \
      -group_path_count 1000000 -endpoint_path_count 3] {
    if {[get_full_name [get_property $path endpoint_clock]] != "core_clk"} {
      continue
    }
    lappend setup [list [get_property $path slack] \
      [leaf_of_pin [get_property $path startpoint] $leaf_of] [leaf_of_pin [get_property $path endpoint] $leaf_of]]
  }
  set hold_in [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $window \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set leaf [leaf_of_pin [get_property $path endpoint] $leaf_of]
    set slack [get_property $path slack]
    if {$leaf != "" && (![dict exists $hold_in $leaf] || $slack < [dict get $hold_in $leaf])} {
      dict set hold_in $leaf $slack
    }
  }
  set shift [dict create]
  for {set pass 0} {$pass < 100} {incr pass} {
    set in [dict create]
    set out [dict create]
    foreach entry $setup {
      lassign $entry slack launch capture
      set now [expr {$slack + ($capture == "" ? 0 : [dget $shift $capture 0]) - \
        ($launch == "" ? 0 : [dget $shift $launch 0])}]
      if {$capture != "" && $now < [dget $in $capture 1e9]} {
        dict set in $capture $now
      }
      if {$launch != "" && $now < [dget $out $launch 1e9]} {
        dict set out $launch $now
      }
    }
    set moved 0
    dict for {leaf worst} $in {
      set now [dget $shift $leaf 0]
      if {$worst >= 0 || [dict exists $fixed $leaf] || $now + $step > $limit ||
          [dget $out $leaf 1e9] <= $worst + 2 * $step ||
          [dget $hold_in $leaf 1e9] - ($now + $step) * $ratio < -$floor} {
        continue
      }
      dict set shift $leaf [expr {$now + $step}]
      incr moved
    }
    if {!$moved} {
      break
    }
  }
  set cell [lindex [get_lib_cells */$::env(CLOCK_DELAY_CELL)] 0]
  set added 0
  set leaves 0
  dict for {leaf amount} $shift {
    set driver [dict get $driver_of $leaf]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [sta::find_pin "[$driver getName]/$input"]
    lassign [$driver getLocation] x y
    set count [expr {int(round($amount / $step))}]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name eco_skew_${leaves}_$k -net_name eco_skew_${leaves}_$k
      incr added
    }
    incr leaves
  }
  utl::info FLW 975 "eco: $added clock delay buffers ahead of $leaves leaf clock nets, [llength $setup] setup paths within $window ps, [dict size $fixed] leaves with port registers held"
}

# Repair on the extracted parasitics, with the nets that it changes
# estimated and routed globally. The global router must hold a route of
# every net first: without one, repair crashed in its pin swaps, and
# started incremental around the repair, it stopped on nets routed to only
# some of their pins (RSZ-0074).
read_eco_parasitics
report_eco before
split_slow_clock_gates $::env(ECO_CLOCK_GATE_SLEW_PS)
# Every signal wire goes before the global route, which routes only nets
# without wires: built on the detailed route's wires, design repair stopped
# on a net routed to one of its pins (RSZ-0074), and the split gates' input
# nets, which gained a pin, kept their old routes. The detailed route below
# routes every net again in any case.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
read_eco_parasitics

set before [placement_snapshot]
# the split gates are legalized as new cells
foreach name $::eco_split_gates {
  dict unset before $name
}
remove_fillers
skew_clock_leaves
# Design repair aims below the limits by a margin, since the detailed route
# after it moves wires: route-7's ECO left 9 pins up to 324.9 ps against
# 320 ps of slew at SS after it had repaired them all on its estimate.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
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

global_route -start_incremental
legalize_changed $before
global_route -end_incremental
set after [placement_snapshot]

# A threshold swap keeps the cell's layout and pins, so it is not counted as
# a change (route-6's repair swapped 1,034 cells).
proc threshold_swap_only {before after} {
  if {[lrange $before 1 end] != [lrange $after 1 end]} {
    return 0
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [lindex $before 0] {} old_footprint
  regsub {_ASAP7_75t_(L|R|SL)$} [lindex $after 0] {} new_footprint
  return [expr {$old_footprint == $new_footprint}]
}

# nets on a cell that is new, resized, moved or reconnected, counted for the log
set touched [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && ([dict get $before $name] == $state ||
      [threshold_swap_only [dict get $before $name] $state])} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 960 "eco: [dict size $touched] nets changed by repair"

if {[dict size $touched] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_detailed_route
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(ECO_OUTPUT)
