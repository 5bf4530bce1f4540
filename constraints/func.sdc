# clocks
# core_clk is created at the pll output, which has no arc from REFCLK in its liberty view
create_clock -name core_clk -period 1017.25 [get_pins u_pll/CLKOUT]
create_clock -name ref_clk -period 8138.02 [get_ports ref_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# functional mode
# test_mode = 0 sets every clock mux to its functional clock and frees the synchronized resets,
# and scan_en = 0 makes the scan flops take D and leaves the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# north interface
set core_outside [at_mean_arrival core_clk]
set north_inputs [get_ports {desc_valid desc_carrier* desc_data* dma_ready}]
set north_outputs [get_ports {desc_ready* dma_valid dma_cmd*}]
set_input_delay {*}$core_outside -max 460 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 410 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# east interface
set east_inputs [get_ports {disp_ready* cmpl_valid* cmpl_data*}]
set east_outputs [get_ports {disp_valid* disp_data* disp_rst_n}]
set_input_delay {*}$core_outside -max 660 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 660 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# register port
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 3500 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 3500 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan ports
# scan_in reaches only SI pins, which scan_en = 0 ignores in this mode, and scan_out only
# follows the last flop of a chain, so both are bounded instead of budgeted once the flow
# has stitched the chains (before that they carry no path)
if {[llength [get_pins -quiet -hierarchical */SI]]} {
  set_max_delay 3500 -ignore_clock_latency -from [get_ports {scan_in*}]
  set_false_path -hold -from [get_ports {scan_in*}]
  set_max_delay 3500 -ignore_clock_latency -to [get_ports {scan_out*}]
  set_false_path -hold -to [get_ports {scan_out*}]
}

# crossings between core_clk and reg_clk
# the enable mask, status and core_run handshakes hold their data stable until the request has
# passed a two-flop synchronizer, so each path is bounded to 1000 ps, just under one core_clk
# period, with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# crossings between reg_clk and ref_clk
# the pll control handshake holds its data stable the same way, and LOCK, launched on ref_clk
# by the pll's view, reaches only its two-flop synchronizer, so each path is
# bounded to 8000 ps, just under one ref_clk period, with no hold check
set_max_delay 8000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks ref_clk]
set_max_delay 8000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks reg_clk]
