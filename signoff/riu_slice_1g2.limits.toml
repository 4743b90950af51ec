# Gregale-RIU slice, 1.2 GHz bin of release 2.0: the core clock at 0.833 ns; every other limit as in the
# 1.0 GHz bin
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# OUTLINE
# The slice die at 53% utilization of its core (124.2 x 178.2 um)
[[goal]]
figure = "die_area_um2"
max = 22140
