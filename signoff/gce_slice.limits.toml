# Eupheme-GCE garbling slice: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"

# planned 27,000 cells a slice; ceiling at twice that
cells = 54000

[limits]
# 3% of the supply at 1.25 times the power-virus power is 2.4% at the workload's own power,
# shared between the levels: 0.6% inside the slice, 1.2% in the cluster grid above it;
# clock buffers and gates have 1.6% over both levels, checked by the project's own script
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# each label bank counts exactly 3 mW, read every cycle
macro_mw = { fakeram_256x128 = 3.0 }

# core clock, 1.0625 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze: 149.904 x 160.920 um, 48% utilization at the first synthesis at one engine
[[goal]]
figure = "die_area_um2"
max = 24123
