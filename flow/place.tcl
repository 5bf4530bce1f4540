source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# The flow sources this file after global placement, to pull the port
# registers to their pins and stitch the scan chains, and again before
# detailed placement, to repair setup.
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set stitched [expr {[[$inst findITerm SI] getNet] != "NULL"}]
    break
  }
}
if {$stitched} {
  # Only the worst path is repaired here. Total negative slack is left to the
  # repair after the clock tree, since at 4,000 failing endpoints it took over
  # half an hour at this stage.
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 0 -skip_last_gasp -verbose
  return
}

proc single_input_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# the register of a port and the buffers between them, found through buffers only
proc port_cells {bterm} {
  set cells {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] == "INPUT"}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] >= 0} {
        continue
      }
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend cells $inst
      } elseif {[single_input_buffer $inst]} {
        lappend cells $inst
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $cells
}

# North and east port registers and their buffers move next to their pins, so
# that the 15 um rule of the port budgets holds after legalization.
set die [$block getDieArea]
set inset [dbu 1.0]
set moved 0
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  set north [expr {[$pin yMax] >= [$die yMax]}]
  set east [expr {[$pin xMax] >= [$die xMax]}]
  if {[$bterm getSigType] in {POWER GROUND} || !($north || $east)} {
    continue
  }
  foreach inst [port_cells $bterm] {
    if {[$inst isFixed]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$north} {
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
      set y [expr {[$core yMax] - $inset - $height}]
    } else {
      set x [expr {[$core xMax] - $inset - $width}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 930 "$moved port registers and buffers moved to their pins"

source [file join [file dirname [info script]] scan.tcl]
