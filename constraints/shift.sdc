# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name ref_clk -period 8138.02 [get_ports ref_clk]

# shift mode
# test_mode = 1 sets every clock mux to scan_clk, bypassing the pll, and holds the synchronized
# resets inactive, and scan_en = 1 makes the scan flops take SI and opens the clock gates
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the timer still passes ref_clk through the deselected input of the reference domain's
# and-or clock mux, so that arc is disabled and ref_clk reaches only the pll
set ref_mux [get_cells -hierarchical -filter "ref_name =~ AO22*" *ref_clk_mux*]
set_disable_timing -from A1 -to Y $ref_mux

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# every port shifts with scan_clk
set scan_outside [at_mean_arrival scan_clk]
set shifted_inputs [get_ports {desc_valid desc_carrier* desc_data* dma_ready disp_ready* cmpl_valid* cmpl_data* reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set shifted_outputs [get_ports {desc_ready* dma_valid dma_cmd* disp_valid* disp_data* disp_rst_n reg_ack reg_rdata* scan_out*}]
set_input_delay {*}$scan_outside -max 3500 $shifted_inputs
set_input_delay {*}$scan_outside -min 0 $shifted_inputs
set_output_delay {*}$scan_outside -max 3500 $shifted_outputs
set_output_delay {*}$scan_outside -min 0 $shifted_outputs

# pll configuration
# pll_ctrl shifts on scan_clk while the pll samples EN and FBDIV on ref_clk, and the pll
# output is unused in this mode, so these pins are only bounded to just under one ref_clk period
set_max_delay 8000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_pins {u_pll/EN u_pll/FBDIV*}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_pins {u_pll/EN u_pll/FBDIV*}]

# pll lock
# LOCK, launched on ref_clk by the pll's view, reaches only its two-flop synchronizer, which shifts on
# scan_clk here, so it is bounded to just under one ref_clk period with no hold check
set_max_delay 8000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks scan_clk]
