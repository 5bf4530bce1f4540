source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc excluded_from_scan {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    utl::error FLW 910 "port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

# swap every plain flop for its scan twin, D, CLK and QN kept
set scan_enable [port_net scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  if {[excluded_from_scan $name]} {
    lappend kept $name
    continue
  }
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$master == "NULL"} {
    utl::error FLW 911 "no scan flop SDF${edge}x${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {$swapped > 0} {
  utl::info FLW 912 "scan: $swapped flops swapped, [llength $kept] kept out of the chains"
}

# stitch once the flops have places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set first [lindex $flops 0]
if {[llength $flops] == 0 || ![$first isPlaced] || [[$first findITerm SI] getNet] != "NULL"} {
  return
}

# clock domain of a flop: the first cell on its clock path that is not a buffer,
# an inverter or a clock gate, or the port
proc clock_source {net} {
  global clock_source_of
  if {$net == "NULL"} {
    return none
  }
  set key [$net getId]
  if {[info exists clock_source_of($key)]} {
    return $clock_source_of($key)
  }
  set source [$net getName]
  if {[llength [$net getBTerms]] > 0} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[llength $inputs] == 1} {
        set source [clock_source [[lindex $inputs 0] getNet]]
      } else {
        set source [$inst getName]
      }
    }
  }
  set clock_source_of($key) $source
  return $source
}

set chains $::env(SCAN_CHAINS)
if {[llength $flops] < $chains} {
  utl::error FLW 913 "only [llength $flops] scan flops for $chains chains"
}
set domain_size [dict create]
foreach inst $flops {
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  set domain_of($inst) $domain
  dict incr domain_size $domain
}
set domains [lsort -integer -decreasing -stride 2 -index 1 $domain_size]
utl::info FLW 916 "scan flops by clock source: $domains"

# chains take equal slices of the flops sorted west to east. Inside a slice a
# chain climbs its west half and comes down its east half, so both ends sit
# near the scan ports on the south edge. Domains follow one another, largest first.
set by_x {}
foreach inst $flops {
  lappend by_x [list $inst {*}[$inst getLocation]]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set slice [lrange $by_x $start [expr {$end - 1}]]
  set start $end
  set order {}
  foreach {domain size} $domains {
    set members {}
    foreach entry $slice {
      if {$domain_of([lindex $entry 0]) == $domain} {
        lappend members $entry
      }
    }
    set half [expr {[llength $members] / 2}]
    foreach entry [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]] {
      lappend order [lindex $entry 0]
    }
    foreach entry [lsort -integer -decreasing -index 2 [lrange $members $half end]] {
      lappend order [lindex $entry 0]
    }
  }

  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] == "NULL"} {
      set net [odb::dbNet_create $block scan_chain${chain}_[llength $order]_[$inst getId]]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # scan_out is tied low in the RTL: reconnect the port, or the output buffer
  # in front of it, to the last flop and drop the tie cell
  set bterm [$block findBTerm scan_out\[$chain\]]
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 914 "scan_out\[$chain\] is driven by logic ([[$driver getInst] getName])"
    }
    set sink [lindex $inputs 0]
    set net [$sink getNet]
  }

  # The placement stage removes every buffer before it buffers the ports, and
  # a port still tied then gets none, so a port driven straight from the last
  # flop, whose output also feeds logic, gets a buffer beside its pin.
  if {$sink == $bterm} {
    if {$driver != ""} {
      odb::dbInst_destroy [$driver getInst]
      set driver ""
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $net
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $width)}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
  }
  $sink disconnect
  $sink connect $previous
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver != ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 915 "scan chain $chain: [llength $order] flops"
}
