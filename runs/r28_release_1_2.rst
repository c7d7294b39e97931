Release 1.2 run from a fresh clone: PASS
=========================================

``make release THREADS=8`` ran on a fresh clone of commit 9f4cba6, main's head at the start, with an empty build folder under the cache folder, alone on the machine, from 13:29 to 15:57:28 UTC on 2026-12-27. Commit 9f4cba6 carries the record rows of all three configurations (``r25_second_base``, ``r26_eco1_second_base``), and no file that builds a layout or a configuration changed after those record runs: the final DEF files and netlists of the slice, the cluster and the cluster with ECO 1 came out byte-identical to the record runs' (MD5 below). The release target builds every layout in one make, runs the slice's sign-off alone on 12 cores, then the cluster's and the ECO's side by side on 6 cores each, then the own checks, the hand-off and the hand-off fault cases, all on the same build (``signoff.mk``). Nothing else heavy ran beside it; documents were written meanwhile.

Verdicts and summaries, as the target printed them::

   release: 9f4cba6, 8 threads, 6 cores a sign-off run, flags --release  -j 6, started 2026-12-27 13:29:09 UTC
   release: release-layouts started
   release: release-layouts passed
   release: release-slice started
   release: release-slice passed
   SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: release-cluster started
   release: release-eco started
   release: release-cluster passed
   SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: release-eco passed
   SIGNOFF PASS gce_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   release: own-checks started
   release: own-checks passed
   release: handoff started
   release: handoff passed
   readback: PASS, tables in build/handoff
   release: handoff-faults started
   release: handoff-faults passed
   handoff-faults: 6 caught, 0 missed
   release: 148 minutes
   release: PASS

Length and memory
-----------------

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Minutes
     - Peak memory in use
   * - every layout (slice, cluster, ECO 1, views, GDS), 8 threads
     - 13:29:09
     - 13:37:49
     - 8.7
     - 2.7 GB
   * - slice's sign-off, release form, 12 cores
     - 13:37:49
     - 14:04:30
     - 26.7
     - 24.7 GB
   * - cluster's and ECO's sign-off side by side, release form, 6 cores each
     - 14:04:30
     - 15:24:18
     - 79.8 (cluster 78.2)
     - 42.7 GB (at 14:16)
   * - own checks (layout, timing, simulation, ECO)
     - 15:24:18
     - 15:31:25
     - 7.1
     - 5.5 GB
   * - hand-off and its read-back
     - 15:31:25
     - 15:56:33
     - 25.1
     - 3.5 GB
   * - hand-off fault cases
     - 15:56:33
     - 15:57:28
     - 0.9
     - 1.9 GB
   * - whole run
     - 13:29:09
     - 15:57:28
     - 148.3 (2 h 28 min)
     - 42.7 GB

Memory in use is the machine's (``free``'s used column), sampled every 30 seconds into a file through the whole run; the machine has 47 GB. The peak, 42.7 GB, came eleven minutes into the cluster's and the ECO's runs side by side, and their memory stayed between 26 and 40 GB for the first 40 minutes, while both ran their bench, mutant, coverage and parasitic steps; their DRC, the longest step (4,683 s at the cluster, 4,777 s at the ECO), held about 26 GB. So two whole sign-off runs of the cluster's size fit at once with about 4 GB to spare, and a third run of any size beside them does not fit.

Sign-off in the release form
----------------------------

Each configuration ran whole with ``--release`` and nothing open or pending. The record check compared each run's figures with ``runs/signoff.csv`` (rows of ``r25_second_base`` and ``r26_eco1_second_base``) and passed: 22 of 22 at the slice, 23 of 23 at the cluster and 23 of 23 at the ECO. The levels check of the cluster and of the ECO read the slice's run of this release (``build/signoff/gce_slice/report.json says PASS``). Items of note::

   gce_slice        goals   die_area_um2: 21066 (at most 24123)
   gce_slice        drc     ran 258 rules (887 s); lvs: 0 shorts, 0 of 44963 nets open
   gce_cluster      goals   bench_and_gates_per_kcycle: 111.1 (at least 111); die_area_um2: 2.3247e+05 (at most 2.6096e+05)
   gce_cluster      drc     ran 258 rules (4,683 s); lvs: 0 shorts, 0 of 55226 nets open
   gce_cluster_eco  goals   cells_added, cells_removed, cells_moved, cells_resized: 0 (at most 0) each
   gce_cluster_eco  frozen  base_layers, ports, pins, pin_order, outline, clock_tree, layer/M7, layer/M8, layer/M9: 0 changes each
   gce_cluster_eco  drc     ran 258 rules (4,777 s); lvs: 0 shorts, 0 of 55229 nets open

Figures of the release run, from each report's figures: slice setup +21.553 ps and hold +10.846 ps, 34.228 mW; cluster setup +88.084 ps and hold +9.137 ps, 292.996 mW; the cluster with ECO 1 the same slacks and 292.995 mW.

Layouts
-------

The final DEF files and netlists match those of the record runs byte for byte::

   d8e4a21319c43547849006e21986d654  build/gce_slice/9_final.def
   fdd687c98a92fe89bb6d7af1a129c950  build/gce_cluster/9_final.def
   8894d7c3af9636a25da437280f3ed329  build/gce_cluster_eco/9_final.def
   b2db07c7611ed355d4108866eb2b65c7  build/gce_slice/9_final.v
   b46b9be3cd2e06cec082adafc6982335  build/gce_cluster/9_final.v
   4eb854233ac3e2a5610bb34a5cd3b3b7  build/gce_cluster_eco/9_final.v

Own checks
----------

``make own-checks`` (layout checks, simulation checks and the ECO's checks) passed on the release build. Among its lines::

   slice: 2413 of 43156 cells are SLVT, 5.59% (limit 28%)
   cluster with 8 slices: 23084 of 397300 cells are SLVT, 5.81% (limit 28%)
   build/gce_slice/1_floorplan.def: outline 140.832 x 149.580 um, stated 140.832 x 149.580 um ... utilization 54.89%
   build/gce_slice/9_final.def: ... utilization 62.53%
   build/gce_cluster/9_final.def: outline 609.336 x 381.510 um, stated 609.336 x 381.510 um
   func SS setup slack 56.7 ps        func FF hold slack 9.3 ps
   shift SS setup slack 740.3 ps      shift FF hold slack 9.3 ps
   func SS core_clk: 73418 registers, arrival 406.7 ps ... to 437.3 ps ..., skew 30.7 ps (limit 100)
   slice VDD: worst drop 2.85 mV, 0.407% (share 0.6%)       slice VSS: worst drop 2.40 mV, 0.342%
   cluster VDD: worst drop 5.56 mV, 0.794% (share 1.2%)     cluster VSS: worst drop 5.04 mV, 0.720%
   VDD: worst slice clock cell clkbuf_3_5__f__08508_ drops 2.85 mV itself; with the cluster's 5.56 mV at u_slice_7, 1.201% (limit 1.6%)
   VSS: worst slice clock cell clkbuf_leaf_55__08508_ drops 2.40 mV itself; with the cluster's 5.04 mV at u_slice_4, 1.062% (limit 1.6%)
   0 cells overlap the keep-out; 0 shapes on M1 to M7 enter the keep-out; 84 bumps, 42 VDD and 42 VSS
   exchange latency: 6 cycles from the writer's output register to the first read (requirement 7)
   gce_slice: 1168 rows, every site under M1 and M2 rails along both edges
   gce_cluster: 395 rows, every site under M1 and M2 rails along both edges
   gce_slice: 1204 spare cells in 86 groups, 0 named by the ECO's plan; 0 inputs off their group's tie nets, 0 outputs connected
   gce_slice: 43156 logic cells, the farthest u_wire_table.written[732]$_SDFFE_PP0P_ at 18.0 um from a group, stated at most 18.0 um
   gce_cluster: 1260 spare cells in 90 groups, 0 named by the ECO's plan; 0 inputs off their group's tie nets, 0 outputs connected
   gce_cluster: 52052 logic cells, the farthest landed_tag_seen[41]$_DFF_P_ at 45.9 um from a group, stated at most 47.0 um
   scan shift: 6 chains found, 7992 flops, longest 1332; PASS, 6 chains intact
   scan shift: 54 chains found, 73867 flops, longest 1897; PASS, 54 chains intact
   reset bench: PASS, every control output known for 64 core cycles after reset
   (ECO) gce_cluster: 1260 spare cells in 90 groups, 3 named by the ECO's plan; 0 inputs off their group's tie nets, 0 outputs connected
   (ECO) func SS setup slack 56.7 ps, func FF hold slack 9.3 ps; skew 30.7 ps; ir-clock 1.201% and 1.062%

Every own check passed: slvt-share, utilization, flat-timing, skew, ir-clock, keepout, sram-power, exchange-latency, row-rails and spares on the base; flush-slice, flush-cluster and reset-x; and the ECO's spares (with its plan), flat-timing, skew, ir-clock and keepout on the ECO's layout.

Hand-off
--------

``make handoff`` built the hand-off of the slice from its base and of the cluster from ECO 1's layout and sign-off run (``build/handoff``): GDS, netlist, parasitics at SS, TT and FF, abstract, Liberty views a corner each, resolved constraints of both modes at each corner, each level's sign-off summary, the IR summary and each level's spare list. Both sign-off reports said PASS on the very files in the build. The read-back timed each level's netlist, parasitics and hand-off constraints in both modes at SS, TT and FF without any file of the sign-off tool, and every port endpoint agreed with sign-off's timing within 0.008 ps (tolerance 2 ps)::

   readback: gce_slice against build/signoff/gce_slice, verdict PASS
   readback: gce_slice func SS setup: 2196 port endpoints, worst 21.553 ps against 21.553 ps, largest difference +0.001 ps
   readback: gce_slice func FF hold: 868 port endpoints, worst 11.626 ps against 11.627 ps, largest difference -0.001 ps
   readback: gce_slice shift TT setup: 2196 port endpoints, worst 6769.034 ps against 6769.034 ps, largest difference +0.008 ps
   readback: gce_cluster against build/signoff/gce_cluster_eco, verdict PASS
   readback: gce_cluster func SS setup: 1190 port endpoints, worst 99.372 ps against 99.371 ps, largest difference +0.001 ps
   readback: gce_cluster func FF hold: 772 port endpoints, worst 14.840 ps against 14.840 ps, largest difference -0.001 ps
   readback: gce_cluster shift SS setup: 1194 port endpoints, worst 806.331 ps against 806.331 ps, largest difference +0.001 ps
   readback: PASS, tables in build/handoff

The six fault cases (a port delay changed by 5 ps, a supply pin shape removed from the abstract, a reference arrival dropped, a layout file changed after sign-off, a missing IR line, a library without clock gates) were each stopped by their check: ``handoff-faults: 6 caught, 0 missed``.

The IR summary (``build/handoff/ir/summary.rst``) gives 1.201% (VDD) and 1.062% (VSS) over both levels at the workload, 1.501% and 1.328% at 1.25 times its power against 3%, and at the worst clock cell the same sums, 1.501% and 1.328% at 1.25 times against 2%; the cluster's own clock cells read 0.653% and 0.640% at 1.25 times.

The IR maps that the own checks drew from this run's sign-off are ``runs/ir_slice_vdd_1_2.png``, ``ir_slice_vss_1_2.png``, ``ir_cluster_vdd_1_2.png`` and ``ir_cluster_vss_1_2.png`` (blue no drop to red at each map's worst: 2.85 and 2.40 mV at the slice, 5.56 and 5.04 mV at the cluster, where each slice is drawn as one point at its drop and the keep-out is the white square in the spine).

Spare lists. The hand-off lists 1,204 spare cells of the slice and 1,260 of the cluster by type and place. As the release run wrote them (commit 9f4cba6), the cluster's list did not say which spares ECO 1 had taken, so a later change could have planned on ``spare_g007_nand20``, ``spare_g007_inv0`` or ``spare_g007_nor20``. Commit afbbe20 marks each spare free or used (used where its output is on a net), and the two lists were written again from the release build's final DEF files by their make rule alone: the slice's has 0 in use, the cluster's 3 in use, the three of ECO 1's plan. Nothing else of the hand-off depends on them.

Power at the workload
---------------------

``make power-breakdown`` read the power reports of this run's sign-off (``build/signoff/NAME/report.json``, ``power/instances.tsv`` and ``power/clocks.log``): the workload is ``test=workload,seed=11`` in mode func at TT, each instance's internal, switching and leakage power from the timer with the workload's activity on 100% of the pins (180,509 at the slice, 189,771 at the top). The groups are the sign-off's: the clock network is every instance with an output that carries a clock (clock buffers, inverters and clock gates), registers are the other sequential instances (scan flip-flops, the spare flip-flops included), label banks are the SRAMs, and the rest is combinational logic. The SRAMs' power is what the limits state, 3.0 mW each (``power.macro_mw``), plus 0.044 mW that the timer gives their pins; it has no kind. At the top each slice counts with the slice's own run, and the top's own cells are the rest. The step fails when its sums miss the report's totals by kind and by group by more than 0.5% of the level's power; its fault case, the slice's BUFx8 cells dropped from a copy of its table, failed on internal, switching and clock network.

.. include:: r28_power_breakdown.rst

Read from the table:

* Slice, 34.23 mW: the label banks' stated 12.0 mW are 35%; registers take 10.03 mW (29%), almost all internal power (8.99 mW), which the flip-flops draw on each clock edge whether their data change or not; the clock network takes 4.02 mW (11.8% of the slice, 18.1% of its power without the banks) in 474 buffers and 13 clock gates, two thirds of it switching on the tree's wires; combinational logic takes 8.13 mW (24%), mostly switching (5.13 mW). Leakage is 0.10 mW at TT.
* Top's own cells, 19.17 mW beside the slices' 273.82 mW: registers 8.10 mW (42%), the clock network 5.87 mW (30.6%) in 978 buffers and 52 clock gates, combinational logic 5.20 mW (27%). The clock network's share is larger than the slice's: the top's tree spans the whole die to reach the eight slices' clock pins and its own registers, while its logic switches less (5.20 mW in 42,261 cells, against the slice's 8.13 mW in 35,795). Leakage is 0.12 mW at TT.
* The cluster with ECO 1 is within 0.001 mW of the base in every group and in total (292.995 against 292.996 mW): the three rewired spares and ten rerouted nets move the workload's power by less than the table's last digit.

CI
--

After the release run, a clean clone of the release commit 99ce24f (tag ``v1.2``), with an empty home folder and ``CI=true``, ran ``.ci/run`` alone on the machine, from 15:59 to 16:12 UTC, to ``ci: 9 passed, 0 failed`` in 781 s (13.0 minutes), with the machine's memory in use sampled every 5 seconds::

   ci-bench: cluster exit status 0
   ci-bench: slice exit status 0
   ci-bench: eco exit status 0
   ci: bench checks exit status 0, layout steps exit status 0
   ci: 9 passed, 0 failed
   ci exit 0 after 781 s

Commit 6bc718b runs the bench checks in two lanes, the cluster's in one and the slice's and then the ECO's in the other, so that at most two bench runs go at once, where the ECO's had waited for both levels'. Each run's lock check is not applicable in a clean clone, which carries no lock folder beside it. The times of the bench runs, from their first check to their verdict:

.. list-table::
   :header-rows: 1

   * - Run
     - From
     - To
     - Seconds
     - Longest check
   * - slice (lane 2)
     - 16:00:04
     - 16:03:48
     - 224
     - mutants, 224 s from the run's start
   * - cluster (lane 1)
     - 16:00:04
     - 16:08:13
     - 489
     - mutants, 489 s from the run's start
   * - cluster with ECO 1 (lane 2)
     - 16:03:50
     - 16:12:01
     - 491
     - mutants, 491 s from the run's start

Memory in use peaked at 29.9 GB (16:02:11), with the slice's and the cluster's bench runs and the layout steps side by side; with the cluster's and the ECO's bench runs side by side it stayed under 18 GB. The ECO's lane, 717 s from its start, sets CI's length; the steps before the bench checks (model, unit benches, outline checks) took the first 63 s (the run began at 15:59:01). The landing of 9f4cba6, with the ECO's bench run after both levels', had taken 1,631 s, and the clean clone of 1ae88b6 1,930 s beside another run.
