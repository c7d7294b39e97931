# Eupheme-GCE

Eupheme-GCE is one garbling cluster of a two-party computation accelerator. It garbles boolean circuits with the three-halves scheme: XOR and NOT gates are free, and an AND gate costs six Keccak-p[1600,12] hash calls and yields an output label and a 192-bit ciphertext with five control bits. Eight identical slices (`gce_slice`, a hardened partition with four 256x128 SRAMs and one hash engine each) sit under a top (`gce_cluster`) that steers descriptors, exchanges labels between slices, merges the garbled records and holds the AHB-Lite registers. The design is built in ASAP7 for 1.0625 GHz at SS, 0.63 V and 100 C.

![Routed cluster](runs/cluster_small.png)

The routed cluster: four slices in each row (drawn as their abstracts), the spine between them with descriptor steering at the west end, the exchange hub in the middle and the record merge at the east end, and the monitor's keep-out as the dark square in the spine's north half. The routed slice is in `runs/slice_routed.png`, and the IR maps of both levels at the power-virus load are `runs/ir_*.png`.

Release 1.0 of both levels is **signed off** at one engine a slice: `make release`, run on a clean checkout of commit 1542f30 with an empty build folder, rebuilt both levels to GDS, and the sign-off command in its release form ended SIGNOFF PASS on the slice and on the cluster, with nothing open, in both modes at both corners, with the static IR limits met under the power-virus load and the frozen outlines within their `die_area_um2` goals; the project's own checks passed on the same layouts, and the hand-off views read back within 0.002 ps of sign-off's timing (`runs/r19_release.rst`). The layouts are byte-identical to those first signed off at commit a6624fd (`runs/r16_signoff.rst`, `runs/r17_make_signoff.rst`). The RTL is frozen at commit a6624fd (unchanged since 3ea6397). See [Release 1.0](#release-10).

## Targets

The figures below come from the layouts of commit a6624fd, rebuilt unchanged at commit 1542f30, and the runs named in the last column (records in `runs/`). The release run `r19_release` gave the same figures as `r16_signoff`, where they were first recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes, slice | slack >= 0 at 941 ps | +27.1 ps | `r19_release` |
| Hold at FF, both modes, slice | slack >= 0 | +10.7 ps | `r19_release` |
| Setup at SS, both modes, cluster | slack >= 0 | +88.3 ps | `r19_release` |
| Hold at FF, both modes, cluster | slack >= 0 | +8.0 ps | `r19_release` |
| Flat timing across both levels | slack >= 0 | setup +49.1 ps at SS, hold +7.8 ps at FF | `r19_release` |
| Clock skew across the hierarchy | 100 ps | 30.9 ps at SS over 73,418 core registers | `r19_release` |
| Clock-pin slew | 60 ps | 39.8 ps (slice), 24.3 ps (cluster) | `r19_release` |
| Static IR, slice | 0.6% | 0.46% (VDD), 0.40% (VSS) | `r19_release` |
| Static IR, cluster | 1.2% | 0.89% (VDD), 0.95% (VSS) | `r19_release` |
| Static IR at clock cells, both levels | 1.6% | 1.356% (VDD), 1.218% (VSS) | `r19_release` |
| Power at the workload | | 33.9 mW a slice, 289.1 mW the cluster (estimates, SRAMs at 3 mW) | `r19_release` |
| SRAM power for IR | 3.0 mW each | 3.0000 mW each | `r19_release` |
| SLVT share | 28% of cells | 6.21% over the whole cluster | `r19_release` |
| Slice utilization at the floorplan | 48% | 47.7% | `r19_release` |
| Global route overflow, router violations | 0 | 0 overflow at both levels (`r15_one_engine`); 0 router violations, shorts and opens at both levels (`r19_release`) | `r15_one_engine`, `r19_release` |
| DRC and LVS | clean | clean at both levels | `r19_release` |
| AND gates per 1,000 cycles | >= 111 | 111.1 | `r19_release` |
| Exchange latency | 7 cycles | 4 to 6 cycles in the bench, 6 on the routed legs | `r19_release` |
| Power-virus bank occupancy | every bank busy (not reachable, see the specification) | 11.6%, with 2.38 exchange beats a cycle | `r19_release` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `r19_release` |
| Mutants caught, both levels | 85% of 30, 70% of 20 in control | 30 of 30 at both; 19 of 20 (slice), 20 of 20 (cluster) | `r19_release` |
| Scan chains under 2,000 flip-flops | 2,000 | 54 chains, longest 1,897, all flushed intact | `r19_release` |
| Die area, slice | at most 24,123 um2 | 24,122.6 um2 (149.904 x 160.920 um) | `r19_release` |
| Die area, cluster | at most 260,955 um2 | 260,954.8 um2 (645.624 x 404.190 um) | `r19_release` |
| Outline | 1.6:1 | slice 149.904 x 160.920 um, cluster 645.624 x 404.190 um (1.597:1) | `r19_release` |
| Cells, cluster | about 232,000 | 308,348 after synthesis, buffers and ties aside, 388,600 placed (8 x 42,514 and 48,488, without taps and fill) | `r19_release` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0` on main. Its RTL, constraints, flow, checks and sign-off configurations are those of commit 1542f30, on which the release run ran; the commits after it change only the documents and the run records. The layouts that it signs off are the ones built from commit 1542f30, and their final DEF files are byte-identical to those of commit a6624fd (`r16_signoff`, `r17_make_signoff`), at which the RTL was frozen.

The release run is `r19_release`: `make release` on a fresh clone of 1542f30 with an empty build folder on 8 threads, 108.6 minutes.

* SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults.
* SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults.
* Both runs used the command's release form (`--release`), with an empty pending list, so nothing stood open.
* The frozen outlines meet their `die_area_um2` goals: 24,122.6 um2 (at most 24,123) at the slice and 260,954.8 um2 (at most 260,955) at the cluster.
* Every own check passed on the same layouts (SLVT share, utilization, flat timing, skew, IR at the clock cells, keep-out and bumps, SRAM power, exchange latency, scan flush of both levels, reset from X).
* The hand-off read back within 0.002 ps of sign-off's timing at every port endpoint of both levels, in both modes at SS, TT and FF (tolerance 2 ps), and its six fault cases were all caught.

Closed in release 1.0: the specification, interface and integration notes, the reference and ordering models, the frozen RTL at one engine, the testbench with the power-virus workload, both levels from RTL to GDS, the sign-off of both levels in both modes at both corners with the IR limits met under the power-virus load, the project's own checks, and the hand-off views with their read-back.

Open in release 1.0, each with its reason (see Status for where each is written down):

* Cells: 388,600 as placed against the plan's estimate of about 232,000. One engine a slice is the smallest size that the requirements allow, and nothing was padded or cut.
* Scan: six chains a level rather than the plan's four, since four chains of a slice would hold 1,998 flip-flops each and the top needs five on `core_clk`. The cluster needs 108 tester channels as delivered; joining or compressing chains is the chip's choice (integration notes, Test).
* Function: the known limits (parking bound for masks wider than four slices, one random bit for both dicing coefficients, the read bound of 4n + 2 cycles).
* Bank occupancy: 11.6% at the power virus, since a port that admits one gate a cycle cannot keep every bank busy; every SRAM counts 3 mW for IR.
* Mutants: slice mutant 104 in the hash scheduler survives and is equivalent (design review, L5).
* Area: the slice's empty bands beside its SRAM row, about an eighth of its core, are left for an area-recovery job on a derivative outline (design review, N2), and the top has about 7% room below its planned 32,000 cells (N3).

To rebuild the hand-off from the committed files, check out `v1.0` and run `make release THREADS=8` from the project's root with an empty `build/` (about 110 minutes on 8 threads). It rebuilds both levels, signs them off, runs the own checks, and leaves the views, constraints, timing and IR reports and the read-back in `build/handoff`, as `doc/integration.rst` describes. `make signoff` followed by `make handoff` builds the same views without the release bars.

## Status

Closed: the specification, interface, ordering models and review table (`doc/`), the reference model (`model/`), the full RTL at one engine, frozen (`rtl/`), the self-checking testbench with the power-virus workload (`tb/`), the Murphi models of the ordering rules (`make model`), both levels from RTL to GDS with their hand-off views, timing and IR reports and the read-back of the hand-off constraints (`make handoff`), a whole SIGNOFF PASS at each level in the sign-off command's release form with the frozen outlines in the limits, the project's own checks, and release 1.0 (`make release`, `r19_release`).

Open, and written down where they belong:

* The cluster holds about 388,600 cells as placed against the plan's estimate of 232,000, at the smaller of the two engine counts that the requirements allow. Nothing was added or removed to approach the estimate (specification, Size).
* Each level has six scan chains, not the plan's four, because four chains of a slice would hold 1,998 flip-flops each and the top needs five on `core_clk` (specification, Test).
* Known limits of the function (parking entries bound the AND rate for masks wider than four slices, one random bit serves both dicing coefficients, a read waits up to 4n + 2 cycles behind landing writes) are in the specification's Known limits and three-halves sections.
* One mutant survives at the slice, 104 in the hash scheduler, which is equivalent (the argument is in the design review, L5).
* The plan's "every bank busy each cycle" cannot be reached through a port that admits one gate a cycle. The power virus reaches 11.6% bank occupancy, and every SRAM counts 3 mW for IR.
* The slice leaves bands beside its SRAM row empty, about an eighth of its core, which a later area-recovery job on a derivative outline can take back; the outline of release 1.0 is frozen in the limits (design review, N2).
* The top has about 7% room below its planned 32,000 cells; a later change at the top states its count first (design review, N3).

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-tests and their faults, the unit benches (the hash engine, the slice smoke bench and the slice order bench), the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the slice flow through global placement with the equivalence check of its netlist, the early sign-off of both levels and the floorplan check. The bench checks run beside the layout steps, and a clean clone of commit e543c09 with an empty home folder passed in 10.7 minutes (`r19_release`).

Other targets: `make model` (the Murphi models of the ordering rules, which need Rumur; outside CI), `make model-selftest` (the reference model's self-tests), `make sizes-slice` (the slice's cells by unit), `make final-slice gds-slice views-slice` (the slice to GDS and its views), `make route-cluster` (the cluster through its global-route check), `make final-cluster gds-cluster views-cluster` (the cluster to GDS and its views), `make handoff` (both levels' GDS, netlists, parasitics, LEF, Liberty and resolved SDC, timing and IR reports, and the read-back, in `build/handoff`), `make layout-checks sim-checks` (the project's own checks), `make signoff` (every level to GDS, the sign-off command on each, then the own checks; 66 minutes on 8 threads), and `make release` (what `make signoff` runs, with the sign-off command's release bars, then `make handoff` and `make handoff-faults` on the same build; 109 minutes on 8 threads, `r19_release`).

The sign-off command `signoff`, installed on the machine, is the project's sign-off and a tool the project needs; its configurations are `signoff/gce_slice.toml` and `signoff/gce_cluster.toml`, with the specification's limits in `signoff/*.limits.toml`. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build folder `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, ordering models, integration notes, design review |
| `model/` | Python reference model and its self-tests, Murphi ordering models |
| `rtl/`, `models/` | RTL, and the project's simulation model of the SRAM |
| `tb/`, `tests/cases/` | testbench, unit benches, and test inputs the project writes |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and level, hand-off scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |
| `ci.mk`, `signoff.mk` | the CI steps and the full sign-off over both levels |
