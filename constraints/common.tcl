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

# asynchronous resets
# each reset pin sets its synchronizer at once and the release is retimed there,
# so the path is bounded to just under the clock period of that domain with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports {reg_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {reg_rst_n ref_rst_n}]
