source $::env(SCRIPTS_DIR)/load.tcl
# the routed and filled database, so that the stage can run again from it
load_design 5_3_fillcell.odb 5_route.sdc

# The stage's constraints were written after the tree with its latencies.
# Reading the flow's constraints over them again stops the timer (ORD-2018).
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_eco {stage} {
  puts "eco $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# cell, location and orientation of every instance, to find what repair moved
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

define_process_corner -ext_model_index 0 X
extract_corners
report_eco before

# repair on extracted parasitics, in as many rounds as ECO_ROUNDS allows
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -hold -max_iterations $::env(REPAIR_MAX_ITERATIONS) \
    -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  set after [placement_snapshot]

  # wires of every net on a cell that is new, resized or moved are rerouted
  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] == $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 960 "eco round $round: [dict size $touched] nets rerouted"
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    break
  }
  dict for {name net} $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_corners
  report_eco "after round $round"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
