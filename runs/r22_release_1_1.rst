Release 1.1 run from a clean checkout: PASS
==========================================

``make release`` ran on a fresh clone of commit 6e2e739, which builds the derivative outline by default (``OUTLINE=derivative``) and carries the figures of ``r21_derivative_signoff`` in ``runs/signoff.csv``, with an empty build folder, on 8 threads (``THREADS=8``). It rebuilt the slice from synthesis to GDS and its views and ran the sign-off command whole with ``--release`` on it, rebuilt the cluster on the slice's views and ran the command whole with ``--release`` on the cluster, ran the project's own layout, timing and simulation checks, then built the hand-off with its read-back and ran the hand-off fault cases, all on the same build. The pending list was empty, so nothing could stand open. The run took 104 minutes (slice 26.2, cluster 38.9, own checks 4.1, hand-off 34.1, faults 1.3). The hand-off part shared the machine with a CI run of commit b47468d.

Verdicts and summaries, as the target printed them::

   release: 6e2e739, 8 threads, started 2026-12-26 21:13:49 UTC
   release: signoff-slice started
   release: signoff-slice passed
   SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: signoff-cluster started
   release: signoff-cluster passed
   SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: own-checks started
   release: own-checks passed
   release: handoff started
   release: handoff passed
   readback: PASS, tables in build/handoff
   release: handoff-faults started
   release: handoff-faults passed
   handoff-faults: 6 caught, 0 missed
   release: 104 minutes
   release: PASS

Goals and record
----------------

The goals check of each level's report (``build/signoff/NAME/report.json``)::

   gce_slice    PASS  goals  1 of 1 items passed
                die_area_um2: 21066 (at most 24123)          figure 21065.65056
   gce_cluster  PASS  goals  2 of 2 items passed
                bench_and_gates_per_kcycle: 111.1 (at least 111)
                die_area_um2: 2.3247e+05 (at most 2.6096e+05)  figure 232467.77736

The locked goals hold release 1.0's outline as a ceiling; the derivative's own outline, 21,065.7 um2 and 232,467.8 um2, is held by the own utilization and floorplan checks (below). Each level's record check compared the run's figures with ``runs/signoff.csv``, recorded in ``r21_derivative_signoff``, and passed: 22 of 22 at the slice and 23 of 23 at the cluster. So the figures are those of ``r21``: slice setup +20.2 ps and hold +10.5 ps, cluster setup +86.8 ps and hold +8.4 ps, 34.0 mW a slice and 290.5 mW the cluster, IR 0.523% and 0.519% at the slice and 0.876% and 0.718% at the cluster.

Layouts
-------

Both final DEF files are byte-identical to those of ``r21_derivative_signoff``::

   a0fd5ab808d866c2d67823477e5d9998  build/gce_slice/9_final.def
   10419fa3e111297777f51920a53ff7a2  build/gce_cluster/9_final.def

The slice's GDS has the same size as ``r21``'s (75,531,182 bytes) and first differs at byte 18, in the header's date and time, which the stream writer fills at writing.

Own checks
----------

Among the lines of the own checks::

   cluster with 8 slices: 19375 of 395023 cells are SLVT, 4.90% (limit 28%)
   stated outline derivative: slice 140.832 x 149.580 um, cluster 609.336 x 381.510 um, slice at the floorplan 53 to 57%
   build/gce_slice/1_floorplan.def: outline 140.832 x 149.580 um, stated 140.832 x 149.580 um
   build/gce_slice/1_floorplan.def: ... utilization 54.89%
   build/gce_slice/9_final.def: ... utilization 61.62%
   build/gce_cluster/9_final.def: outline 609.336 x 381.510 um, stated 609.336 x 381.510 um
   func SS setup slack 57.2 ps        func FF hold slack 8.3 ps
   shift SS setup slack 754.1 ps      shift FF hold slack 8.3 ps
   func SS core_clk: 73418 registers, arrival 417.6 ps ... to 462.2 ps, skew 44.6 ps (limit 100)
   slice VDD: worst drop 3.66 mV, 0.523% (share 0.6%)     slice VSS: 3.64 mV, 0.519%
   cluster VDD: worst drop 6.13 mV, 0.876% (share 1.2%)   cluster VSS: 5.03 mV, 0.718%
   VDD: slice and cluster together 1.398% (limit 2.4%)
   VDD: worst slice clock cell clkbuf_leaf_195_core_clk drops 3.61 mV itself; with the cluster's 5.52 mV at u_slice_7, 1.304% (limit 1.6%)
   VSS: worst slice clock cell clkbuf_leaf_195_core_clk drops 3.58 mV itself; with the cluster's 5.00 mV at u_slice_4, 1.226% (limit 1.6%)
   exchange latency: 6 cycles from the writer's output register to the first read (requirement 7)
   scan shift: 54 chains found, 73867 flops, longest 1897
   scan shift: PASS, 54 chains intact
   reset bench: PASS, every control output known for 64 core cycles after reset

Every own check passed: slvt-share, utilization (with both levels' outlines against the stated ones), flat-timing, skew, ir-clock, keepout, sram-power, exchange-latency, flush-slice, flush-cluster and reset-x.

Hand-off
--------

Both sign-off reports said PASS on the very layout, view and constraint files in the build. The read-back timed each level's netlist, parasitics and hand-off constraints in both modes at SS, TT and FF without any file of the sign-off tool, and every port endpoint agreed with sign-off's timing within 0.002 ps (tolerance 2 ps), for example::

   readback: gce_slice func SS setup: 2196 port endpoints, worst 20.150 ps against 20.150 ps, largest difference +0.001 ps
   readback: gce_slice func FF hold: 837 port endpoints, worst 12.034 ps against 12.034 ps, largest difference +0.001 ps
   readback: gce_cluster func SS setup: 1190 port endpoints, worst 86.830 ps against 86.831 ps, largest difference +0.001 ps
   readback: gce_cluster shift SS setup: 1194 port endpoints, worst 819.276 ps against 819.276 ps, largest difference +0.002 ps
   readback: gce_cluster func FF hold: 784 port endpoints, worst 20.184 ps against 20.184 ps, largest difference +0.001 ps
   readback: PASS, tables in build/handoff

The six fault cases (a port delay changed by 5 ps, a bump pin removed from the abstract, a reference arrival dropped, a layout file changed after sign-off, a missing IR line, a library without clock gates) were each stopped by their check with the expected complaint: ``handoff-faults: 6 caught, 0 missed``.

The IR summary of the hand-off (``build/handoff/ir/summary.rst``) gives 1.398% (VDD) and 1.238% (VSS) over both levels at the workload, 1.747% and 1.547% at 1.25 times its power against 3%, and at the worst clock cell 1.304% and 1.226%, 1.630% and 1.532% at 1.25 times against 2%. The hand-off constraints fold in the clock arrival at the register nearest the mean: on ``core_clk`` 416.0 to 476.8 ps (early to late) at SS, 306.8 to 352.4 ps at TT and 248.0 to 282.6 ps at FF.

CI
--

After the release notes, a clean clone of commit df156e1 with an empty home folder ran ``.ci/run`` alone on the machine to ``ci: 9 passed, 0 failed`` in 14.0 minutes (839 s). Before them, a clean clone of commit b47468d, which adds the outline checks' fault runs to CI and changes documents only beside them, ran ``.ci/run`` with an empty home folder to ``ci: 9 passed, 0 failed`` in 12.9 minutes (772 s) while it shared the machine with this run's hand-off part. An earlier clean clone of commit 6d98eb4 failed twice while it shared the machine with this run's slice part: the flow's macro fault no longer stopped (its 100 um outline fits the split banks; commit d2063af narrows it to 80.352 um), and the cluster's bench compile was killed when the machine ran out of memory.
