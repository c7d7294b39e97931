Whole sign-off of both levels at one engine: PASS
=================================================

``signoff run signoff/gce_slice.toml --record`` and then ``signoff run signoff/gce_cluster.toml --record`` ran whole on the layouts of ``r15_one_engine``, with the bench, workload and ordering changes of commits 98c22d3 to 798d41f in the working tree (committed as 35f071c with the recorded figures). The slice took 16 minutes and the cluster 60::

   SIGNOFF PASS gce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gce_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both modes were timed at SS with maximum RC and FF with minimum RC, and the power-virus run ``test=workload,seed=11`` (AND masks of one slice, a full-mask XOR gate in every other port cycle) gave the activity. ``make layout-checks sim-checks`` then ran the project's own checks on the same layouts and sign-off folders.

Report lines
------------

::

   gce_slice    slack     setup/func/SS 0.027079 ns, core_rst_n to command_valid; hold/func/FF 0.010661 ns
                clocks    39.768 ps (at most 60) clock-pin slew; 0 of 1914 port registers off the mean
                ir        drop/VDD 0.46429 % (at most 0.6), 3.25 mV at clkbuf_leaf_60__08508_
                          drop/VSS 0.40014 % (at most 0.6), 2.8 mV at clkbuf_3_2__f__08508_
                power     33.86 mW on the run test=workload,seed=11, mode func, corner TT
                coverage  522 of 522 lines, 230 of 230 branches
                mutants   30 of 30 caught (1 proved equivalent); control 19 of 20
   gce_cluster  slack     setup/func/SS 0.088266 ns, rec_ready to u_record_merge.u_rec_east.u_output.out_data[82]
                          hold/func/FF 0.007968 ns, u_desc_steer.u_desc_skid.skid_data[65] to cmd_beat[20]/SI
                clocks    24.254 ps (at most 60) clock-pin slew; 0 of 658 port registers off the mean
                ir        drop/VDD 0.89171 % (at most 1.2), 6.24 mV at u_slice_7
                          drop/VSS 0.95071 % (at most 1.2), 6.66 mV at landed[5]
                power     289.1 mW on the run test=workload,seed=11, mode func, corner TT
                coverage  864 of 864 lines, 372 of 372 branches
                mutants   30 of 30 caught (1 proved equivalent); control 20 of 20 (1 set aside)
                levels    build/signoff/gce_slice/report.json says PASS
                goals     bench_and_gates_per_kcycle 111.1 (at least 111)

DRC (258 rules), LVS, routing and gate-level simulation from three random starts and all ones passed at both levels, with 0 router violations and 0 DRC markers outside the stock classes.

Own checks
----------

::

   cluster with 8 slices: 24135 of 388600 cells are SLVT, 6.21% (limit 28%)
   build/gce_slice/1_floorplan.def: ... utilization 47.74%
   func SS setup slack 49.1 ps        func FF hold slack 7.8 ps      (flat, both levels)
   shift SS setup slack 719.0 ps      shift FF hold slack 7.8 ps
   func SS core_clk: 73418 registers, arrival 439.1 ps ... to 470.0 ps, skew 30.9 ps (limit 100)
   VDD: worst slice clock cell clkbuf_leaf_60__08508_ drops 3.25 mV itself; with the cluster's 6.24 mV at u_slice_7, 1.356% (limit 1.6%)
   VSS: worst slice clock cell clkbuf_3_2__f__08508_ drops 2.80 mV itself; with the cluster's 5.72 mV at u_slice_4, 1.218% (limit 1.6%)
   0 cells overlap the keep-out; 0 shapes on M1 to M7 enter the keep-out; 0 neighbouring bump pairs share a net
   u_bank0.u_memory: 0.0000 mW of its own from its view plus 3 mW added, 3.0000 mW counted (expected 3)
   exchange latency: 6 cycles from the writer's output register to the first read (requirement 7)
   scan shift: 54 chains found, 73867 flops, longest 1897; PASS, 54 chains intact
   reset bench: PASS, every control output known for 64 core cycles after reset

The keep-out check first failed on this layout, on two faults of its own. It read the seven bump rows' pins as columns 49.108 and 50.892 um apart, because it took a column's centre as the mean of its pins and an odd row count gives one net a pin more; and it summed the abutting taps' boxes in microns, which put 74 of them a rounding error inside the keep-out. Both were fixed in the check (commit a6624fd), which then passed, and its fault runs still fail on their planted faults.

Against two engines
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Two engines (``r13_make_signoff``)
     - One engine (this run)
   * - Slice setup at SS, hold at FF
     - +21.5 ps, +6.0 ps
     - +27.1 ps, +10.7 ps
   * - Cluster setup at SS, hold at FF
     - +88.4 ps, +9.1 ps
     - +88.3 ps, +8.0 ps
   * - Static IR, slice (VDD, VSS)
     - 0.49%, 0.58%
     - 0.46%, 0.40%
   * - Static IR, cluster (VDD, VSS)
     - 0.99%, 0.94%
     - 0.89%, 0.95%
   * - Clock-cell IR over both levels (VDD, VSS)
     - 1.483%, 1.458%
     - 1.356%, 1.218%
   * - Power at the workload, slice and cluster
     - 45.1 mW, 378.8 mW
     - 33.9 mW, 289.1 mW
   * - AND gates a thousand cycles
     - 222.2
     - 111.1
   * - Bank occupancy, exchange beats a cycle
     - 12.7%, not measured
     - 11.6%, 2.38
   * - Cells as placed, cluster
     - 466,317
     - 388,600, without taps and fill

The power figures are estimates, since every SRAM is counted at the specification's 3 mW and the kit's SRAM view is typical only.
