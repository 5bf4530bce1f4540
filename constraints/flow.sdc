# clocks
# core_clk is created at the pll output, which has no arc from REFCLK in its liberty view
create_clock -name core_clk -period 1017.25 [get_pins u_pll/CLKOUT]
create_clock -name ref_clk -period 8138.02 [get_ports ref_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode and scan_en are left free so that both modes are built and repaired at once, and
# scan_clk reaches the registers only through the clock muxes in place of the functional
# clocks, so the two sets never clock a register together
set_clock_groups -logically_exclusive -group {scan_clk} -group {core_clk ref_clk reg_clk}

# uncertainty
# the 30 ps of setup uncertainty include the 12 ps of output jitter of the pll on core_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the srams and the pll have a typical view only, so they take twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64 */clock_pll}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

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

# shift on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$scan_outside -max 3500 $test_inputs
set_input_delay {*}$scan_outside -min 0 $test_inputs
set_output_delay {*}$scan_outside -max 3500 [get_ports {scan_out*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out*}]
set shifted_inputs [concat $north_inputs $east_inputs $register_inputs]
set shifted_outputs [concat $north_outputs $east_outputs $register_outputs]
set_input_delay {*}$scan_outside -max 3500 -add_delay $shifted_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $shifted_inputs
set_output_delay {*}$scan_outside -max 3500 -add_delay $shifted_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $shifted_outputs

# asynchronous resets
# each reset pin sets its synchronizer at once and the release is retimed there,
# so the path is bounded to just under the clock period of that domain with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports {reg_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {reg_rst_n ref_rst_n}]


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
