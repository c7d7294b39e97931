Release 1.3 release run
=======================

``make release THREADS=8`` ran on a fresh clone of commit d2919ad, which carries the record rows of the keep-out base (``r29_keepout_base``), with an empty build folder under the cache folder, from 00:39:16 to 03:02 UTC on 2026-12-28. The release target builds every layout in one make, runs the slice's sign-off alone on 12 cores, then the cluster's and the ECO's side by side on 6 cores each, then the own checks, the hand-off and the hand-off fault cases, all on the same build. CI ran on a clean clone beside the own checks and the hand-off; nothing else ran beside the sign-off runs::

   release: d2919ad, 8 threads, 6 cores a sign-off run, flags --release -j 6, started 2026-12-28 00:39:16 UTC
   SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gce_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gce_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   readback: PASS, tables in build/handoff
   handoff-faults: 6 caught, 0 missed
   release: 142 minutes
   release: PASS

The record checks passed at all three configurations, 22 of 22, 23 of 23 and 23 of 23, and the lock comparison passed at each. The final DEF files and netlists are byte-identical to those of the record runs::

   d8e4a21319c43547849006e21986d654  build/gce_slice/9_final.def
   82d977d1918c14c3d117b3488bc359da  build/gce_cluster/9_final.def
   1f82fcfe6e261ac3fb1b169162df051d  build/gce_cluster_eco/9_final.def
   b2db07c7611ed355d4108866eb2b65c7  build/gce_slice/9_final.v
   3e9c91540b7c29c22fa442575ded0e59  build/gce_cluster/9_final.v
   47c210fd376163249ce5fcc1ecc5b308  build/gce_cluster_eco/9_final.v

So every figure of ``r29_keepout_base`` holds for this run. The slice's DEF and netlist are also release 1.2's (``r28_release_1_2``).

.. list-table:: Time by part
   :header-rows: 1

   * - Part
     - Minutes
   * - every layout (slice, cluster, ECO 1, views, GDS), 8 threads
     - 7.1
   * - slice sign-off, 12 cores
     - 14.2
   * - cluster and ECO sign-off side by side, 6 cores each
     - 79.6
   * - own checks (layout, timing, simulation, ECO), with CI beside
     - 10.5
   * - hand-off, with CI beside for its first 8 minutes
     - 30.4
   * - hand-off faults
     - 1.1
   * - whole run
     - 142

Memory in use, sampled every 30 seconds, peaked at 42.9 GB of 47 at 01:07, seven minutes into the cluster's and the ECO's runs side by side.

Every own check passed on the release build: slvt-share, utilization, flat-timing, skew, ir-clock, keepout, sram-power, exchange-latency, row-rails, power-breakdown and spares on the base; flush-slice, flush-cluster and reset-x; and the ECO's spares with its plan, flat-timing, skew, ir-clock, keepout, flush-cluster and reset-x on the ECO's layout and the patched copy. The hand-off (the slice from its base, the cluster from ECO 1's layout, each with its spare list, the cluster's marking ``spare_g007_inv0``, ``spare_g007_nand20`` and ``spare_g007_nor20`` as used) read back within 0.008 ps of sign-off's timing at all 24 port-endpoint rows, both modes at SS, TT and FF (tolerance 2 ps).

CI
--

A clean clone of commit 63568ed (main's head at the time, which adds documents and run records to d2919ad), with an empty home folder, no other environment than ``PATH`` and ``CI=true``, ran ``.ci/run`` from 02:20 to 02:39 UTC beside the release's own checks and hand-off::

   ci: bench checks exit status 0, layout steps exit status 0
   ci: 9 passed, 0 failed

It took 1,094 s (18.2 minutes), within CI's 20 minutes though not alone on the machine, and memory in use over both peaked at 31.6 GB. Its floorplan step caught all four of the cluster's floorplan fault cases, the keep-out a row short and a row low among them. Alone on the machine, release 1.2's CI had taken 781 s (``r28_release_1_2``); the run here was not repeated alone.

Not run: the 60% outline and every item that release 1.3 leaves open (README, Release 1.3).
