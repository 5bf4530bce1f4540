source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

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

# Extraction runs in a session of its own. Once extract_parasitics had run,
# the detailed router of the same session broke the nets it had not touched
# (thousands of markers, DRT checkConnectivity, then a crash).
if {$::env(ECO_STEP) == "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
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

# Repair on the extracted parasitics, with the nets that it changes
# estimated and routed globally. The global router must hold a route of
# every net first: without one, repair crashed in its pin swaps, and
# started incremental around the repair, it stopped on nets routed to only
# some of their pins (RSZ-0074).
read_spef $::env(ECO_SPEF)
report_eco before
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
read_spef $::env(ECO_SPEF)

set before [placement_snapshot]
remove_fillers
repair_design -verbose
# Setup first, bounded in iterations; hold after it, bounded in passes, since
# -max_iterations bounds setup repair alone: on route-4 hold repair gained
# nothing after about 3,400 passes and went on adding cells for 4,300 more.
if {[catch {repair_timing -setup -max_iterations $::env(REPAIR_MAX_ITERATIONS) -repair_tns $::env(TNS_END_PERCENT) \
    -setup_margin 0 -verbose} message]} {
  utl::warn FLW 963 "setup repair stopped: $message"
}
if {[catch {repair_timing -hold -max_passes $::env(ECO_HOLD_MAX_PASSES) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) \
    -verbose} message]} {
  utl::warn FLW 963 "hold repair stopped: $message"
}
# Hold left on scan inputs after repair. The chains cross between copies of
# a clock gate whose arrivals differ by up to 90 ps at FF, and repair stopped
# there on route-5 (RSZ-0064, -47.3 ps). Each SI pin that misses hold gets
# hold buffers of its own, enough for its slack and the flow's margin, since
# the pin's setup has nanoseconds to spare in both modes. Padding every SI
# pin within the margin took 14,900 buffers on route-5's tree, against 1,160
# for those that miss. The cell may be one that the flow does not use.
unset_dont_use [get_lib_cells */$::env(ECO_SCAN_HOLD_CELL)]
set hold_cell [lindex [get_lib_cells */$::env(ECO_SCAN_HOLD_CELL)] 0]
set hold_step $::env(ECO_SCAN_HOLD_STEP_PS)
set padded 0
set added 0
set paths [find_timing_paths -path_delay min -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  set pin [get_property $path endpoint]
  if {![string match */SI [get_full_name $pin]]} {
    continue
  }
  set needed [expr {$::env(HOLD_SLACK_MARGIN) - [get_property $path slack]}]
  set count [expr {int(ceil($needed / $hold_step))}]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_scan_hold_${padded}_$k -net_name eco_scan_hold_${padded}_$k
    incr added
  }
  incr padded
}
utl::info FLW 972 "eco: $added hold buffers on $padded scan inputs"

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
