# Hand-off views broken once for each rule of scripts/check_handoff.py.
# Every rule named below must be reported as failing. The constraints written
# to constraints/ must stop the preparation of the models' constraints, and
# the shift constraints in read/ must fail when read on the netlist.
# expect files
# expect gds
# expect gds_macros
# expect lef_ports
# expect lef_size
# expect lef_pins
# expect lef_obs
# expect lef_supplies
# expect liberty_ports/slow
# expect liberty_arcs/slow
# expect liberty_power/slow
# expect corners
# expect netlist_ports
# expect spef
# expect spef_nets
# expect sdc
# expect model_sdc
# expect sdc_read/shift
# expect pll_views
# expect pll_figures
# expect pin_map

set good $::env(BAD_INPUT)
set bad $::env(BAD_OUTPUT)
file mkdir [file join $bad run] [file join $bad constraints] [file join $bad read]
foreach name {tsu.gds tsu.lef tsu_slow.lib tsu_fast.lib tsu.v tsu_pg.v tsu.spef func.sdc shift.sdc common.tcl
              clock_pll.lef clock_pll.lib clock_pll.sv
              run/func.sdc run/common.tcl run/parasitics.txt run/read_func.txt run/read_shift.txt} {
  file copy [file join $good $name] [file join $bad $name]
}

proc read_file {path} {
  set channel [open $path]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
}

# a pattern of one line, or across lines when spanning is set
proc edit {name pattern replacement {spanning 0}} {
  set path [file join $::bad $name]
  set text [read_file $path]
  set options [expr {$spanning ? {-all} : {-all -line}}]
  if {[regsub {*}$options $pattern $text $replacement text] == 0} {
    error "$pattern not found in $name"
  }
  write_file $path $text
}

proc append_line {name line} {
  set channel [open [file join $::bad $name] a]
  puts $channel $line
  close $channel
}

# parasitics written as an empty file
close [open [file join $bad tsu.spef] w]

# one byte more in the layout, and the pll referenced by another name
set channel [open [file join $bad tsu.gds] a]
fconfigure $channel -translation binary
puts -nonewline $channel "\0"
close $channel
write_file [file join $bad tsu.gds] [string map {clock_pll clock_plx} [read_file [file join $bad tsu.gds]]]

# abstract without desc_valid and with the wrong height, disp_rst_n on M3,
# no obstruction on M7, and VDDA off its bump
edit tsu.lef {^  PIN desc_valid$} {  PIN desc_valid_unused}
edit tsu.lef {^(  SIZE \S+ BY )\S+ ;} {\1100.0 ;}
edit tsu.lef {(PIN disp_rst_n\n.*?LAYER )M4} {\1M3} 1
edit tsu.lef {\n    LAYER M7 ;\n     RECT [^\n]*} {} 1
edit tsu.lef {(PIN VDDA\n.*?LAYER )M9} {\1M8} 1

# fast model written with the slow corner's delays, as in one session with
# both corners loaded
file copy -force [file join $good tsu_slow.lib] [file join $bad tsu_fast.lib]

# slow model with a pin renamed, the core_clk arcs left without a port, and no power
edit tsu_slow.lib {pin\("scan_en"\)} {pin("scan_enable")}
edit tsu_slow.lib {related_pin : "ref_clk";} {related_pin : "core_clk";}
edit tsu_slow.lib {^\s*cell_leakage_power\s*:.*$} {}

# netlist that lost a port
edit tsu.v {^module tsu \(core_rst_n,} {module tsu (}

# constraints changed after shipping, and the models' constraints with a
# driving cell and with core_clk on u_pll/CLKOUT alone
append_line shift.sdc "set_load 8 \[all_outputs\]"
edit run/func.sdc {^(create_clock -name core_clk .*)\[concat .*\]$} {\1[get_pins u_pll/CLKOUT]}
append_line run/common.tcl "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \[all_inputs\]"

# the shift constraints reported a port that the netlist lacks
append_line run/read_shift.txt "problem \[WARNING STA-0366\] port 'scan_enable' not found."

# pll views with a hold figure off the datasheet and a model changed after delivery
edit clock_pll.lib {values \("50"\);} {values ("40");}
append_line clock_pll.sv "// changed"

# core_clk made a generated clock in the shipped constraints
foreach name {func.sdc common.tcl} {
  file copy [file join $good $name] [file join $bad constraints $name]
}
edit constraints/func.sdc {^create_clock -name core_clk .*$} \
  {create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 8 [get_pins u_pll/CLKOUT]}

# shift constraints that name a port the netlist lacks, read on the delivered netlist
foreach name {tsu.v tsu.spef tsu_slow.lib tsu_fast.lib} {
  file link -symbolic [file join $bad read $name] [file normalize [file join $good $name]]
}
foreach name {shift.sdc common.tcl} {
  file copy [file join $good $name] [file join $bad read $name]
}
append_line read/shift.sdc "set_input_delay 100 -clock scan_clk \[get_ports scan_enable\]"
