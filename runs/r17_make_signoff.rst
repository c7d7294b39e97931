Full sign-off from a clean checkout at one engine: PASS
=======================================================

``make signoff`` ran on a fresh clone of commit a6624fd with an empty build folder, on 8 threads. It rebuilt the slice from synthesis to GDS and its views, ran the sign-off command whole on it, rebuilt the cluster on the slice's views, ran the command whole on the cluster, and then ran the project's own layout, timing and simulation checks. The whole run took 65.9 minutes and ended with every part passed::

   signoff: signoff-slice passed
   SIGNOFF PASS gce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff-cluster passed
   SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own-checks passed

Both levels' record checks compared the run's figures with ``runs/signoff.csv`` (22 of 22 and 23 of 23 passed), and both final DEF files were byte-identical to those of ``r16_signoff``, so the signed-off layouts rebuild exactly from the committed files. The figures are those of ``r16_signoff``; the own checks printed, among their lines::

   cluster with 8 slices: 24135 of 388600 cells are SLVT, 6.21% (limit 28%)
   build/gce_slice/1_floorplan.def: ... utilization 47.74%
   func SS setup slack 49.1 ps        func FF hold slack 7.8 ps
   func SS core_clk: 73418 registers, arrival 439.1 ps ... to 470.0 ps, skew 30.9 ps (limit 100)
   VDD: worst slice clock cell clkbuf_leaf_60__08508_ drops 3.25 mV itself; with the cluster's 6.24 mV at u_slice_7, 1.356% (limit 1.6%)
   VSS: worst slice clock cell clkbuf_3_2__f__08508_ drops 2.80 mV itself; with the cluster's 5.72 mV at u_slice_4, 1.218% (limit 1.6%)
   exchange latency: 6 cycles from the writer's output register to the first read (requirement 7)
   scan shift: PASS, 54 chains intact
   reset bench: PASS, every control output known for 64 core cycles after reset

A first attempt on commit 35f071c was stopped before its slice sign-off ended, once the keep-out check had been seen to fail on the new outline (``r16_signoff``); the check was fixed in a6624fd and this run started afresh.

Beside this run, a clean clone of commit 19b107f with an empty home folder ran ``.ci/run`` to ``ci: 8 passed, 0 failed`` in 13.1 minutes.
