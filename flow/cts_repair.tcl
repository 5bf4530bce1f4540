# Timing repair against the built tree, in a session of its own: in the tree
# builder's session the timer found no core_clk path once the constraints had
# been read again, and repair saw no setup violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew, capacitance and fanout first, above all the enables of the split
# clock gates
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# Each repair is bounded in iterations, since unbounded setup repair ran for
# 20 minutes near -92 ps on an earlier tree (runs/route-1).
if {"setup" in $::env(REPAIR_TIMING)} {
  repair_timing_helper -setup -max_iterations $::env(REPAIR_MAX_ITERATIONS)
}
# Hold repair stops with an error once it reaches its buffer bound
# (RSZ-0060), and the buffers it placed stay.
if {"hold" in $::env(REPAIR_TIMING)} {
  if {[catch {repair_timing_helper -hold -max_iterations $::env(REPAIR_MAX_ITERATIONS) \
      -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)} message]} {
    utl::warn FLW 963 "hold repair stopped: $message"
  }
}
detailed_placement
check_placement -verbose

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
