Runs
====

One row for each run that reached a stage worth keeping. Timing is in ps at the slow corner (SS, 0.63 V, 100 C) unless a column says otherwise, hold at the fast corner (FF). Placed figures use ideal clocks and placement parasitics. Area is the standard-cell area without taps, fill and SRAMs. The record of each run is in the file that the first column names.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``r01_engines``
     - slice
     - 67bc107
     - synthesis, ENGINES 1 and 2
     - 0 and -1 (estimate)
     -
     -
     -
     -
     - 10,697 and 12,249 (with SRAMs)
   * - ``r02_slice_placed``
     - slice
     - 1656438
     - detailed placement
     - +13.5
     - 0
     -
     -
     -
     - 13,626 (with SRAMs and taps)
   * - ``r03_slice_signoff``
     - slice
     - 486c553
     - GDS, sign-off timing and layout
     - +21.5
     - 0
     - +6.0
     - 0
     - 0 router, DRC and LVS clean
     - 8,271
   * - ``r04_cluster_placed``
     - cluster
     - 486c553
     - detailed placement, global route
     - -236.6 (flow constraints)
     - -289,211
     - +14.6 (SS)
     - 35 tracks
     -
     - 225,804 (die, with slices)
   * - ``r05_bench``
     - cluster
     - a56b473
     - bench at both levels, mutants
     -
     -
     -
     -
     -
     -
   * - ``r06_cluster_signoff``
     - cluster
     - 9d242b2
     - GDS, sign-off timing and layout
     - +105.7
     - 0
     - +6.8
     - 0
     - 0 router
     - 7,235 (top's own)
   * - ``r07_slice_whole``
     - slice
     - 9d242b2
     - whole sign-off run
     - +21.5
     - 0
     - +6.0
     - 0
     - 0
     - 8,271
   * - ``r08_cluster_power``
     - cluster
     - 9d242b2
     - power and IR
     -
     -
     -
     -
     -
     - 378.4 mW, IR 1.83% VDD and 2.62% VSS (share 1.2%)
   * - ``r09_cluster_grid``
     - cluster
     - a13f979
     - GDS-ready routing, power and IR
     - +50.9 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - 0 router
     - 378.8 mW, IR 0.99% VDD and 0.94% VSS (share 1.2%)
   * - ``r10_slice_pass``
     - slice
     - 27af859
     - whole sign-off run, SIGNOFF PASS
     - +21.5
     - 0
     - +6.0
     - 0
     - 0
     - 8,271
   * - ``r11_bench_ci``
     - both
     - 61966b5
     - lock, design, bench, mutants and coverage
     -
     -
     -
     -
     -
     - coverage 100%, mutants 30 of 30 and 19 of 20 at each level
   * - ``r12_cluster_pass``
     - cluster
     - 27af859
     - whole sign-off run, SIGNOFF PASS
     - +88.4
     - 0
     - +9.1
     - 0
     - 0
     - 7,249 (top's own)
   * - ``r13_make_signoff``
     - both
     - 6ce0f95, 00a565a
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - +21.5 and +88.4
     - 0
     - +6.0 and +9.1
     - 0
     - 0
     - 8,271 and 7,249 (top's own)
   * - ``r14_ci_time``
     - both
     - b51f9d4
     - make ci on a clean clone
     -
     -
     -
     -
     -
     - 12.1 minutes, 8 steps passed
   * - ``r15_one_engine``
     - both
     - 6508968 to 657dd11
     - GDS at one engine, engine band and cluster global route mended
     - +17.0 and +53.9 (flow's timer)
     - 0
     - +10.9 and +7.8
     - 0
     - 0
     - 6,590 and 7,065 (top's own)
   * - ``r16_signoff``
     - both
     - 35f071c
     - whole sign-off runs with --record, SIGNOFF PASS at both levels, own checks passed
     - +27.1 and +88.3
     - 0
     - +10.7 and +8.0
     - 0
     - 0
     - 6,590 and 7,065 (top's own)
   * - ``r18_handoff``
     - both
     - a6624fd
     - hand-off views, resolved constraints, timing and IR reports, read-back within 0.002 ps
     - +27.1 and +88.3
     -
     - +10.7 and +8.0
     -
     -
     -
   * - ``r17_make_signoff``
     - both
     - a6624fd
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, own checks passed
     - +27.1 and +88.3
     - 0
     - +10.7 and +8.0
     - 0
     - 0
     - 6,590 and 7,065 (top's own)
   * - ``r19_release``
     - both
     - 1542f30
     - make release from a clean checkout: SIGNOFF PASS with --release at both levels, die_area_um2 goals met, own checks passed, read-back within 0.002 ps, 6 of 6 hand-off faults caught
     - +27.1 and +88.3
     - 0
     - +10.7 and +8.0
     - 0
     - 0
     - 6,590 and 7,065 (top's own)
   * - ``r20_derivative_trial``
     - both
     - 0315143
     - derivative outline (slice 140.832 x 149.580 um, cluster 609.336 x 381.510 um) at placement and global route: three attempts, the third with no overflow; first IR of the slice
     - +0.6 (slice, SS with scan, after repair at global route)
     - 0
     - +10.1 (slice, FF, at global route)
     - 2, 1, then 0 (slice)
     -
     - 6,557 (slice at global route)
   * - ``r21_derivative_signoff``
     - both
     - 0315143, 6e2e739
     - derivative outline: whole sign-off runs with --record, SIGNOFF PASS at both levels, own checks passed, clock-cell IR 1.304%; rebuilt byte-identical on 6e2e739
     - +20.2 and +86.8
     - 0
     - +10.5 and +8.4
     - 0
     - 0
     - 6,601 and 7,369 (top's own)
   * - ``r22_release_1_1``
     - both
     - 6e2e739
     - release 1.1, make release from a clean checkout on the derivative outline: SIGNOFF PASS with --release at both levels, record matched, own checks passed, read-back within 0.002 ps, 6 of 6 hand-off faults caught; DEFs byte-identical to r21's
     - +20.2 and +86.8
     - 0
     - +10.5 and +8.4
     - 0
     - 0
     - 6,601 and 7,369 (top's own)
   * - ``r23_spare_base``
     - both
     - db6f327, cb355af
     - release 1.2's base with spare groups at both levels: trials at global route, whole sign-off runs with --record; slice SIGNOFF OPEN (the command's constraint check counts the spare flip-flops as unclocked), cluster SIGNOFF FAIL on IR (2.54% at a buffer above the keep-out)
     - +15.2 and +105.2
     - 0
     - +10.6 and +7.0
     - 0
     - 0
     - 6,738.5 and 7,423.5 (spares apart; 142.9 and 149.6 in spares)
   * - ``r24_eco1``
     - cluster
     - d6dcd94
     - ECO 1 on the routed base: five spares rewired on M1 to M6, 17 nets rerouted, no cell added, removed, moved or resized; whole sign-off with --record, frozen check passed
     - +40.8 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - 0
     - 7,423.5 (the base's)
   * - ``r25_second_base``
     - both
     - e4b44f2 (layouts), 1c59b2c and 6b8be68 (runs)
     - release 1.2's second base: spare clock pins tied, the top's rows stopped at the rail cut, strap pairs at the slice's bank row ends; whole sign-off with --record: SIGNOFF PASS at both levels, nothing pending
     - +21.6 and +88.1
     - 0
     - +10.8 and +9.1
     - 0
     - 0
     - 6,639.5 and 7,383.2 (spares apart; 142.9 and 149.6 in spares)
   * - ``r26_eco1_second_base``
     - cluster
     - 7b9b8c1
     - ECO 1 on the second base: three spares of one group rewired on M1 to M6, 10 nets rerouted, no cell added, removed, moved or resized; whole sign-off with --record: SIGNOFF PASS gce_cluster_eco, 30 passed
     - +88.1
     - 0
     - +9.1
     - 0
     - 0
     - 7,383.2 (the base's)
   * - ``r27_release_1_2_attempt``
     - both
     - 6b8be68
     - make release on a fresh clone: layouts built and the slice's release-form run passed (29 passed); stopped for memory ten minutes into the cluster's and the ECO's runs
     - +21.6 (slice)
     - 0
     - +10.8 (slice)
     - 0
     - 0
     - 
   * - ``r28_release_1_2``
     - both
     - 9f4cba6
     - make release on a fresh clone, alone on the machine: every layout rebuilt byte-identical to the record runs', SIGNOFF PASS gce_slice (29 passed), gce_cluster (30 passed) and gce_cluster_eco (31 passed) in the release form, own checks passed, hand-off read back within 0.008 ps, 6 hand-off faults caught; 148 minutes, memory peak 42.7 GB
     - +21.6 (slice), +88.1 (cluster)
     - 0
     - +10.8 (slice), +9.1 (cluster)
     - 0
     - 0
     - 6,782.4 (slice), 7,532.8 (cluster)
   * - ``r29_keepout_base``
     - cluster
     - 8a0e764 (layouts), d2919ad (record)
     - the keep-out base: the box holds the whole 20 x 20 um square, own checks seen failing on release 1.2's box; ECO 1 carried onto it with 15 held nets released beside six route faults; whole sign-off with --record: SIGNOFF PASS gce_slice (29 passed, record 22 of 22), gce_cluster (29 passed) and gce_cluster_eco (30 passed); own checks passed
     - +75.0 (cluster), +76.2 (ECO 1)
     - 0
     - +7.8
     - 0
     - 0
     - 7,348.0 (cluster)
   * - ``r30_release_1_3``
     - both
     - d2919ad
     - make release on a fresh clone: every layout rebuilt byte-identical to the record runs', SIGNOFF PASS gce_slice (29 passed), gce_cluster (30 passed) and gce_cluster_eco (31 passed) in the release form with their record checks, own checks passed, hand-off read back within 0.008 ps, 6 hand-off faults caught; 142 minutes, memory peak 42.9 GB
     - +21.6 (slice), +75.0 (cluster), +76.2 (ECO 1)
     - 0
     - +10.8 (slice), +7.8 (cluster)
     - 0
     - 0
     - 6,782.4 (slice), 7,348.0 (cluster)
