# Eupheme-GCE garbling cluster: the specification's limits for the top level
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; ceiling at twice that
cells = 32000

[limits]
# 3% of the supply at 1.25 times the power-virus power is 2.4% at the workload's own power;
# clock buffers and gates have 2%, so 1.6%, and lie in every slice, so the cluster grid
# keeps 1.2% and leaves each slice 0.4% at its clock cells and 0.6% elsewhere
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# one core period bounds every crossing and asynchronous input
max_delay_ns = 0.941

# core clock, 1.0625 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# fabric clock, 500 MHz, asynchronous to the core clock
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# gate descriptors and input labels, west edge
[[timing.port]]
name = ["desc_*", "label_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

# random bits from the chip's DRBG, west edge
[[timing.port]]
name = ["rand_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.470]

# garbled records and output color bits, east edge; the network is a hop away
[[timing.port]]
name = ["rec_*", "color_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite on the fabric clock, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# test ports in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads of every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# cluster throughput at one engine a slice: eight AND gates every 72 core cycles
[[goal]]
figure = "bench_and_gates_per_kcycle"
min = 111

# outline fixed at RTL freeze: 645.624 x 404.190 um (1.6:1), eight slices with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 260955
