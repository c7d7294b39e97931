CI time on a clean clone
========================

``make ci`` ran over its 20-minute aim on a clean clone with an empty home folder: 20.6 minutes at commit cbdbf94 and 23.0 minutes at commit 6ea377d. File times in the build folder of the second run showed where the time went. The bench, mutant and coverage checks took 10.7 minutes with the two levels one after the other (the cluster's mutants alone about 10 minutes), and the layout steps after them (the slice through global placement and on to its views, the equivalence proof, the flow's fault checks, the early sign-off of both levels and the floorplan check) took about 8.5 minutes. The two halves read none of each other's outputs.

The bench checks of the two levels were first run side by side (commit 9ff36fa), and then the whole bench side was run beside the layout side (commit b51f9d4). Each side stops at its first failing step, and the step fails unless both sides leave an exit status of 0. Both were seen to fail with a bad check name on the bench side and with a missing step on the layout side.

.. list-table::
   :header-rows: 1

   * - Commit
     - Arrangement
     - Wall time
     - Peak memory in use
     - Result
   * - 6ea377d
     - every step one after the other
     - 23.0 min
     - about 15 GB (``r11_bench_ci``)
     - 8 passed
   * - 9ff36fa
     - the two levels' bench checks side by side
     - 20.0 min
     - 28.0 GB
     - 8 passed
   * - b51f9d4
     - bench checks beside the layout steps
     - 12.1 min
     - 29.9 GB
     - 8 passed

Peak memory of the last two rows is the machine's memory in use, sampled every 5 seconds, and the machine has 47 GB. Each run was a fresh clone with the machine to itself.
