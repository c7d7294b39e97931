Full sign-off from a clean checkout: PASS
=========================================

``make signoff`` ran on a fresh clone of commit 6ce0f95 with an empty build folder, on 8 threads. It rebuilt the slice from synthesis to GDS and its views, ran the sign-off command whole on it, rebuilt the cluster on the slice's views, ran the command whole on the cluster, and then ran the project's own layout, timing and simulation checks. The whole run took 89.8 minutes and ended with every part passed::

   signoff: signoff-slice passed
   SIGNOFF PASS gce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff-cluster passed
   SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: own-checks passed

Both levels' record checks compared the run's figures with ``runs/signoff.csv`` (21 of 21 and 22 of 22 passed), so the layouts of ``r10_slice_pass`` and ``r12_cluster_pass`` were rebuilt exactly from the committed files. The figures below are this run's.

Report lines
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Cluster
   * - Setup slack at SS, ``func``
     - +21.5 ps
     - +88.4 ps
   * - Hold slack at FF, both modes
     - +6.0 ps
     - +9.1 ps
   * - Clock-pin slew
     - 37.4 ps
     - 23.7 ps
   * - Static IR, worst rail
     - 0.584% (4.09 mV)
     - 0.993% (6.95 mV)
   * - Power at the workload
     - 45.1 mW
     - 378.8 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 100%, 95%
     - 100%, 95%

The own checks printed, among their lines::

   cluster with 8 slices: 27337 of 466317 cells are SLVT, 5.86% (limit 28%)
   func SS setup slack 44.5 ps
   func FF hold slack 6.1 ps
   func SS core_clk: 87754 registers, ... skew 35.6 ps (limit 100)
   VDD: worst slice clock cell clkbuf_leaf_52__010300_ drops 3.43 mV itself; with the cluster's 6.95 mV at u_slice_0, 1.483% (limit 1.6%)
   VSS: worst slice clock cell clkbuf_3_5__f__010300_ drops 4.09 mV itself; with the cluster's 6.12 mV at u_slice_0, 1.458% (limit 1.6%)
   0 cells overlap the keep-out
   0 shapes on M1 to M7 enter the keep-out
   0 neighbouring bump pairs share a net
   exchange latency: 6 cycles from the writer's output register to the first read (requirement 7)
   scan shift: 54 chains found, 88203 flops, longest 1897
   reset bench: PASS, every control output known for 64 core cycles after reset

Every SRAM counted 3.0000 mW, and the slice's utilization at the floorplan was 47.8%.

A clean clone of the same commit, beside this run and with an empty home folder, ran ``.ci/run`` to ``ci: 8 passed, 0 failed`` in 27.4 minutes, against 20.6 minutes with the machine to itself (``r11_bench_ci``).

After this run the two levels' detailed-route, finish and GDS merge scripts became shared ones (commits 206fc21 and 24c484a). Rebuilt with them from this run's global routes, both levels' routed and final databases, DEF, netlists and parasitics were byte-identical to this run's, and both GDS files were identical in every cell, shape and instance (KLayout's layout comparison), differing only in their time stamps. The flow's fault checks of routing and GDS (``check-route-faults``, ``check-cluster-faults``) still caught every planted fault.

``make signoff`` then ran again on a fresh clone of commit 00a565a, which holds the shared scripts, beside a CI run for its first 16 minutes. It took 86.9 minutes and ended the same way: SIGNOFF PASS gce_slice (28 passed), SIGNOFF PASS gce_cluster (30 passed), own checks passed, with both record checks passing (21 of 21 and 22 of 22 items). Both levels' final DEF files were byte-identical to the first run's.
