kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ref_clk"]
period_ns = 8.13802
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# east: dispatch and completion links
[[timing.port]]
name = ["disp_*", "cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# north: descriptor intake and DMA command
[[timing.port]]
name = ["desc_*", "dma_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# south: register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clocks, resets and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# throughput and wake-up, from the bench's workload
[[goal]]
figure = "bench_tasks_per_cycle"
min = 0.43

[[goal]]
figure = "bench_max_wakeup_cycles"
max = 9

[[goal]]
figure = "bench_window_entries"
min = 24
max = 48

# outline at RTL freeze: 52% utilization, 1.6:1, die 258.768 x 161.730 um
[[goal]]
figure = "die_area_um2"
max = 41851
