# Hand-off views broken once for each rule of scripts/check_handoff.py.
# Every rule named below must be reported as failing, and the constraints
# written to constraints/ must stop the preparation of the models' constraints.
# expect files
# expect gds
# expect lef_ports
# expect lef_size
# expect liberty_ports/slow
# expect liberty_clocks/slow
# expect corners
# expect netlist_ports
# expect spef
# expect sdc
# expect model_sdc

set good $::env(BAD_INPUT)
set bad $::env(BAD_OUTPUT)
file mkdir [file join $bad run] [file join $bad constraints]
foreach name {tsu.gds tsu.lef tsu_slow.lib tsu_fast.lib tsu.v tsu_pg.v tsu.spef func.sdc shift.sdc common.tcl
              run/func.sdc run/common.tcl run/parasitics.txt} {
  file copy [file join $good $name] [file join $bad $name]
}

proc edit {name pattern replacement} {
  set path [file join $::bad $name]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regsub -all -line $pattern $text $replacement text] == 0} {
    error "$pattern not found in $name"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc append_line {name line} {
  set channel [open [file join $::bad $name] a]
  puts $channel $line
  close $channel
}

# parasitics written as an empty file
close [open [file join $bad tsu.spef] w]

# one byte more in the layout
set channel [open [file join $bad tsu.gds] a]
fconfigure $channel -translation binary
puts -nonewline $channel "\0"
close $channel

# abstract without desc_valid and with the wrong height
edit tsu.lef {^  PIN desc_valid$} {  PIN desc_valid_unused}
edit tsu.lef {^(  SIZE \S+ BY )\S+ ;} {\1100.0 ;}

# fast model written with the slow corner's delays, as in one session with
# both corners loaded
file copy -force [file join $good tsu_slow.lib] [file join $bad tsu_fast.lib]

# slow model with a pin renamed and the core_clk arcs left without a port
edit tsu_slow.lib {pin\("scan_en"\)} {pin("scan_enable")}
edit tsu_slow.lib {related_pin : "ref_clk";} {related_pin : "core_clk";}

# netlist that lost a port
edit tsu.v {^module tsu \(core_rst_n,} {module tsu (}

# constraints changed after shipping, and the models' constraints with a
# driving cell and with core_clk on u_pll/CLKOUT alone
append_line shift.sdc "set_load 8 \[all_outputs\]"
edit run/func.sdc {^(create_clock -name core_clk .*)\[concat .*\]$} {\1[get_pins u_pll/CLKOUT]}
append_line run/common.tcl "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs\]"

# core_clk made a generated clock in the shipped constraints
foreach name {func.sdc common.tcl} {
  file copy [file join $good $name] [file join $bad constraints $name]
}
edit constraints/func.sdc {^create_clock -name core_clk .*$} \
  {create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 8 [get_pins u_pll/CLKOUT]}
