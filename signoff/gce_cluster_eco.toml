# Eupheme-GCE garbling cluster with ECO 1, metal-only on the routed base
# The cluster's own configuration is restated here, since an included file cannot be overridden.
include = ["signoff/gce_cluster.limits.toml", "signoff/gce_cluster.$outline.bumps.toml"]
name = "gce_cluster_eco"
design = "designs/gce_cluster_eco.json"
patience = 3

# The outline built (make's OUTLINE, a row of flow/outlines.txt), whose bumps the run reads
[vars]
outline = "derivative"

# The patched RTL's netlist, and the ECO's layout
[files]
synth = "build/gce_cluster_eco/synth/synth.v"
def = "build/gce_cluster_eco/9_final.def"
gds = "build/gce_cluster_eco/9_final.gds"

# The routed base: cells, fill, ports, pins, outline and clock tree stay; M7 to M9 and their vias stay as they were
[frozen]
start = "build/gce_cluster/9_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9"]
reason = "ECO 1 rewires spare cells on the routed base, on M1 to M6 and their vias alone, since two nets that it reroutes already reach M6"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Scan enable at 0, functional paths
[[mode]]
name = "func"
sdc = ["constraints/gce_cluster_func.sdc"]

# Scan enable at 1, 10 ns shift clock on both clock ports
[[mode]]
name = "shift"
sdc = ["constraints/gce_cluster_shift.sdc"]

# Label banks inside every slice, simulated by the project's model
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
# The kit's view without its power groups (make sram-view), so that each bank counts the specification's 3 mW alone
lib = { typical = "build/kit/fakeram_256x128_timing.lib" }

# The hardened slice, with its views from the slice's own flow
[[macro]]
name = "gce_slice"
lef = "build/gce_slice/views/gce_slice.lef"
gds = "build/gce_slice/9_final.gds"
lib = { slow = "build/gce_slice/views/gce_slice_ss.lib", typical = "build/gce_slice/views/gce_slice_tt.lib", fast = "build/gce_slice/views/gce_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched by location after global placement"

# The fabric clock's only asynchronous inputs are its reset and the handshake from the core
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own reset synchronizer"

# The status flags cross one by one, since each is a level read on its own
[[crossing]]
scheme = "synchroniser"
from = ["core_status"]
reason = "STATUS bits, each an independent level flag with its own two-stage synchronizer"

# Configuration handshake: request, acknowledge and the written flag
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request", "u_cdc_handshake.acknowledge", "u_cdc_handshake.dirty"]
reason = "four-phase handshake of the configuration transfer, each signal through a two-stage synchronizer"

# Admission hold from the control register
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.hold"]
reason = "a level set by software, through a two-stage synchronizer"

# Configuration words held for the handshake
[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.holding_offset", "u_cdc_handshake.holding_tweak"]
to = ["u_cdc_handshake.config_high", "u_cdc_handshake.config_tweak"]
reason = "the fabric's holding register is stable from before the request rises until the acknowledge falls, and the core loads it when its synchronized request rises"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS bit 0 only tells sequential from non-sequential transfers, and a transfer is taken on bit 1"

[[allow]]
what = "unread_input"
names = [
  "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]",
  "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
  "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
  "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]",
  "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]",
  "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]",
  "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]",
]
reason = "descriptor bits 127:76 are reserved and ignored"

[power]
workload = "test=workload,seed=11"
