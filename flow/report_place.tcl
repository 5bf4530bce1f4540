source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
write_def $::env(OBJECTS_DIR)/3_place.def

# cells, area and threshold voltages
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] != "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "cells %d, cell area %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts [format "%sVT cells %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

# setup at the slow corner and hold at the fast one, ideal clocks
set worst [find_timing_paths -path_delay max -scenes slow -sort_by_slack]
puts [format "setup WNS at slow %.1f ps" [get_property [lindex $worst 0] slack]]
set worst [find_timing_paths -path_delay min -scenes fast -sort_by_slack]
puts [format "hold WNS at fast %.1f ps" [get_property [lindex $worst 0] slack]]
report_tns -max -digits 1
puts "worst setup paths at the slow corner (slack ps, levels, start, end)"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    if {[regsub {/[^/]+$} $inst {} inst]} {
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
  }
  puts [format "  %7.1f %3d  %s -> %s" [get_property $path slack] [expr {max(0, [llength $insts] - 2)}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1

# congestion estimate from a trial global route
source $::env(FASTROUTE_TCL)
sta::redirect_string_begin
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -verbose
set route_log [sta::redirect_string_end]
foreach line [split $route_log "\n"] {
  if {[regexp {^(Total|M[0-9])\s} $line] || [string match *overflow* [string tolower $line]]} {
    puts $line
  }
}
