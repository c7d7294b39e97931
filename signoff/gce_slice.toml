# Eupheme-GCE garbling slice, hardened partition
include = "signoff/gce_slice.limits.toml"
design = "designs/gce_slice.json"

[files]
synth = "build/gce_slice/synth/synth.v"
def = "build/gce_slice/9_final.def"
gds = "build/gce_slice/9_final.gds"

# Scan enable at 0, functional paths
[[mode]]
name = "func"
sdc = ["constraints/gce_slice_func.sdc"]

# Scan enable at 1, 10 ns shift clock
[[mode]]
name = "shift"
sdc = ["constraints/gce_slice_shift.sdc"]

# Label banks, the kit's SRAM, simulated by the project's model
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
# The kit's view without its power groups (make sram-view), so that each bank counts the specification's 3 mW alone
lib = { typical = "build/kit/fakeram_256x128_timing.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# Slice ports: 65% of the period outside the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

# Slice ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at the slice's edge, as at the cluster's ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
workload = "test=workload,seed=11"
