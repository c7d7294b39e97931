# Eupheme-GCE

Eupheme-GCE is one garbling cluster of a two-party computation accelerator. It garbles boolean circuits with the three-halves scheme: XOR and NOT gates are free, and an AND gate costs six Keccak-p[1600,12] hash calls and yields an output label and a 192-bit ciphertext with five control bits. Eight identical slices (`gce_slice`, a hardened partition with four 256x128 SRAMs and one hash engine each) sit under a top (`gce_cluster`) that steers descriptors, exchanges labels between slices, merges the garbled records and holds the AHB-Lite registers. The design is built in ASAP7 for 1.0625 GHz at SS, 0.63 V and 100 C.

![Routed cluster](runs/cluster_routed_1_3.png)

The routed cluster of release 1.3: four slices in each row (drawn as their abstracts), the spine between them with descriptor steering at the west end, the exchange hub in the middle and the record merge at the east end, and the monitor's keep-out as the dark square in the spine's north half. The routed slice is in `runs/slice_routed_1_1.png`, with its two pairs of label banks on the south edge and the logic band between them, and the IR maps at the power-virus load are `runs/ir_slice_*_1_2.png` (the slice, unchanged since release 1.2) and `runs/ir_cluster_*_1_3.png`. Earlier releases' pictures carry their release in the name.

Release 1.3 is the cluster on a new base whose monitor keep-out holds the whole 20 x 20 um square at its stated place, with ECO 1 carried onto it; the slice, the RTL and the outline are release 1.2's. It is **released** (tag `v1.3`, on the commit that records its release run): `make release`, run on a fresh clone of commit d2919ad with an empty build folder, rebuilt every layout byte-identical to the record runs', and the sign-off command in its release form ended SIGNOFF PASS on the slice, the cluster and the cluster with ECO 1, with nothing open or pending, in both modes at both corners, with the static IR limits met under the power-virus load; the own checks passed on the same layouts, and the hand-off from ECO 1's layout read back within 0.008 ps of sign-off's timing (`r29_keepout_base`, `r30_release_1_3`). See [Release 1.3](#release-13). Release 1.2 (commit 99ce24f, tag `v1.2`), release 1.1 (commit d2e466d, tag `v1.1`) and release 1.0 (commit 5e85e21, tag `v1.0`) stay rebuildable from their commits. The RTL is frozen at commit a6624fd (unchanged since 3ea6397); ECO 1's RTL change is a patch on a copy.

## Targets

The figures below are those of the layouts of commit 8a0e764, the slice unchanged from release 1.2, the cluster on the keep-out base and the cluster with ECO 1, which is the one handed off. They come from the whole sign-off runs and the own checks of `r29_keepout_base`, and hold for the release run `r30_release_1_3`, whose layouts are byte-identical; where the cluster with ECO 1 differs from the base, both are given. Earlier releases' figures are in their sections and run records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes, slice | slack >= 0 at 941 ps | +21.6 ps | `r29_keepout_base` |
| Hold at FF, both modes, slice | slack >= 0 | +10.8 ps | `r29_keepout_base` |
| Setup at SS, both modes, cluster | slack >= 0 | +75.0 ps, with ECO 1 +76.2 ps | `r29_keepout_base` |
| Hold at FF, both modes, cluster | slack >= 0 | +7.8 ps | `r29_keepout_base` |
| Flat timing across both levels | slack >= 0 | setup +56.7 ps at SS, hold +5.9 ps at FF | `r29_keepout_base` |
| Clock skew across the hierarchy | 100 ps | 28.9 ps at SS over 73,418 core registers | `r29_keepout_base` |
| Static IR, slice | 0.6% | 0.407% (VDD), 0.342% (VSS) | `r29_keepout_base` |
| Static IR, cluster | 1.2% | 0.798% (VDD), 0.711% (VSS) | `r29_keepout_base` |
| Static IR at clock cells, both levels | 1.6% | 1.204% (VDD), 1.053% (VSS) | `r29_keepout_base` |
| Power at the workload | | 34.23 mW a slice, 291.8 mW the cluster (estimates, SRAMs at 3 mW) | `r29_keepout_base` |
| SRAM power for IR | 3.0 mW each | 3.0000 mW each | `r29_keepout_base` |
| SLVT share | 28% of cells | 5.39% over the whole cluster | `r29_keepout_base` |
| Slice utilization at the floorplan | the stated outline's band, 53 to 57% | 54.9% | `r29_keepout_base` |
| Global route overflow, router violations | 0 | 0 overflow and 0 router violations at both levels and in ECO 1's route | `r29_keepout_base` |
| DRC and LVS | clean | clean at both levels and with ECO 1 | `r29_keepout_base` |
| Monitor keep-out | 20 x 20 um, no cells and no routing below M8, no bump above | a 20.034 x 20.250 um box holding the whole square; 0 cells and 0 shapes on M1 to M7 inside, no bump above | `r29_keepout_base` |
| AND gates per 1,000 cycles | >= 111 | 111.1 | `r29_keepout_base` |
| Exchange latency | 7 cycles | 6 cycles for every pair, in the bench and on the routed legs | `r29_keepout_base` |
| Power-virus bank occupancy | every bank busy (not reachable, see the specification) | 11.6%, with 2.38 exchange beats a cycle | `r29_keepout_base` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `r29_keepout_base` |
| Mutants caught, both levels | 85% of 30, 70% of 20 in control | 30 of 30 at both; 19 of 20 (slice, survivor 104 equivalent), 20 of 20 (cluster) | `r29_keepout_base` |
| Scan chains under 2,000 flip-flops | 2,000 | 54 chains, longest 1,897, all flushed intact | `r29_keepout_base` |
| Die area, slice | at most 24,123 um2 (release 1.0's outline as a ceiling) | 21,065.7 um2 (140.832 x 149.580 um), the stated outline | `r29_keepout_base` |
| Die area, cluster | at most 260,955 um2 (release 1.0's outline as a ceiling) | 232,467.8 um2 (609.336 x 381.510 um), the stated outline | `r29_keepout_base` |
| Outline | 1.6:1 | cluster 609.336 x 381.510 um (1.597:1) | `r29_keepout_base` |
| Cells, cluster | about 232,000 | 308,339 after synthesis, buffers and ties aside; 395,317 placed (8 x 43,156 and 50,069, without taps, fill and spares) | `r29_keepout_base` |

## Release 1.3

Release 1.3 mends the cluster's monitor keep-out, which in release 1.2 was 20.034 x 19.980 um, short of the 20 x 20 um square. Each edge now rounds outward to the grid, and the keep-out is the box from (193.104, 198.720) to (213.138, 218.970) um, 20.034 x 20.250 um, which holds the whole square at its stated centre (203.112, 208.7775) um. The rail cut, the 85 rows that stop at it, the spare grid and the bump array follow from the box (specification, Derivative outline). The own keep-out and floorplan checks fail when the blockage does not contain the square or a side is shorter than 20 um, and their fault cases plant release 1.2's box.

* New base. The cluster is built again from its floorplan to GDS, with the RTL, outline, pins and flow settings of release 1.2. The slice is release 1.2's, its final DEF byte-identical.
* ECO 1 on the new base. The plan takes the same three spares of group `spare_g007`. Where the router leaves faults that further calls do not close, the held route releases the held nets beside them and routes them again with the changed nets (15 nets on this base, 25 routed in all). M7 to M9 and the cells stay as the base has them.

Release 1.3 is signed off on the layouts of commit 8a0e764 (`r29_keepout_base`). The slice's whole run went alone and passed its record check unchanged, and the cluster's and the ECO's whole runs went side by side with `--record`, which wrote their figures to `runs/signoff.csv`:

    SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gce_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gce_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks passed on the same build, on the base and on the ECO's layout, and the hand-off (the slice from its base, the cluster from ECO 1's layout, each with its spare list, the cluster's marking the three spares that ECO 1 uses) read back within 0.008 ps of sign-off's timing at every port endpoint in both modes at SS, TT and FF, with its six fault cases caught.

Release 1.3 is **released**. `make release THREADS=8` on a fresh clone of commit d2919ad, which carries the record rows, with an empty build folder, rebuilt every layout byte-identical to the record runs' and ended `release: PASS` in 142 minutes, with a memory peak of 42.9 GB of 47 (`r30_release_1_3`):

    SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gce_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    readback: PASS, tables in build/handoff
    handoff-faults: 6 caught, 0 missed

Each record check matched the record runs' figures (22 of 22, 23 of 23, 23 of 23), and every own check passed on the release build.

| Figure | Release 1.2 (`r28_release_1_2`) | Keep-out base (`r29_keepout_base`) | Keep-out base with ECO 1 (`r29_keepout_base`) |
|---|---|---|---|
| Keep-out box | 20.034 x 19.980 um, the square's north edge outside it | 20.034 x 20.250 um, holding the square | the base's |
| Rows split at the rail cut | 84 | 85 | the base's |
| The top's cells as placed, spares apart, and their area | 52,052, 7,383.2 um2 | 50,069, 7,198.5 um2 | the base's |
| Largest distance to a spare group, slice and top (stated 18.0 and 47.0 um) | 18.0 and 45.9 um | 18.0 and 45.5 um | the base's |
| Setup at SS, cluster | +88.1 ps | +75.0 ps | +76.2 ps |
| Hold at FF, cluster | +9.1 ps | +7.8 ps | +7.8 ps |
| IR, cluster, VDD and VSS (share 1.2%) | 0.794%, 0.720% | 0.798%, 0.711% | 0.798%, 0.711% |
| IR at the clock cells over both levels (limit 1.6%) | 1.201%, 1.062% | 1.204%, 1.053% | 1.204%, 1.053% |
| Flat timing, setup at SS and hold at FF | +56.7 ps, +9.3 ps | +56.7 ps, +5.9 ps | +56.7 ps, +5.9 ps |
| Skew at SS across the hierarchy | 30.7 ps | 28.9 ps | 28.9 ps |
| Power at the workload, cluster | 293.0 mW | 291.8 mW | 291.8 mW |
| ECO: cells added, removed, moved, resized | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| ECO: nets routed again | 10 | | 25 (10 changed, 15 released beside them); M7 to M9 frozen, 9 of 9 frozen items unchanged |

The slice's figures are release 1.2's at every row (setup +21.6 ps, hold +10.8 ps, IR 0.407% and 0.342%, 34.23 mW).

Power at the workload (`test=workload,seed=11`, mode func, TT), by group and kind, from the sign-off runs' power reports (`make power-breakdown`; the whole table is `runs/r29_power_breakdown.rst`). The label banks' power is the 3.0 mW that the limits state for each SRAM, plus what the timer gives their pins; each slice counts at the top with its own run, 34.23 mW. The cluster with ECO 1 equals the base in every group.

| Group | Slice, internal / switching / leakage (mW) | Slice total (mW) | Top's own cells, internal / switching / leakage (mW) | Top total (mW) |
|---|---|---|---|---|
| Registers | 8.994 / 1.011 / 0.022 | 10.03 (29.3%) | 7.688 / 0.395 / 0.029 | 8.11 (45.2%) |
| Clock network | 1.479 / 2.543 / 0.002 | 4.02 (11.8%); 474 buffers, 13 clock gates | 1.830 / 2.864 / 0.006 | 4.70 (26.2%); 774 buffers, 52 clock gates |
| Combinational logic | 2.927 / 5.131 / 0.075 | 8.13 (23.8%) | 1.483 / 3.578 / 0.065 | 5.13 (28.6%) |
| Label banks | 0.000 / 0.044 / 0.000, and 12.000 stated | 12.04 (35.2%) | none at the top | 0 |
| Level | 13.400 / 8.729 / 0.099, and 12.000 stated | 34.23 | 11.001 / 6.837 / 0.099 | 17.94, and 8 slices at 34.23: 291.8 |

Closed in release 1.3: the keep-out that holds the whole 20 x 20 um square, with both own checks holding it and their fault cases on release 1.2's box; the new base of the cluster and ECO 1 on it; the whole sign-off of the slice, the cluster and the cluster with ECO 1 in both modes at both corners with the IR limits met under the power-virus load; the own checks on the base and on the ECO's layout; the hand-off from ECO 1's layout with its read-back and fault cases.

Open after release 1.3, each with its reason:

* The slice's largest distance to a spare group is 18.0 um against the stated 18.0 um, at the check's tenth of a micron: the spare grid leaves no margin there, so a slice whose logic moves by a row could fail the check. The top's is 45.5 um against 47.0 um, just north of the keep-out.
* G1 (design review): the top's global route is clear only with M2 keeping 95% of its tracks for the router (was 90%), and its tightest area is 119% at the keep-out's north-east corner, where every route on M1 to M7 bends round the keep-out. A placement density screen in a ring round the keep-out, with the reserve back at 90%, is for the next base.
* G2 (design review): in the slice, the row cut around each bank (the taps' halo in the floorplan) and the grid's rail cut (the banks' macro grid halo) are the same 1 um written in two scripts, not one rectangle as at the top; `make row-rails` holds them together on this base. One rectangle per bank is for the next base.
* The cluster's hold at FF is +7.8 ps in sign-off and +5.9 ps in flat timing, against +9.1 and +9.3 ps on release 1.2's base, on a register-to-register scan path in the record merge; it meets the limit and was not repaired further.
* Release 1.1's open items stand: the second derivative outline at 60% was built only to global route, where 2 M2 edges stayed over, and its IR was not measured; the slice leaves a strip about 10 um wide empty along its east edge above its east banks; and release 1.0's open items below (cell count against the plan's estimate, six scan chains a level, the known limits of the function, one equivalent mutant at the slice, bank occupancy of the power virus, the top's room below its planned cells).

## Release 1.2

Release 1.2 puts spare cells into the base of both levels and carries one change order, ECO 1, through the routed cluster as a metal-only ECO. The RTL stays as frozen at a6624fd, and the outline, pins and bumps are release 1.1's.

* Spares. A flow step places spare groups after global placement and ahead of the clock tree (`SPARES=on`, the default from release 1.2). A group holds two NAND2, two NOR2, two inverters, an AOI21, an OAI21, an XOR2, a buffer, a scan flip-flop and a clock gate, with a tie-high and a tie-low cell. Every input is on the group's tie nets, the flip-flop's and the clock gate's clock pins included, which the timer then holds at a constant 0. The slice has 86 groups on a 12.96 um grid (16 in the engine band, which grows from 29.16 to 29.70 um to hold them), the top 90 groups on a 20.304 x 10.8 um grid over the spine's rows. The specification (Spare cells) gives the counts by type and the largest distance from a logic cell to its nearest group, and `make spares` holds each level's final DEF to them and to the tie rule.
* Rail cut. The top's rows stop where the power grid cuts their rails: one rectangle, the keep-out and a 1 um margin, gives both cuts, and the cluster's floorplan check and `make row-rails` fail when a row site stands where its rails are cut.
* Slice grid. A VSS and VDD strap pair stands just inside each slice row end beside a bank, where the 5.4 um strap pitch left up to 5 um of rail beyond the last strap.
* ECO 1. A read of `OFFSET_0` to `OFFSET_3` returns zero, bit 0 of `OFFSET_0` and a read in the cycle behind a write included (`doc/interface.rst`). The RTL and bench changes are `eco/rtl.patch` and `eco/tb.patch`, applied to a copy (`make eco-source`); the layout change is `make final-eco`, which rewires three spares of one group on M1 to M6 and their vias, with no cell added, removed, moved or resized, and `signoff/gce_cluster_eco.toml` signs it off with a frozen table on the base.

Release 1.2 is **released**: release commit 99ce24f, tag `v1.2`. `make release THREADS=8`, run alone on a fresh clone of commit 9f4cba6 with an empty build folder, rebuilt every layout, and the sign-off command in its release form ended SIGNOFF PASS on the slice, on the cluster and on the cluster with ECO 1, with nothing open or pending, each record check matching the figures of the record runs (`r25_second_base`, `r26_eco1_second_base`); the own checks passed on the same layouts, the hand-off (the slice from its base, the cluster from ECO 1's layout, each with its spare list) read back within 0.008 ps of sign-off's timing, and its six fault cases were caught. The run took 148 minutes, and the machine's memory in use peaked at 42.7 GB of 47 with the cluster's and the ECO's runs side by side (`r28_release_1_2`):

    SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gce_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

* The final DEF files and netlists of the release run are byte-identical to those of the record runs, so the figures below are both runs'.
* The first spare base's two faults are closed in the design (design review F1 to F4): every spare input, its clock pin included, is on its group's tie net, so `signoff/pending` is empty and no configuration names a spare; and the top's rows stop at the rail cut, which took the cluster's static IR from 2.36% and 2.54% to 0.794%, 0.720% against its 1.2% share.
* The first whole run of the second base failed the slice's 0.6% IR share (0.601% and 0.661%) at the hold buffers by bank 2's pin edge; the strap pairs at the banks' row ends took it to 0.407% and 0.342%.
* The hand-off's spare lists mark each spare free or used: the cluster's marks the three that ECO 1 took (`spare_g007_nand20`, `spare_g007_inv0`, `spare_g007_nor20`). The release run wrote them before that mark existed; they were written again from its final DEF files by their rule alone (`r28_release_1_2`).

| Figure | Release 1.1 (`r22_release_1_1`) | First spare base (`r23_spare_base`) | Second base (`r25_second_base`) | Second base with ECO 1 (`r26_eco1_second_base`) | Release 1.2 run (`r28_release_1_2`) |
|---|---|---|---|---|---|
| Die area, slice and cluster | 21,065.7 and 232,467.8 um2 | the same | the same | the same | the same |
| Spare groups, cells and area, slice | none | 86 groups, 1,204 cells, 142.9 um2 (2.1%) | 86 groups, 1,204 cells, 142.9 um2 (2.2%) | the base's | 86 groups, 1,204 cells, 142.9 um2 |
| Spare groups, cells and area, top | none | 90 groups, 1,260 cells, 149.6 um2 (2.0%) | 90 groups, 1,260 cells, 149.6 um2 (2.0%) | 90 groups, 3 spares in use | 90 groups, 1,260 cells, 149.6 um2; 3 in use with ECO 1 |
| Largest distance to a spare group, slice and top (stated 18.0 and 47.0 um) | | 17.9 and 46.5 um | 18.0 and 45.9 um | the base's | 18.0 and 45.9 um |
| Cells as placed, spares apart (slice, top's own) | 42,847, 52,247 | 44,590, 52,685 | 43,156, 52,052 | the base's | 43,156, 52,052 |
| Setup at SS, slice and cluster | +20.2 ps, +86.8 ps | +15.2 ps, +105.2 ps | +21.6 ps, +88.1 ps | +88.1 ps (the cluster) | +21.6 ps, +88.1 ps (ECO 1 +88.1 ps) |
| Hold at FF, slice and cluster | +10.5 ps, +8.4 ps | +10.6 ps, +7.0 ps | +10.8 ps, +9.1 ps | +9.1 ps (the cluster) | +10.8 ps, +9.1 ps (ECO 1 +9.1 ps) |
| IR, slice, VDD and VSS (share 0.6%) | 0.523%, 0.519% | 0.573%, 0.457% | 0.407%, 0.342% | the base's | 0.407%, 0.342% |
| IR, cluster, VDD and VSS (share 1.2%) | 0.876%, 0.718% | 2.361%, 2.537%, missed | 0.794%, 0.720% | 0.794%, 0.720% | 0.794%, 0.720%, base and ECO 1 |
| IR at the clock cells over both levels, VDD and VSS (limit 1.6%) | 1.304%, 1.226% | 2.361%, 2.537% at the cluster's buffer above the keep-out, missed | 1.201%, 1.062% | 1.201%, 1.062% | 1.201%, 1.062%, base and ECO 1 |
| Power at the workload, slice and cluster | 34.0 mW, 290.5 mW | 34.36 mW, 293.3 mW | 34.23 mW, 293.0 mW | 293.0 mW (the cluster) | 34.23 mW, 293.0 mW (ECO 1 293.0 mW) |
| Flat timing, setup at SS and hold at FF | +57.2 ps, +8.3 ps | +69.1 ps, +8.8 ps | +56.7 ps, +9.3 ps | +56.7 ps, +9.3 ps | +56.7 ps, +9.3 ps, base and ECO 1 |
| Skew at SS across the hierarchy | 44.6 ps | 29.9 ps | 30.7 ps | 30.7 ps | 30.7 ps |
| AND gates a thousand cycles | 111.1 | 111.1 | 111.1 | 111.1 | 111.1 |
| ECO: cells added, removed, moved, resized | | | | 0, 0, 0, 0 | 0, 0, 0, 0 |
| ECO: nets rerouted, layers changed | | | | 10 nets; M1 to M6 and V1 to V5 (11 masks), M7 to M9 frozen | ECO 1's layout of `r26` (byte-identical DEF); frozen 9 of 9 with 0 changes |

Power at the workload (`test=workload,seed=11`, mode func, TT), by group and kind, from the release run's sign-off power reports (`make power-breakdown`; the whole table, with the cells of each group, is `runs/r28_power_breakdown.rst`, and its reading is in `r28_release_1_2`). The label banks' power is the 3.0 mW that the limits state for each SRAM, plus what the timer gives their pins; each slice counts at the top with its own run, 34.23 mW.

| Group | Slice, internal / switching / leakage (mW) | Slice total (mW) | Top's own cells, internal / switching / leakage (mW) | Top total (mW) |
|---|---|---|---|---|
| Registers | 8.994 / 1.011 / 0.022 | 10.03 (29.3%) | 7.686 / 0.386 / 0.029 | 8.10 (42.2%) |
| Clock network | 1.479 / 2.543 / 0.002 | 4.02 (11.8%); 474 buffers, 13 clock gates | 2.735 / 3.127 / 0.008 | 5.87 (30.6%); 978 buffers, 52 clock gates |
| Combinational logic | 2.927 / 5.131 / 0.075 | 8.13 (23.8%) | 1.521 / 3.596 / 0.087 | 5.20 (27.1%) |
| Label banks | 0.000 / 0.044 / 0.000, and 12.000 stated | 12.04 (35.2%) | none at the top | 0 |
| Level | 13.400 / 8.729 / 0.099, and 12.000 stated | 34.23 | 11.942 / 7.109 / 0.124 | 19.17, and 8 slices at 34.23: 293.0 |

The cluster with ECO 1, the one handed off, is within 0.001 mW of the base in every group (292.995 mW).

Closed in release 1.2: the release run on a fresh clone, whole and alone (`r28_release_1_2`); CI within its 20 minutes on the release commit, 781 s with the ECO's bench checks in a lane of their own behind the slice's (design review F5); design review F1 to F4 (spare clock pins tied, no spare named in any configuration or pending row, the flow's constraint check passing over constant clock pins alone, the rows stopped at the rail cut), each with its fault case; the slice's strap pairs at the banks' row ends; the whole sign-off of both levels and of the ECO with `--record` and in the release form; the own checks of both layouts and of the ECO's, the scan flush of both levels and the reset from X included; the hand-off with each level's spare list, its read-back and its fault cases; the power breakdown of both levels.

Open after release 1.2, each with its reason:

* The slice's largest distance to a spare group is 18.0 um against the stated 18.0 um, at the check's tenth of a micron: the spare grid leaves no margin there, so a slice whose logic moves by a row could fail the check. The top's is 45.9 um against 47.0 um, beside the spine's north pin edge.
* G1 (design review): the top's global route is clear only with M2 keeping 95% of its tracks for the router (was 90%), and its tightest area is 117% beside the keep-out's north-east corner, where every route on M1 to M7 bends round the keep-out. A placement density screen in a ring round the keep-out, with the reserve back at 90%, is for the next base.
* G2 (design review): in the slice, the row cut around each bank (the taps' halo in the floorplan) and the grid's rail cut (the banks' macro grid halo) are the same 1 um written in two scripts, not one rectangle as at the top; `make row-rails` holds them together on this base. One rectangle per bank is for the next base.
* Release 1.1's open items stand: the second derivative outline at 60% was built only to global route, where 2 M2 edges stayed over, and its IR was not measured; the slice leaves a strip about 10 um wide empty along its east edge above its east banks; and release 1.0's open items below (cell count against the plan's estimate, six scan chains a level, the known limits of the function, one equivalent mutant at the slice, bank occupancy of the power virus, the top's room below its planned cells).

Release 1.1 stays rebuildable from its commit d2e466d (tag `v1.1`), which has no spares: check it out and run `make release THREADS=8` with an empty `build/`.

## Release 1.1

Release 1.1 is the derivative outline of both levels, with the RTL, the testbench and its test data of release 1.0. It takes back the empty bands beside the slice's bank row (design review N2): two banks stand at each end of the slice's south edge with their pins facing a logic band between the pairs, and the slice shrinks from 149.904 x 160.920 um to 140.832 x 149.580 um, the cluster from 645.624 x 404.190 um to 609.336 x 381.510 um, 10.9% less area at both levels. The outline is stated in `flow/outlines.txt` and in the specification (Derivative outline), the make setting `OUTLINE` picks it (`derivative`, the default; `release-1.0` builds release 1.0's outline with today's flow), and the own utilization and floorplan checks hold the layouts to it.

Its RTL, constraints, flow, checks and sign-off configurations are those of commit 6e2e739, on which the release run ran; the commits after it change the documents, the run records, the CI steps (`ci.mk`) and the outline of the flow's macro fault case (`flow/slice.mk`), none of which builds a layout. The release run is `r22_release_1_1`: `make release` on a fresh clone of 6e2e739 with an empty build folder on 8 threads, 104 minutes.

* SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults.
* SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults.
* Both runs used the command's release form (`--release`), with an empty pending list, so nothing stood open, and each level's record check matched the figures recorded in `r21_derivative_signoff` (22 of 22 and 23 of 23).
* Die area: 21,065.7 um2 at the slice and 232,467.8 um2 at the cluster, against release 1.0's 24,122.6 and 260,954.8 um2, which the locked `die_area_um2` goals keep as a ceiling (at most 24,123 and 260,955). The own utilization and floorplan checks hold both levels to the stated derivative outline.
* IR at the clock cells over both levels: 1.304% (VDD) and 1.226% (VSS) at the workload against 1.6%, 1.630% and 1.532% at 1.25 times its power against 2%.
* Every own check passed on the same layouts (SLVT share, utilization and outline, flat timing, skew, IR at the clock cells, keep-out and bumps, SRAM power, exchange latency, scan flush of both levels, reset from X).
* The hand-off read back within 0.002 ps of sign-off's timing at every port endpoint of both levels, in both modes at SS, TT and FF (tolerance 2 ps), and its six fault cases were all caught.
* Both final DEF files are byte-identical to those first signed off in `r21_derivative_signoff`.

The trial of the outline (`r20_derivative_trial`) tried three floorplans and placements on it: the split banks at release 1.0's placement density of 0.60 left 2 M2 edges over at the first global route, a sparser engine band 1, and a density of 0.55 outside the band none. The outline was then fixed and signed off whole (`r21_derivative_signoff`), and did not move. The IR at the clock cells came out at 1.304%, below release 1.0's 1.356%, where scaling release 1.0 by current density had given about 1.53%: the bump array moved with the keep-out, and the cluster's far corner is now nearer a VDD bump. No grid change was needed.

| Figure | Release 1.0 (`r19_release`) | Release 1.1 (`r22_release_1_1`) |
|---|---|---|
| Die area, slice | 24,122.6 um2 (149.904 x 160.920 um) | 21,065.7 um2 (140.832 x 149.580 um) |
| Die area, cluster | 260,954.8 um2 (645.624 x 404.190 um) | 232,467.8 um2 (609.336 x 381.510 um) |
| Slice utilization (cells and banks over the core): floorplan, routed | 47.7%, 53.6% | 54.9%, 61.6% |
| Cluster utilization (the top's cells and the slices over the die), routed | 76.7% | 75.7% |
| Cells as placed (slice, top's own, cluster) | 42,514, 48,488, 388,600 | 42,847, 52,247, 395,023 |
| Setup at SS, slice and cluster | +27.1 ps, +88.3 ps | +20.2 ps, +86.8 ps | +21.6 ps, +88.1 ps (ECO 1 +88.1 ps) |
| Hold at FF, slice and cluster | +10.7 ps, +8.0 ps | +10.5 ps, +8.4 ps | +10.8 ps, +9.1 ps (ECO 1 +9.1 ps) |
| Flat timing, setup at SS and hold at FF | +49.1 ps, +7.8 ps | +57.2 ps, +8.3 ps | +56.7 ps, +9.3 ps, base and ECO 1 |
| Skew at SS across the hierarchy | 30.9 ps | 44.6 ps | 30.7 ps |
| IR, slice, VDD and VSS (share 0.6%) | 0.464%, 0.400% | 0.523%, 0.519% | 0.407%, 0.342% |
| IR, cluster, VDD and VSS (share 1.2%) | 0.892%, 0.951% | 0.876%, 0.718% | 0.794%, 0.720%, base and ECO 1 |
| IR at the clock cells, VDD and VSS (limit 1.6%) | 1.356%, 1.218% | 1.304%, 1.226% |
| IR at the clock cells at 1.25 times the power (limit 2%) | 1.70%, 1.52% | 1.63%, 1.53% |
| IR over both levels at 1.0 and 1.25 times, worst net (limits 2.4% and 3%) | 1.36%, 1.70% | 1.40%, 1.75% |
| Bumps | 84 (42 VDD, 42 VSS) | 84 (42 VDD, 42 VSS) |
| Power at the workload, slice and cluster | 33.9 mW, 289.1 mW | 34.0 mW, 290.5 mW | 34.23 mW, 293.0 mW (ECO 1 293.0 mW) |
| SLVT share over the cluster | 6.21% | 4.90% |
| AND gates a thousand cycles | 111.1 | 111.1 | 111.1 |

The drops at 1.25 times the power are the measured static drops times 1.25, since a static drop is linear in the load current.

Closed in release 1.1: the derivative outline of both levels, stated and held by the own checks; the sign-off of both levels in both modes at both corners in the command's release form, with the IR limits met under the power-virus load; the own checks; the hand-off views with their read-back; design review N2 (closed with the figures above) and D1 to D3.

Open in release 1.1, each with its reason:

* The second derivative outline at 60% (slice 135.216 x 142.560 um, cluster 215,658 um2) was built only to global route, where it left 2 M2 edges over; its IR was not measured, so it was not tried for release 1.1. With 0.30% left at the clock cells on VDD at 54.9%, a placed IR run of both levels on it, with a grid change planned for its margin, is the next step.
* The slice leaves a strip about 10 um wide empty along its east edge above its east banks, since its pins end at x = 106.5 um (`r20_derivative_trial`).
* The open items of release 1.0 below stay as they were, apart from the area (N2), with the cluster at 395,023 cells as placed.

To rebuild release 1.1's hand-off from the committed files, run `make release THREADS=8` from the project's root on commit 6e2e739 or later, with an empty `build/` (about 105 minutes on 8 threads).

## Release 1.0

Release 1.0 is commit 5e85e21 on main, tagged `v1.0` (a tag does not travel with every copy, so the hash names it). Its RTL, constraints, flow, checks and sign-off configurations are those of commit 1542f30, on which the release run ran; the commits after it change only the documents and the run records. The layouts that it signs off are the ones built from commit 1542f30, and their final DEF files are byte-identical to those of commit a6624fd (`r16_signoff`, `r17_make_signoff`), at which the RTL was frozen.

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

To rebuild release 1.0's hand-off from the committed files, check out commit 5e85e21 (`v1.0`) and run `make release THREADS=8` from the project's root with an empty `build/` (about 110 minutes on 8 threads). It rebuilds both levels, signs them off, runs the own checks, and leaves the views, constraints, timing and IR reports and the read-back in `build/handoff`, as `doc/integration.rst` describes. `make signoff` followed by `make handoff` builds the same views without the release bars.

## Status

Closed: the specification, interface, ordering models and review table (`doc/`), the reference model (`model/`), the full RTL at one engine, frozen (`rtl/`), the self-checking testbench with the power-virus workload (`tb/`), the Murphi models of the ordering rules (`make model`), both levels from RTL to GDS with their hand-off views, timing and IR reports and the read-back of the hand-off constraints (`make handoff`), a whole SIGNOFF PASS at each level in the sign-off command's release form with the frozen outlines in the limits, the project's own checks, and release 1.0 (`make release`, `r19_release`), and release 1.1 on the derivative outline, which takes back the slice's empty bands beside its bank row (`r20_derivative_trial`, `r21_derivative_signoff`, `r22_release_1_1`). Release 1.2, with spare cells in both levels and ECO 1 on the routed cluster, is released: its release run on a fresh clone ended SIGNOFF PASS at all three configurations in the release form, with the own checks and the hand-off on the same build (`r25_second_base`, `r26_eco1_second_base`, `r28_release_1_2`), and the power breakdown of both levels is measured (`runs/r28_power_breakdown.rst`). Release 1.3, the cluster on the keep-out base with ECO 1, is released: its release run on a fresh clone ended SIGNOFF PASS at all three configurations in the release form, with the own checks and the hand-off on the same build (`r29_keepout_base`, `r30_release_1_3`).

Open, and written down where they belong:

* Release 1.3's open items, each with its reason, are in [Release 1.3](#release-13): the slice's largest spare distance at its stated figure, G1 (the top's M2 track reserve at 95%), G2 (the slice's row cut and rail cut in two scripts) and the cluster's smaller hold margin at FF.
* The cluster holds 395,317 cells as placed in release 1.3 (395,023 in release 1.1, 388,600 in release 1.0), spares apart, against the plan's estimate of 232,000, at the smaller of the two engine counts that the requirements allow. Nothing was added or removed to approach the estimate (specification, Size).
* Each level has six scan chains, not the plan's four, because four chains of a slice would hold 1,998 flip-flops each and the top needs five on `core_clk` (specification, Test).
* Known limits of the function (parking entries bound the AND rate for masks wider than four slices, one random bit serves both dicing coefficients, a read waits up to 4n + 2 cycles behind landing writes) are in the specification's Known limits and three-halves sections.
* One mutant survives at the slice, 104 in the hash scheduler, which is equivalent (the argument is in the design review, L5).
* The plan's "every bank busy each cycle" cannot be reached through a port that admits one gate a cycle. The power virus reaches 11.6% bank occupancy, and every SRAM counts 3 mW for IR.
* The second derivative outline at 60% was built only to global route, where 2 M2 edges stayed over, and its IR was not measured; it was not tried for release 1.1 (design review, D3; `r20_derivative_trial`). Release 1.1's slice still leaves a strip about 10 um wide empty along its east edge above its east banks. Release 1.0's empty bands beside the bank row are taken back (design review, N2).
* The top has about 7% room below its planned 32,000 cells; a later change at the top states its count first (design review, N3).

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-tests and their faults, the unit benches (the hash engine, the slice smoke bench and the slice order bench), the sign-off command's lock, design, bench, mutants and coverage checks at both levels, the slice flow through global placement with the equivalence check of its netlist, the early sign-off of both levels, the floorplan check, and the outline checks with their fault runs (the layouts one grid step off the stated outline and on release 1.0's, and the specification against the outline table), and the sign-off command's bench, mutants and coverage checks on the copy of the RTL and bench that ECO 1's patches make. It builds the default outline, the derivative of release 1.1, with the spares of release 1.2. The bench checks run beside the layout steps, in two lanes so that at most two bench runs go at once: the cluster's in one, the slice's and then the ECO's in the other. A clean clone of commit 63568ed with an empty home folder and `CI=true` passed in 1,094 s (18.2 minutes) beside the release run's own checks and hand-off, with a memory peak of 31.6 GB over both (`r30_release_1_3`); alone on the machine, release 1.2's commit 99ce24f had passed in 781 s, the ECO's lane, the slice's bench run and then the ECO's, the longest part (`r28_release_1_2`). The floorplan check's fault cases are the cluster one site wider, with the first spare base's rows, and with its keep-out a row short or a row low; the flow fault cases also cut a spare flip-flop's clock pin.

Other targets: `make model` (the Murphi models of the ordering rules, which need Rumur; outside CI), `make model-selftest` (the reference model's self-tests), `make sizes-slice` (the slice's cells by unit), `make final-slice gds-slice views-slice` (the slice to GDS and its views), `make route-cluster` (the cluster through its global-route check), `make final-cluster gds-cluster views-cluster` (the cluster to GDS and its views), `make handoff` (both levels' GDS, netlists, parasitics, LEF, Liberty and resolved SDC, timing and IR reports, and the read-back, in `build/handoff`), `make layout-checks sim-checks` (the project's own checks), `make spares` and `make row-rails` (the spare check and the rows against their rails), `make power-breakdown` (both levels' power at the workload by group and kind, from the sign-off runs' power reports), `make eco-source eco-bench` (ECO 1's patched copy and its bench), `make final-eco gds-eco` (ECO 1 on the routed cluster), `make signoff` (every level to GDS and ECO 1, the sign-off command on each, then the own checks), and `make release` (every layout, then the sign-off command's release form on the slice alone and on the cluster and the ECO side by side, then the own checks, `make handoff` and `make handoff-faults` on the same build; release 1.3's took 142 minutes on 8 threads, with a memory peak of 42.9 GB of 47, `r30_release_1_3`; the sign-off command refuses `--record` in its release form, so a new base's record comes from runs of their own, `make signoff-cluster SIGNOFF_FLAGS=--record`). Every layout target builds the outline that `OUTLINE` names in `flow/outlines.txt`: `derivative` by default, `release-1.0` for release 1.0's outline on today's flow.

The sign-off command `signoff`, installed on the machine, is the project's sign-off and a tool the project needs; its configurations are `signoff/gce_slice.toml`, `signoff/gce_cluster.toml` and `signoff/gce_cluster_eco.toml` (the cluster with ECO 1), with the specification's limits in `signoff/*.limits.toml`. The tools that run synthesis, layout, simulation and equivalence are listed in `tools/README.rst`. The build folder `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, ordering models, integration notes, design review |
| `model/` | Python reference model and its self-tests, Murphi ordering models |
| `rtl/`, `models/` | RTL, and the project's simulation model of the SRAM |
| `eco/` | ECO 1's patches to the RTL and the bench, and the make rules of its patched copy |
| `tb/`, `tests/cases/` | testbench, unit benches, and test inputs the project writes |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and level, the spare groups, ECO scripts, hand-off scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |
| `ci.mk`, `signoff.mk` | the CI steps and the full sign-off over both levels |
