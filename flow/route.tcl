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

# The trunk, hub and spine nets of the clock tree are routed on M6 and M7.
# The global router gives every clock net one layer range, and on M4 to M7
# it put these long nets on M4 and M5 (20 ohm/um against 12.5 on M7), where
# the hub nets took 50 to 106 ps of wire instead of the 14 to 27 ps that the
# tree was built for (runs/cts-6). So after each full global route these
# nets are routed once more, alone, on M6 and M7, and their routes replace
# the first ones: the router's segments for the timer and the repair, the
# guides stored with each net for the detailed router.
proc clock_upper_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output != "NULL" && [regexp {^clock_(trunk|hub_[0-9]+|spine_[0-9_]+)$} [[$output getInst] getName]]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc route_clock_upper_nets {} {
  set nets [clock_upper_nets]
  if {[llength $nets] == 0} {
    return
  }
  # a new flow variant has no objects folder yet
  file mkdir $::env(OBJECTS_DIR)
  set prefix $::env(OBJECTS_DIR)/grt_clock
  write_global_route_segments $prefix.all.segs
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_UPPER_LAYERS)
  set_nets_to_route $nets
  grt_global_route
  write_global_route_segments $prefix.upper.segs

  # every net's segments from the first route but the upper nets', then theirs
  set upper [dict create]
  foreach name $nets {
    dict set upper $name 1
  }
  set in [open $prefix.all.segs]
  set out [open $prefix.merged.segs w]
  set skip 0
  while {[gets $in line] >= 0} {
    if {$line == ")"} {
      if {!$skip} {
        puts $out $line
      }
      set skip 0
    } elseif {!$skip && [string index $line 0] != "(" && ![string is digit [string index $line 0]] \
        && [dict exists $upper $line]} {
      set skip 1
    } elseif {!$skip} {
      puts $out $line
    }
  }
  close $in
  set in [open $prefix.upper.segs]
  fcopy $in $out
  close $in
  close $out
  read_global_route_segments $prefix.merged.segs
  set_routing_layers -signal M2-M7 -clock M4-M7

  set layers {}
  foreach name $nets {
    foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
      lappend layers [[$guide getLayer] getName]
    }
  }
  utl::info FLW 966 "[llength $nets] trunk, hub and spine nets of the clock routed on $::env(CLOCK_UPPER_LAYERS), guides on [lsort -unique $layers]"
}

if {[info commands grt_global_route] == ""} {
  rename global_route grt_global_route
  proc global_route {args} {
    grt_global_route {*}$args
    if {[lsearch -regexp $args {^-(start|end)_incremental$}] < 0} {
      route_clock_upper_nets
    }
  }
}
