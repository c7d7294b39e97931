ECO 1 on the second base
========================

ECO 1 (a read of ``OFFSET_0`` to ``OFFSET_3`` returns zero) was carried again through the routed cluster of the second base (``r25_second_base``) by the scripted ECO (``make final-eco gds-eco``), on the clone of that run at commit 7b9b8c1, and signed off whole with ``--record`` on the same clone. The RTL and bench patches (``eco/rtl.patch``, ``eco/tb.patch``) and ``signoff/gce_cluster_eco.toml`` with its frozen table are release 1.2's first ECO's (``r24_eco1``).

Plan
----

The plan re-derives the spares and inputs from the base's routed netlist. Its search is judged on the random patterns of four seeds and checked on four more that it did not see; on this base the search judged on one seed alone had taken a gate that failed the next seed, and the plan's check stopped there (``r27_release_1_2_attempt``)::

   plan-offset: hold net _15905_, 45 gates of hold logic
   plan-offset: 6 inputs of the read value take the reset
   plan-offset: bits that the reset alone leaves wrong: [0]
   plan-offset: bit 0: _35676_/B1 gated by NOR(_15361_, eco1_reset)
   plan-offset: the plan meets the change order on 2048 patterns of the search and 2048 patterns that the search did not see
   plan-offset: cluster 0: 7 inputs about (149.5, 160.8) um served by spare_g007

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Type
     - Place (um)
     - Drives
     - Inputs
   * - ``spare_g007_nand20``
     - NAND2x1
     - (152.280, 167.400)
     - ``eco1_reset0``, the offset reset: low while the fabric runs and address bit 4 is high
     - ``net11695`` (the fabric's running signal), ``net624`` (a copy of ``ahb_haddr[4]``)
   * - ``spare_g007_inv0``
     - INVx2
     - (153.576, 167.400)
     - ``eco1_running0``
     - ``eco1_reset0``
   * - ``spare_g007_nor20``
     - NOR2x1
     - (152.928, 167.400)
     - ``eco1_gated2_0``, bit 0's gated input
     - ``_15361_``, ``eco1_reset0``

Seven inputs are rewired: five inputs of the read value's gates from the reset net ``net879`` to ``eco1_reset0`` (``_35683_/B``, ``_35687_/D``, ``_35690_/B``, ``_35691_/E``, ``_35695_/B``), one from ``net11695`` to ``eco1_running0`` (``_35680_/A1``), and bit 0's ``_35676_/B1`` from ``_08830_`` to ``eco1_gated2_0``. The first ECO used five spares in two groups and eight rewires; this base's netlist needed one group.

Routes and layers
-----------------

The ten changed nets were routed alone on M2 to M6 with every other net held as special wiring, and spliced into the patched DEF; every other line of the DEF stayed byte-identical (2,663,719 lines compared). ``runs/eco1_routes_1_2.png`` marks them.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Layers after the ECO
     - Layers in the base
   * - ``_08830_``
     - 5
     - M1 to M3
     - M1 to M3
   * - ``_15361_``
     - 8
     - M1 to M3
     - M1 to M3
   * - ``eco1_gated2_0``
     - 2
     - M1 to M4
     - new
   * - ``eco1_reset0``
     - 8
     - M1 to M4
     - new
   * - ``eco1_running0``
     - 2
     - M1 to M3
     - new
   * - ``net11695``
     - 14
     - M1 to M5
     - M1 to M5
   * - ``net624``
     - 3
     - M1 to M6
     - M1 to M6
   * - ``net879``
     - 16
     - M1 to M5
     - M1 to M6
   * - ``spare_g007_high_net``
     - 8
     - M1 to M3
     - M1 (cell pins)
   * - ``spare_g007_low_net``
     - 15
     - M1 to M4
     - M1 (cell pins)

The changed layers are M1 to M6 and V1 to V5, eleven masks; M7 to M9 and their vias stay as they were. M5 and M6 change because three of the nets that gain or lose a pin already ran there in the base: ``net624``, the address copy that gains the NAND's input, and ``net879``, the reset net that loses five inputs, reached M6, and ``net11695`` reached M5. A net whose pins change is routed again whole, so their old wiring on those layers goes. The plan takes only source nets whose wiring stays at or below M6, the ECO's top layer; held to M4, these long nets across the spine would need another source.

The flow's own report of the paths through the changed nets (``build/gce_cluster_eco/reports/eco_*``, the flow's extraction): setup +106.0 ps at SS, from ``ahb_haddr[4]`` through ``spare_g007_nand20`` and ``spare_g007_nor20`` to ``u_ahb_regs.ahb_hrdata[20]`` on the fabric clock, and hold +142.5 ps at FF, from ``u_ahb_regs.write_index[2]`` to ``u_ahb_regs.ahb_hrdata[14]``.

Sign-off
--------

The whole run used ``--record`` on 8 cores, once the slice's run had passed, and wrote the ECO's figures to ``runs/signoff.csv`` (its first rows there). Three earlier record runs of the ECO, and one of its figure checks alone, were stopped by the kernel for memory while other whole runs shared the machine::

   SIGNOFF PASS gce_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second base (``r25_second_base``)
     - With ECO 1
     - First ECO (``r24_eco1``)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (goals at most 0)
     - 0, 0, 0, 0 in the flow; its whole run did not end
   * - nets rerouted
     -
     - 10
     - 17
   * - frozen: base layers, ports, pins, pin order, outline, clock tree, M7, M8, M9
     -
     - 0 changes each (9 of 9)
     - 9 of 9
   * - equivalence with the patched RTL's netlist
     -
     - 200 of 200 outputs and 9,931 of 9,931 registers' next states, clocks and resets proved equal
     - passed
   * - setup at SS (worst, func)
     - +88.1 ps
     - +88.1 ps, ``u_record_merge.u_rec_west`` arbiter to output register, not on the ECO's nets
     - +40.8 ps in the flow, on the rewired fabric-clock path
   * - hold at FF
     - +9.1 ps
     - +9.1 ps, ``u_desc_steer.cmd_label[80]`` to ``u_cdc_handshake.config_high[80]`` (scan in)
     - +8.8 ps in the flow
   * - IR, VDD and VSS (share 1.2%)
     - 0.794%, 0.720%
     - 0.794% at ``u_slice_7`` (533.904, 303.123) um, 0.720% at ``u_slice_4`` (75.456, 303.507) um
     - 2.361%, 2.537%, missed
   * - power at the workload
     - 293.0 mW
     - 293.0 mW (each slice at its run's 34.23 mW)
     -
   * - wire length
     -
     - 1,042,045 um
     -
   * - AND gates a thousand cycles
     - 111.1
     - 111.1
     - 111.1

Own checks on the ECO's layout
------------------------------

``make eco-checks`` on the clone's build, every check passed::

   spares gce_cluster: PASS        1,260 spares in 90 groups, 3 named by the ECO's plan; 0 inputs off their group's tie nets, 0 outputs connected
   flat-timing: PASS               func SS setup +56.7 ps, hold +23.6 ps; func FF setup +215.2 ps, hold +9.3 ps; shift SS setup +740.3 ps
   skew: PASS                      func SS core_clk 30.7 ps over 73,418 registers, fab_clk 9.8 ps over 449 (limit 100 ps)
   ir-clock: PASS                  VDD 1.201%, VSS 1.062% at the clock cells over both levels (limit 1.6%); the cluster's own clock cells 0.522% and 0.512%
   keepout: PASS                   0 cells and 0 shapes on M1 to M7 inside; 84 bumps
   flush-cluster: PASS             54 chains intact, 73,867 flops, longest 1,897, on the ECO's netlist with the slice's
   reset-x: PASS                   every control output known 64 core cycles after reset, on the patched RTL and the slice's netlist

At 1.25 times the workload's power, the static drops scale by 1.25: 1.50% and 1.33% at the clock cells against 2%, and 1.50% and 1.33% over both levels (slice 0.407% and 0.342% plus cluster 0.794% and 0.720%) against 3%.

The flat timing of the ECO's layout equals the base's to the tenth of a picosecond, since the paths that the ECO changes are not the worst ones.

