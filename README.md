# Eupheme-GCE

Eupheme-GCE is one garbling cluster of a two-party computation accelerator. It garbles boolean circuits with the three-halves scheme: XOR and NOT gates are free, and an AND gate costs six Keccak-p[1600,12] hash calls and yields an output label and a 192-bit ciphertext with five control bits. Eight identical slices (`gce_slice`, a hardened partition with four 256x128 SRAMs and two hash engines each) sit under a top (`gce_cluster`) that steers descriptors, exchanges labels between slices, merges the garbled records and holds the AHB-Lite registers. The design is built in ASAP7 for 1.0625 GHz at SS, 0.63 V and 100 C.

![Routed slice](runs/slice_small.png)

The routed slice: the hash engines in the band along the spine edge (top), the four SRAMs in a row on the far edge (bottom), all pins on the spine edge. The routed cluster is in `runs/cluster_routed.png`, and the IR maps of both levels at the power-virus load are `runs/ir_*.png`.

Both levels are **signed off**: `make signoff`, run on clean checkouts of commit 6ce0f95 and of commit 00a565a, rebuilt both levels to GDS and the sign-off command ended SIGNOFF PASS on the slice and on the cluster, in both modes at both corners, with the static IR limits met under the power-virus load, and the project's own checks of flat timing, skew, clock-cell IR, keep-out, SLVT share, utilization, SRAM power, scan and reset passed on the same layouts (`runs/r13_make_signoff.rst`, 87 to 90 minutes a run). The same figures came first from whole runs on each level (`runs/r10_slice_pass.rst`, `runs/r12_cluster_pass.rst`). The RTL is frozen at commit 27af859 with the outlines below.

## Targets

Layouts are those of commit a13f979 (the cluster) and 9d242b2 (the slice, unchanged since), signed off with the RTL of commit 27af859, in the runs named in the last column (records in `runs/`). The runs of `r13_make_signoff` rebuilt them from clean checkouts of commits 6ce0f95 and 00a565a and gave every figure of the sign-off command and the own checks again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes, slice | slack >= 0 at 941 ps | +21.5 ps | `r10_slice_pass` |
| Hold at FF, slice | slack >= 0 | +6.0 ps | `r10_slice_pass` |
| Setup at SS, both modes, cluster | slack >= 0 | +88.4 ps | `r12_cluster_pass` |
| Hold at FF, cluster | slack >= 0 | +9.1 ps | `r12_cluster_pass` |
| Flat timing across both levels | slack >= 0 | setup +44.5 ps at SS, hold +6.1 ps at FF | `r09_cluster_grid` |
| Clock skew across the hierarchy | 100 ps | 35.6 ps at SS over 87,754 registers | `r09_cluster_grid` |
| Clock-pin slew | 60 ps | 37.4 ps (slice), 23.7 ps (cluster) | `r10_slice_pass`, `r12_cluster_pass` |
| Static IR, slice | 0.6% | 0.49% (VDD), 0.58% (VSS) | `r10_slice_pass` |
| Static IR, cluster | 1.2% | 0.99% (VDD), 0.94% (VSS) | `r12_cluster_pass` |
| Static IR at clock cells, both levels | 1.6% | 1.483% (VDD), 1.458% (VSS) | `r09_cluster_grid` |
| Power at the workload | | 45.1 mW a slice, 378.8 mW the cluster | `r10_slice_pass`, `r12_cluster_pass` |
| SRAM power for IR | 3.0 mW each | 3.0000 mW each | `r10_slice_pass` |
| SLVT share | 28% of cells | 5.86% over the whole cluster | `r09_cluster_grid` |
| Slice utilization at the floorplan | 48% | 47.8% | `r10_slice_pass` |
| Global route overflow, router violations | 0 | 0 at both levels | `r09_cluster_grid`, `r10_slice_pass` |
| DRC and LVS | clean | clean at both levels | `r10_slice_pass`, `r12_cluster_pass` |
| AND gates per 1,000 cycles | >= 222 | 222.2 | `r12_cluster_pass` |
| Exchange latency | 7 cycles | 4 to 6 cycles in the bench, 6 on the routed legs | `r12_cluster_pass`, `r09_cluster_grid` |
| Power-virus bank occupancy | every bank busy (not reachable, see the specification) | 12.7% | `r12_cluster_pass` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `r11_bench_ci` |
| Mutants caught, both levels | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `r11_bench_ci` |
| Scan chains under 2,000 flip-flops | 2,000 | 54 chains, longest 1,897, all flushed intact | `r12_cluster_pass` |
| Outline | 1.6:1 | slice 158.976 x 172.260 um, cluster 681.912 x 426.870 um (1.597:1) | `r09_cluster_grid` |
| Cells, cluster | about 232,000 | 466,317 placed (8 x 51,965 and 50,597) | `r01_engines`, `r09_cluster_grid` |

## Status

Closed: the specification, interface and review table (`doc/`), the reference model (`model/`), the full RTL, frozen (`rtl/`), the self-checking testbench with the power-virus workload (`tb/`), both levels from RTL to GDS with their hand-off views (`make handoff`), a whole SIGNOFF PASS at each level, the project's own checks, and coverage and mutants in CI, which takes 12.1 minutes on a clean clone (`runs/r14_ci_time.rst`).

Open, and written down where they belong:

* The cluster holds about twice the plan's 232,000 cells. One engine a slice would bring it nearer, but would halve the AND rate below the locked goal of 222, so the slices keep two engines (`runs/r01_engines.rst`).
* Each level has six scan chains, not the plan's four, because four cannot hold about 9,800 flip-flops under 2,000 each (review item 3.4).
* Known limits of the function (parking entries bound the rate for wide masks, one random bit serves both dicing coefficients, a flood of INPUT labels to one bank can hold off a read) are in the specification's Known limits and three-halves sections.
* Two mutants survive, neither visible at the ports: slice 104 in the hash scheduler and, at the cluster, 98 in slice 5's bank-3 read request (`runs/r11_bench_ci.rst`).

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests, the unit benches, the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the slice flow through global placement with the equivalence check of its netlist, the early sign-off of both levels and the floorplan check. The bench checks run beside the layout steps, and they peak at about 30 GB together.

Other targets: `make model` (the reference model), `make final-slice gds-slice views-slice` (the slice to GDS and its views), `make route-cluster` (the cluster through its global-route check), `make final-cluster gds-cluster views-cluster` (the cluster to GDS and its views), `make handoff` (both levels' GDS, netlists, parasitics, LEF, Liberty and SDC in `build/handoff`), `make layout-checks sim-checks` (the project's own checks), and `make signoff` (every level to GDS, the sign-off command on each, then the own checks; 90 minutes on 8 threads).

The sign-off command `signoff`, installed on the machine, is the project's sign-off; its configurations are `signoff/gce_slice.toml` and `signoff/gce_cluster.toml`, with the specification's limits in `signoff/*.limits.toml`. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build folder `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | Python reference model and its self-tests |
| `rtl/`, `models/` | RTL, and the project's simulation model of the SRAM |
| `tb/`, `tests/cases/` | testbench, unit benches, and test inputs the project writes |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |
| `ci.mk`, `signoff.mk` | the CI steps and the full sign-off over both levels |
