source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

set stage $::env(FLOW_CHECK)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_CHECK_ODB)]
set block [ord::get_db_block]

# macros: placed and fixed, inside the core, on the grid, R0 or MY, apart
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "checked [llength $macros] macros"

# supplies reach the grid; cells are judged once they are legal
foreach net {VDD VSS VDDA VSSA} {
  if {[$block findNet $net] == "NULL"} {
    fail "supply $net is missing"
    continue
  }
  set options [expr {$stage == "placement" ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} connected] || $connected != 1} {
    fail "supply $net is not connected"
  }
}

if {$stage != "floorplan"} {
  # constraints as committed, read on the placed netlist
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  set sdc_log [sta::redirect_string_end]
  puts $sdc_log
  if {$status} {
    fail "read_sdc stopped: $message"
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
      fail "constraint: $line"
    }
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set setup_log [string trim [sta::redirect_string_end]]
  puts $setup_log
  if {$setup_log != ""} {
    fail "check_setup: [lindex [split $setup_log "\n"] 0]"
  }
}

if {$stage == "placement"} {
  sta::redirect_string_begin
  set status [catch {check_placement -verbose} message]
  set placement_log [sta::redirect_string_end]
  if {$status} {
    puts $placement_log
    fail "check_placement: $message"
  }
}

if {[llength $failures] > 0} {
  utl::error FLW 920 "$stage checks: [llength $failures] failures"
}
puts "$stage checks: PASS"
