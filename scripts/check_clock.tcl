# usage: CLOCK_CHECK_ODB=... CLOCK_CHECK_SDC=... CLOCK_CHECK_CORNER=slow|fast [CLOCK_CHECK_SPEF=...] openroad check_clock.tcl
# from the flow's environment (SLOW_LIB_FILES, FAST_LIB_FILES, PLATFORM_DIR), one corner a session

set insertion_limit 350.0
set corner $::env(CLOCK_CHECK_CORNER)
set failures 0
proc result {rule passed text} {
  global failures corner
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $rule/$corner: $text"
}

# design and views
set lib_files $::env([string toupper $corner]_LIB_FILES)
if {[llength $lib_files] == 0} {
  utl::error FLW 950 "no Liberty files for corner $corner"
}
foreach file $lib_files {
  read_liberty $file
}
read_db $::env(CLOCK_CHECK_ODB)
read_sdc $::env(CLOCK_CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) != ""} {
  read_spef $::env(CLOCK_CHECK_SPEF)
} else {
  # before routing, clock wires as the flow's tree estimates them
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# port registers: those that a north or east input reaches, or that reach a
# north or east output, through any logic
set block [ord::get_db_block]
set die [$block getDieArea]
set registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } else {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] == "INPUT"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst == "" || ![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin != ""} {
      dict set registers [get_full_name $clock_pin] $edge
    }
  }
}
if {[dict size $registers] == 0} {
  utl::error FLW 951 "no port registers found"
}

# late arrival of the rising edge at each register's clock pin
report_worst_slack -max -digits 1
set arrivals {}
set unclocked {}
dict for {name edge} $registers {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path == "NULL" || $path == ""} {
    lappend unclocked $name
    continue
  }
  lappend arrivals [list $name [expr {[$path arrival] * 1e12}] $edge]
}
if {[llength $unclocked] > 0} {
  result clock_reaches 0 "[llength $unclocked] port registers get no core_clk arrival, first [lindex $unclocked 0]"
}
if {[llength $arrivals] == 0} {
  puts "clock check $corner: FAIL (no arrivals)"
  exit 1
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] early_pin earliest
lassign [lindex $arrivals end] late_pin latest
result insertion [expr {$latest <= $insertion_limit}] [format \
  "%d port registers, latest %.1f ps at %s (at most %.0f)" [llength $arrivals] $latest $late_pin $insertion_limit]
foreach edge {north east} {
  set times {}
  foreach entry $arrivals {
    if {[lindex $entry 2] == $edge} {
      lappend times [lindex $entry 1]
    }
  }
  if {[llength $times] > 0} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "note spread/%s/%s: %d registers from %.1f to %.1f ps, spread %.1f ps" $edge $corner \
      [llength $times] $low $high [expr {$high - $low}]]
  }
}

if {$failures > 0} {
  puts "clock check $corner: FAIL ($failures)"
  exit 1
}
puts "clock check $corner: PASS"
