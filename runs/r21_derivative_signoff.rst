Derivative outline: whole sign-off of both levels
=================================================

The layouts of ``r20_derivative_trial``'s attempt d3, built on commit 0315143 with ``OUTLINE=derivative`` (slice on 8 threads, cluster on 4), were signed off whole at both levels, and the project's own checks ran on them. Commit 6e2e739 then made the derivative the default; it changes only how the flow's scripts receive the outline, and the rebuild of both levels from it gave the same final DEF files (checked by md5 sum, below).

Sign-off
--------

Both runs used ``--record``, which wrote their figures to ``runs/signoff.csv`` in place of release 1.0's, so the record check had nothing to compare (N/A); every other check ran. A first whole run of the slice, without ``--record``, failed only that check, on three figures that the outline changes (die area 21,066 against 24,123 um2, core area 19,830 against 22,798 um2, wire length 390,790 against 373,950 um)::

   SIGNOFF PASS gce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gce_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Cluster
     - Release 1.0 (``r19_release``)
   * - die area (um2)
     - 21,065.7 (goal at most 24,123)
     - 232,467.8 (goal at most 260,955)
     - 24,122.6 and 260,954.8
   * - setup slack at SS (ps)
     - +20.2
     - +86.8
     - +27.1 and +88.3
   * - hold slack at FF (ps)
     - +10.5
     - +8.4
     - +10.7 and +8.0
   * - power at the workload (mW)
     - 34.0
     - 290.5 (each slice at its run's 34.01 mW)
     - 33.9 and 289.1
   * - IR, VDD and VSS (%)
     - 0.523 and 0.519 (share 0.6)
     - 0.876 and 0.718 (share 1.2)
     - 0.464 and 0.400; 0.892 and 0.951
   * - cell area (um2)
     - 6,600.7
     - 7,368.6 (the top's own)
     - 6,590.3 and 7,065
   * - wire length (um)
     - 390,785
     - 1,054,300
     - 373,946 and 1,065,823
   * - AND gates a thousand cycles
     - 111.1
     - 111.1 (goal at least 111)
     - 111.1

The slice's run took about 25 minutes on 8 cores and the cluster's about 46 minutes on 12.

Own checks
----------

``make slvt-share utilization flat-timing skew exchange-latency keepout sim-checks sram-power ir-clock`` on the same build, all PASS:

* SLVT share: 4.77% of the slice's 42,847 cells, 5.79% of the top's 52,247, 4.90% of the cluster's 395,023 (limit 28%).
* Utilization and outline: the slice 54.89% at the floorplan (band 53 to 57%), 59.55% placed and 61.62% routed; both levels' outlines equal the stated ones.
* Flat timing of both levels: setup +57.2 ps at SS and hold +8.3 ps at FF in ``func``; in ``shift`` +754.1 ps and +8.3 ps.
* Skew over 73,418 core registers: 44.6 ps at SS, 21.4 ps at FF (limit 100 ps).
* Exchange latency: 6 cycles (requirement 7); the out leg has +160.5 ps, the in leg +125.9 ps.
* Keep-out and bumps: the keep-out from (193.104, 198.720) to (213.138, 218.700) um with no cell or M1 to M7 shape in it; 84 bumps, 42 of each net, in 12 columns and 7 rows at 50 um, no two neighbours on one net.
* Scan flush: the slice's 6 chains and the cluster's 54 intact; reset from X at both levels.
* SRAM power: each bank counts 3.0000 mW.
* IR at the clock cells: the slice's worst clock buffer (``clkbuf_leaf_195_core_clk``) drops 3.61 mV on VDD, and with the cluster's 5.52 mV at ``u_slice_7`` that is 1.304%; on VSS 1.226% (limit 1.6%). The cluster's own 912 clock cells see at most 0.553% and 0.613%. Over both levels the worst drop is 1.398% on VDD and 1.238% on VSS (limit 2.4%).

The fault runs of the outline checks (``make utilization-fault check-cluster-fault``) all failed the checks as they must: the slice without its banks (26.56%, outside 53 to 57%), the slice one site pair wider (141.264 um) and two rows taller (150.120 um), the cluster two rows taller (381.780 um) and one site wider (609.390 um), and both levels held to release 1.0's row of the table. ``make ci-outlines`` found both rows of the table in the specification, and its copy of the table with the derivative's slice one site pair wider failed.

At 1.25 times the power the static drops scale by 1.25: 1.63% and 1.53% at the clock cells (limit 2%), 1.75% and 1.55% over both levels (limit 3%).

The IR maps are ``ir_slice_vdd_1_1.png``, ``ir_slice_vss_1_1.png``, ``ir_cluster_vdd_1_1.png`` and ``ir_cluster_vss_1_1.png``, blue for no drop and red for the worst; in the cluster's maps each slice draws its current through its supply pins as one node.

Rebuild on commit 6e2e739
-------------------------

After commit 6e2e739 the flow's scripts changed in how they read the outline, so every stage of both levels ran again from the floorplan on the same build folder (slice on 8 threads, cluster on 4). The final DEF files came out byte-identical to the signed-off ones::

   a0fd5ab808d866c2d67823477e5d9998  build/gce_slice/9_final.def
   10419fa3e111297777f51920a53ff7a2  build/gce_cluster/9_final.def
