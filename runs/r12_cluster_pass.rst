Cluster whole sign-off run: PASS
===============================

``signoff run signoff/gce_cluster.toml --record`` ran whole on a clean checkout of commit 27af859, on the routed cluster of ``r09_cluster_grid`` and the slice of ``r10_slice_pass``. It took 55 minutes and ended::

   SIGNOFF PASS gce_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every mode (``func`` and ``shift``) was timed at SS with maximum RC and at FF with minimum RC, with the power-virus run ``test=workload,seed=11`` giving the activity. The run wrote its 20 main figures to ``runs/signoff.csv``.

Report lines
------------

::

   slack     0.088443 ns (at least 0), u_label_xbar.g_source[3].u_input.out_data[141] to u_label_xbar.g_source[7].u_input.out_data[85]
             0.019734 ns (at least 0), label_data[78] to u_desc_steer.u_label_skid.skid_data[78]/D
   clocks    23.666 ps (at most 60) clock-pin slew; 0 of 658 port registers off the mean arrival by more than 47 ps
   drc       ran 258 rules; 0 markers
   lvs       0 shapes missing from the GDS, 0 shorts
   routing   0 of 53589 signal nets open, 0 violations, 0 shorts
   ir        0.99271 % (at most 1.2), 6.95 mV at u_slice_0; 0.93914 % at landed[5]
   power     378.8 mW on test=workload,seed=11, activity of 100% of 184,024 pins
   coverage  859 of 859 lines, 368 of 368 branches
   mutants   30 of 30 (1 proved equivalent); control 19 of 20 (1 set aside)
   gatesim   every run passes from seed1, seed2, seed3 and all ones, on both netlists
   levels    build/signoff/gce_slice/report.json says PASS
   figures   setup_slack_ns=0.088443 hold_slack_ns=0.009099 power_mw=378.84 die_area_um2=291088 synth_cells=29795

The crossings and structure checks first failed in a partial run (``cluster_logic``) on 206 unlisted crossings and 53 unread inputs; the crossings and the reserved inputs were then listed with their reasons in the configuration (``cluster_logic2``), and both pass here.

The project's own checks ran on the same layouts: flat timing across both levels (setup +44.5 ps at SS, hold +6.1 ps at FF, both modes), skew across the hierarchy 35.6 ps, exchange legs with at least 123.5 ps to spare and 6 cycles to the first read, IR at the clock cells 1.483%, SLVT 5.86% of the cluster's cells, the keep-out and bumps, every SRAM at 3.0000 mW, all 54 scan chains flushed intact (longest 1,897), and no control output unknown after reset. Each passed.
