# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity held back on each layer. With 0.30, 0.25 and 0.20 on M2 to M4 the
# global route left M5 to M7 at 10, 21 and 0.2% and the detailed router's
# first pass with 40,731 markers, most of them end-of-line rules on M2 in the
# dependency matrix (runs/signoff-1), so M2 to M4 hold back more.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.40
set_global_routing_layer_adjustment M5-M7 0.15

# The stage's repair after global routing, bounded in iterations like the
# repair after the tree. Hold repair here took about 33 iterations a minute,
# a fifth of the rate after the tree, since every buffer is routed again,
# so GRT_REPAIR_TIMING can leave hold to the tree stage and the ECO.
proc repair_timing_helper {args} {
  set options {}
  foreach kind $::env(GRT_REPAIR_TIMING) {
    lappend options -$kind
  }
  append_env_var options SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var options HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var options TNS_END_PERCENT -repair_tns 1
  if {[catch {log_cmd repair_timing {*}$options -max_iterations $::env(REPAIR_MAX_ITERATIONS) \
      -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) {*}$args -verbose} message]} {
    utl::warn FLW 963 "timing repair stopped: $message"
  }
}
