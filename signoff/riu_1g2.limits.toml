# Gregale-RIU top, 1.2 GHz bin of release 2.0: the core clock at 0.833 ns and the link budgets as shares
# of it; throttle, which leaves for the tile's power manager, and every other limit as in the 1.0 GHz bin
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# SAMPLER LINK
# The neighbours run on the same clock, so link budgets keep their share of the period
[[timing.port]]
name = ["smp_valid", "smp_data", "smp_ready"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# OUTPUT LINKS
[[timing.port]]
name = ["edge_valid", "edge_data", "edge_last", "edge_ready", "uniq_valid", "uniq_data", "uniq_last", "uniq_ready"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# THROTTLE
[[timing.port]]
name = "throttle"
modes = ["func"]
output_ns = [0.0, 0.55]

# AHB-LITE
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT, ALARM AND THROTTLE HOLD
[[goal]]
figure = "bench_batch_cycles"
max = 5400

[[goal]]
figure = "bench_scatter_ids_per_cycle"
min = 3.5

[[goal]]
figure = "bench_max_alarm_cycles"
max = 3

[[goal]]
figure = "bench_throttle_release_cycles"
min = 258
max = 258

# OUTLINE
# The L-shaped die that four slices at 53% utilization give (bounding box of 532.44 x 355.05 um)
[[goal]]
figure = "die_area_um2"
max = 189100
