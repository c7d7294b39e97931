Release run from a clean checkout: PASS
=======================================

``make release`` ran on a fresh clone of commit 1542f30, which carries the locked limits with the ``die_area_um2`` goals, with an empty build folder, on 8 threads (``THREADS=8``). It rebuilt the slice from synthesis to GDS and its views and ran the sign-off command whole with ``--release`` on it, rebuilt the cluster on the slice's views and ran the command whole with ``--release`` on the cluster, ran the project's own layout, timing and simulation checks, then built the hand-off with its read-back and ran the hand-off fault cases, all on the same build. The pending list was empty, so nothing could stand open. The run took 108.6 minutes (slice 29.3, cluster 45.8, own checks 4.5, hand-off 28.2, faults 0.9). The slice's part shared the machine with a CI run of commit 75ade69 for its first 18 minutes.

Verdicts and summaries, as the target printed them::

   release: 1542f30, 8 threads, started 2026-12-26 14:54:44 UTC
   release: signoff-slice passed
   SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: signoff-cluster passed
   SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: own-checks passed
   release: handoff passed
   readback: PASS, tables in build/handoff
   release: handoff-faults passed
   handoff-faults: 6 caught, 0 missed
   release: 108 minutes
   release: PASS

Goals
-----

The goals check of each level's report (``build/signoff/NAME/report.json``, figures at full precision from its ``figures``)::

   gce_slice    PASS  goals  1 of 1 items passed
                die_area_um2: 24123 (at most 24123)          figure 24122.55168
   gce_cluster  PASS  goals  2 of 2 items passed
                bench_and_gates_per_kcycle: 111.1 (at least 111)
                die_area_um2: 2.6095e+05 (at most 2.6096e+05)  figure 260954.76456

So the slice measures 24,122.6 um2 against at most 24,123 and the cluster 260,954.8 um2 against at most 260,955. Each level's record check compared the run's figures with ``runs/signoff.csv`` and passed (22 of 22 at the slice, 23 of 23 at the cluster); the figures are those of ``r16_signoff``: slice setup +27.1 ps and hold +10.7 ps, cluster setup +88.3 ps and hold +8.0 ps, 33.9 mW a slice and 289.1 mW the cluster.

Layouts
-------

Both final DEF files are byte-identical to those of ``r16_signoff`` (and of ``r17_make_signoff``)::

   760e5d280c4e0f63c9209a32ddfab999  build/gce_slice/9_final.def
   b0495d4dbfca12cf6b63963250d3e81c  build/gce_cluster/9_final.def

The GDS files have the same records as those of ``r16_signoff``; they differ only in the date and time fields of the library and cell header records (159 records at the slice, 210 at the cluster), which the stream writer fills at writing.

Own checks
----------

Among the lines of the own checks::

   cluster with 8 slices: 24135 of 388600 cells are SLVT, 6.21% (limit 28%)
   build/gce_slice/1_floorplan.def: ... utilization 47.74%
   func SS setup slack 49.1 ps        func FF hold slack 7.8 ps
   shift SS setup slack 719.0 ps      shift FF hold slack 7.8 ps
   func SS core_clk: 73418 registers, arrival 439.1 ps ... to 470.0 ps, skew 30.9 ps (limit 100)
   slice VDD: worst drop 3.25 mV, 0.464% (share 0.6%)     slice VSS: 2.80 mV, 0.400%
   cluster VDD: worst drop 6.24 mV, 0.892% (share 1.2%)   cluster VSS: 6.66 mV, 0.951%
   VDD: worst slice clock cell ... 1.356% (limit 1.6%)
   VSS: worst slice clock cell ... 1.218% (limit 1.6%)
   keepout: PASS (0 cells and 0 shapes on M1 to M7 in the keep-out, 84 bumps, 42 VDD and 42 VSS)
   sram-power: PASS
   exchange latency: 6 cycles from the writer's output register to the first read (requirement 7)
   scan shift: 54 chains found, 73867 flops, longest 1897
   scan shift: PASS, 54 chains intact
   reset bench: PASS, every control output known for 64 core cycles after reset

Every own check passed: slvt-share, utilization, flat-timing, skew, ir-clock, keepout, sram-power, exchange-latency, flush-slice, flush-cluster and reset-x.

Hand-off
--------

Both sign-off reports said PASS on the very layout, view and constraint files in the build (6 files at the slice, 11 at the cluster). The read-back timed each level's netlist, parasitics and hand-off constraints in both modes at SS, TT and FF without any file of the sign-off tool, and every port endpoint agreed with sign-off's timing within 0.002 ps (tolerance 2 ps), for example::

   readback: gce_slice func SS setup: 2196 port endpoints, worst 27.079 ps against 27.079 ps, largest difference +0.001 ps
   readback: gce_slice func FF hold: 843 port endpoints, worst 11.944 ps against 11.944 ps, largest difference +0.001 ps
   readback: gce_cluster func SS setup: 1190 port endpoints, worst 88.266 ps against 88.266 ps, largest difference +0.001 ps
   readback: gce_cluster shift SS setup: 1194 port endpoints, worst 809.701 ps against 809.701 ps, largest difference -0.002 ps
   readback: gce_cluster func FF hold: 787 port endpoints, worst 13.816 ps against 13.816 ps, largest difference -0.001 ps
   readback: PASS, tables in build/handoff

The six fault cases (a port delay changed by 5 ps, a bump pin removed from the abstract, a reference arrival dropped, a layout file changed after sign-off, a missing IR line, a library without clock gates) were each stopped by their check with the expected complaint: ``handoff-faults: 6 caught, 0 missed``.

The IR summary of the hand-off gives, as in ``r18_handoff``, 1.695% (VDD) and 1.689% (VSS) over both levels at 1.25 times the workload's power against 3%.

CI
--

After the release notes, a clean clone of commit e543c09 with an empty home folder ran ``.ci/run`` alone on the machine to ``ci: 8 passed, 0 failed`` in 10.7 minutes (wall clock 10 min 45 s). An earlier clean clone of commit 75ade69 passed too, in 18.2 minutes, while it shared the machine with this release run's slice part.
