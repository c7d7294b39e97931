Second base with spares
=======================

Release 1.2's second base ties every input of every spare to its group's tie net, the flip-flops' and clock gates' clock pins included (design review F1 to F3), and stops the top's rows at the power grid's rail cut (F4). The RTL stays as frozen at a6624fd, and the outline, pins, bumps and spare grids are the first spare base's (``r23_spare_base``). The layouts below were built on a fresh clone of commit e4b44f2 with an empty build folder (slice on 8 threads, cluster on 4), with the ECO's plan rebuilt at 7b9b8c1, and signed off whole with ``--record`` on that clone at commit 1c59b2c; no file that builds a layout differs between those commits, and the slice's final DEF is byte-identical to the one built in the working tree.

Trials
------

Each change was judged at global route, where it shows in a few minutes, or by the run named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Decision
   * - t1
     - rows split at the rail cut (84 rows), spare clock pins tied, cluster as before
     - the top's first global route, ahead of the repair, left one M2 edge a track over its adjusted capacity at (242.8, 172.7) um, among the record merge's output registers of slices 1 and 5, after 17 rounds, with its physical tracks free
     - the first route only gives the repair its parasitics: it may now end over, and its report stays
   * - t2
     - as t1
     - the full route after the repair left one M2 edge at (242.8, 171.0) um after 300 rounds, again with free tracks
     - rejected
   * - t3
     - as t1, routability-driven global placement
     - the placement came out byte-identical, since the placer's own estimate saw no crowding; same overflow
     - rejected
   * - t4
     - as t1, placement density 0.40 in place of 0.45
     - the full route left one M2 edge at (212.6, 221.2) um, just north-east of the keep-out
     - rejected
   * - t5
     - as t1, M2 keeps 95% of its tracks for the global router (was 90%), density 0.45
     - no overflow; tightest area 117% at (210.9, 221.2) um; detailed routing clean
     - kept
   * - s1
     - the slice with its clock pins tied, whole sign-off
     - IR failed its 0.6% share: 0.601% VDD and 0.661% VSS at the hold buffers beside bank 2's pin edge, (93.6, 85.1) um, where the rows end one halo from the bank and the last strap stands 5.15 um away
     - rejected
   * - s2
     - a VSS and VDD M5 strap pair just inside each row end beside a bank (six pairs)
     - the first global route left three edges above the banks a track over with free tracks; the slice's second route became a full route after the repair, and is clear. A power and IR run read 0.407% VDD and 0.342% VSS
     - kept

The ECO's plan also changed on this base: its search took a gate for bit 0 that mended the one seed's patterns it was judged on and failed the next seed's, and the plan's own check stopped the first attempt at the release's layouts. The search is now judged on four seeds and checked on four others.

Spares
------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of the other cells
     - Largest distance (um)
     - First spare base (``r23_spare_base``)
   * - slice
     - 86 (16 in the engine band)
     - 1,204
     - 142.9
     - 2.2% of 6,639.5 um2
     - 18.0 (stated 18.0)
     - 86 groups, 17.9 um
   * - top
     - 90
     - 1,260
     - 149.6
     - 2.0% of 7,383.2 um2
     - 45.9 (stated 47.0)
     - 90 groups, 46.5 um

``make spares`` passed on both final DEFs: every input of every spare, the clock pins of the flip-flops and clock gates included (172 in the slice, 180 at the top), is on its group's tie nets, and no output of a spare other than a tie is connected. ``make spares-fault`` failed the check on each of its four copies: the slice without the engine band's groups, the top without the groups of the spine's middle, and each level with ``spare_g000_flop/CLK`` cut off its tie net ("1 inputs of unused spares are off their group's tie nets"). The rows stop at the rail cut, so the top's spare grid skipped the same rows as before and kept 90 groups.

Rows and rails
--------------

The floorplan printed ``Rail cut 192.078 197.505 214.164 219.915 um`` and ``Split 84 rows at the rail cut``. ``make row-rails`` passed on both final DEFs (slice 1,168 rows, top 395, every site under M1 and M2 rails along both edges), and its fault run on a copy of the top with the first spare base's rows failed: "6160 sites in 160 of 387 rows lie where a rail is cut, such as the row at (0.000, 197.370) um: no M1 rail at y 197.640 um from x 192.078 to 214.164 um". The cluster floorplan check (``make check-cluster``, 13 passed) and its fault run on the same copy (``make check-cluster-fault``: "FAIL row rails") did the same on the placed DEF.

The flow's constraint checks passed at every stage of both levels with the spares' clock pins tied. Their fault cases cut ``spare_g000_flop/CLK`` on the placed layout: at the slice (``make check-flow-faults``, 5 caught) the check stopped on that pin alone, "1 such as spare_g000_flop/CLK", while it passed over the other 85 tied pins; at the top (``make check-cluster-faults``, 3 caught) it stopped with that pin among its gaps.

Sign-off
--------

Each level was signed off whole with ``--record`` on the clone's build. The cluster's first record run started while the slice's was still running, and its levels check found no run of the slice that had judged the slice's GDS, so it failed levels and counted no slice power (19.2 mW for the cluster); it was run again once the slice's run had passed, and that second run is the one recorded::

   SIGNOFF PASS gce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gce_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` is empty, and no configuration names a spare. Both levels passed constrained (19 of 19) and structure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Cluster
     - First spare base (``r23_spare_base``)
     - Release 1.1 (``r22_release_1_1``)
   * - setup slack at SS
     - +21.6 ps, ``xout_ready`` to ``u_xchg_port.xout_label[122]``
     - +88.1 ps, u_record_merge.u_rec_west.u_arbiter.eligible[0]$_SDFFE_PP1P_/QN to u_record_merge.u_rec_west.u_output.out_data[108]$_DFFE_PP_/D
     - +15.2 and +105.2 ps
     - +20.2 and +86.8 ps
   * - hold slack at FF
     - +10.8 ps, ``u_xchg_port.xout_label[22]`` to ``xout_label[19]`` (scan in)
     - +9.1 ps, u_desc_steer.cmd_label[80]$_DFF_P_/QN to u_cdc_handshake.config_high[80]$_DFF_P_/SI
     - +10.6 and +7.0 ps
     - +10.5 and +8.4 ps
   * - IR, VDD and VSS
     - 0.407% at ``clkbuf_3_5__f__08508_`` and 0.342% at ``clkbuf_leaf_55__08508_`` (share 0.6%)
     - 0.794% at u_slice_7 (533.904, 303.123) and 0.720% at u_slice_4 (75.456, 303.507) (share 1.2%)
     - 0.573% and 0.457%; 2.361% and 2.537%, missed
     - 0.523% and 0.519%; 0.876% and 0.718%
   * - IR at the clock cells over both levels (limit 1.6%), and at 1.25 times the power (limit 2%)
     - 1.201% and 1.062%; 1.50% and 1.33%
     -
     - 2.361% and 2.537% at the cluster's buffer above the keep-out, missed
     - 1.304% and 1.226%; 1.630% and 1.532%
   * - IR over both levels, worst net, at 1.0 and 1.25 times (limits 2.4% and 3%)
     - 1.201% and 1.502% (VDD: slice 0.407% plus cluster 0.794%)
     -
     -
     - 1.40% and 1.75%
   * - power at the workload
     - 34.23 mW
     - 293.0 mW (each slice at its run's 34.23 mW)
     - 34.36 and 293.3 mW
     - 34.0 and 290.5 mW
   * - cell area, spares included
     - 6,782.4 um2
     - 7,532.8 um2 (the top's own)
     - 6,881.4 and 7,573.0 um2
     - 6,600.7 and 7,368.6 um2
   * - cells as placed, spares apart
     - 43,156 and 1,204 spares
     - 52,052 and 1,260 spares
     - 44,590 and 52,685
     - 42,847 and 52,247
   * - wire length
     - 412,826 um
     - 1,041,925 um
     - 408,121 and 1,037,915 um
     - 390,785 and 1,054,300 um
   * - flat timing across both levels, setup at SS and hold at FF
     - +56.7 ps and +9.3 ps
     -
     - +69.1 and +8.8 ps
     - +57.2 and +8.3 ps
   * - skew at SS across the hierarchy
     - 30.7 ps
     -
     - 29.9 ps
     - 44.6 ps
   * - AND gates a thousand cycles
     - 111.1
     - 111.1 (goal at least 111)
     - 111.1
     - 111.1

The slice's run took about 55 minutes on 4 cores beside the cluster's; the cluster's second record run took about 100 minutes on 6 cores, most of it in DRC beside the ECO's run.

Own checks on the same layouts
------------------------------

The own checks ran on the clone's build (``make layout-checks``, ``make flush-slice flush-cluster reset-x``, ``make sim-faults``)::

   slvt-share: PASS          slice 5.59%, top 7.26%, cluster with 8 slices 5.81% (limit 28%)
   utilization: PASS         slice 54.89% at the floorplan, 62.53% routed; cluster 75.73% over its die; both outlines as stated
   flat-timing: PASS         func SS setup +56.7 ps, hold +23.6 ps; func FF setup +215.2 ps, hold +9.3 ps
   skew: PASS                func SS core_clk 30.7 ps over 73,418 registers, fab_clk 9.8 ps over 449 (limit 100 ps)
   ir-clock: PASS            VDD 1.201%, VSS 1.062% at the clock cells over both levels (limit 1.6%)
   keepout: PASS             0 cells and 0 shapes on M1 to M7 inside; 84 bumps, no neighbours on one net
   sram-power: PASS
   exchange-latency: PASS    legs out +190.6 ps, in +156.4 ps, ready +213.2 ps at SS
   row-rails: PASS           slice 1,168 rows, top 395
   spares: PASS              both levels
   flush-slice: PASS         6 chains intact, 7,992 flops, longest 1,332
   flush-cluster: PASS       54 chains intact, longest 1,897, on the cluster's and the slice's netlists
   reset-x: PASS             every control output known 64 core cycles after reset, cluster RTL and slice netlist
   sim-faults: flush-fault, reset-x-fault-rtl and reset-x-fault-netlist caught

The first spare base had not run the scan flush of either level or the reset from X; both ran here.

