Keep-out base
=============

The cluster's keep-out for the voltage and process monitor must be a 20 x 20 um box at its stated place (a third of the die's width, the middle of the spine's north half) with no cells and no routing below M8 in it. Release 1.2's floorplan rounded each edge of that square to the nearest grid point, which moved the north edge inward: the blockage and the M1 to M7 obstructions covered (193.104, 198.720) to (213.138, 218.700) um, 20.034 x 19.980 um, and 0.0775 um of the square's north edge lay outside them. The own keep-out check accepted any side within 0.3 um of 20 um and the floorplan check any edge within 0.15 um of the square, so both passed it, and the integration notes handed that box to the chip. This run records the mended checks, the new base of the cluster, ECO 1 carried again onto it, and their whole sign-off with ``--record``.

Checks on release 1.2's base
----------------------------

Release 1.2's cluster was rebuilt from commit e4fd9a5 in a clone of its own (its final DEF byte-identical to the release's, MD5 ``fdd687c98a92fe89bb6d7af1a129c950``), and the mended checks of commit 162938a ran on it. Both failed, where the checks of e4fd9a5 had passed the same DEFs::

   keep-out 193.104 198.720 213.138 218.700 um, 20.034 x 19.980 um
   spine 154.710 to 226.800 um, stated centre (203.1120, 208.7775), square 193.1120 198.7775 213.1120 218.7775 um
     fault: the keep-out is 20.034 x 19.980 um, a side shorter than 20 um
     fault: the keep-out does not contain the 20 x 20 um square at its stated centre (its north edge inside it)
   keepout: FAIL

   FAIL keep-out blockages: the 20 x 20 um square (193.1120, 198.7775) to (213.1120, 218.7775) um, placement blockage
   (193.104, 198.720) to (213.138, 218.700) um, 20.034 x 19.980 um, which does not contain the square, routing
   blockages missing on M1 M2 M3 M4 M5 M6 M7

The same cases now stand as fault runs on every base: the box with its north edge one row lower (release 1.2's box) and the whole box one row lower, planted into the final DEF and the floorplan record for ``make keepout`` (``keepout-fault``) and into the placed DEF for the floorplan check (``check-cluster-fault``). On the new base all four were caught. The keep-out check also read the slice's abstract as an empty macro, since the layout reader took a relative LEF path from the DEF's folder; it now gives absolute paths.

New base
--------

The floorplan now rounds low edges down and high edges up (commit 451b382). The rest of the cluster's flow, the slice and the RTL are unchanged, and the slice's final DEF is byte-identical to release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's base (``r25_second_base``)
     - Keep-out base
   * - keep-out (um)
     - (193.104, 198.720) to (213.138, 218.700), 20.034 x 19.980
     - (193.104, 198.720) to (213.138, 218.970), 20.034 x 20.250
   * - rail cut (um)
     - (192.078, 197.505) to (214.164, 219.915)
     - (192.078, 197.505) to (214.164, 220.185)
   * - rows split at the rail cut
     - 84
     - 85
   * - bump rows (um)
     - 7 from y = 33.710 to 333.710
     - 7 from y = 33.845 to 333.845
   * - global route: overflow, tightest area
     - 0, 118% at (312.4, 192.7) um, 1.3% of the die over 100%
     - 0, 119% at (209.8, 217.7) um, the keep-out's north-east corner, 1.5% of the die over 100%
   * - router violations
     - 0
     - 0
   * - the top's cells as placed, spares apart, and their area
     - 52,052, 7,383.2 um2
     - 50,069, 7,198.5 um2
   * - largest distance to a spare group at the top (stated 47.0 um)
     - 45.9 um
     - 45.5 um, ``rebuffer6225`` just north of the keep-out
   * - flow's final report, setup at SS and hold at FF
     - +75.6 ps, +9.3 ps
     - +69.0 ps, +5.9 ps

The bump feed points were written again by ``make bumps-cluster`` (``signoff/gce_cluster.derivative.bumps.toml``), since the array is centred on the box and moved 0.135 um north. The spare grid rows stay at y = 167.4, 178.2 and 189.0 um.

ECO 1 on the new base
---------------------

The plan took the same three spares of group ``spare_g007`` and rewired seven inputs::

   plan-offset: spare spare_g007_nand20 at (152.280, 167.400) um drives eco1_reset0
   plan-offset: spare spare_g007_inv0 at (153.738, 167.670) um drives eco1_running0
   plan-offset: spare spare_g007_nor20 at (152.928, 167.400) um drives eco1_gated2_0
   plan-offset: the plan meets the change order on 2048 patterns of the search and 2048 patterns that the search did not see

The held route of the ten changed nets stopped after three router calls with six end-of-line faults on M2 at the NAND2's pins, between the changed nets themselves (``eco1_reset0`` and ``net7079``, ``net12210`` and ``spare_g007_high_net``), which the held wiring beside them left no way round::

   eco: 6 violations left, detailed route call 3
   eco: router violations: 6
   Error: hold_route.tcl, 231 the router left 6 violations, see build/gce_cluster_eco/reports/eco_route_drc.rpt

The held route now releases the held nets with metal within 0.3 um of a fault left after the calls, on its layer or the next, that stay on the ECO's layers and carry no clock, and routes them again with the changed nets from scratch (commit 8a0e764). A first cut, which took every layer, released 30 nets; on the fault's layer and the next it took 15, and the route closed::

   eco: 6 violations left; releasing 15 held nets beside them: _03058_ _04987_ _16209_ _16273_ _16303_ _22439_ _26765_ net14476 net14710 net20762 net4145 net4169 net6908 net7046 net976
   eco: router violations: 0
   eco: violations in the window 99827 149837 288352 177109: 0
   splice: 10 changed nets, 15 released nets routed again beside them
   splice: 2661477 lines outside the changed nets, NETS, SPECIALNETS and COMPONENTS included, are byte-identical to build/gce_cluster_eco/1_patched.def

The 25 nets use M1 to M6 and V1 to V5; before the ECO the released nets ran on M1 to M3 (four nets), M1 to M4 (one), M1 to M5 (two) and M1 to M6 (eight), and after it on M1 to M3 (five), M1 to M4 (one), M1 to M5 (three) and M1 to M6 (six). ``net6908``, with 65 pins, is the largest of them. ``runs/eco1_routes_1_3.png`` marks the 25 nets. The splice's checks on the released nets were seen to fail once by hand, on a released list that names a changed net (``names changed nets``) and on a held-route DEF in which the released net ``net7046`` lost a pin (``released net net7046 has other pins or properties``); neither stands as a fault case of the build.

Sign-off
--------

A first try ran ``make release`` with the record setting, which the sign-off command refused at every level (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the release target lost that setting (commit fdbfb10) and the record was written by runs of its own. On a clone of commit 8a0e764, whose layouts came out byte-identical to the working build's, the slice's run went alone on 12 cores without ``--record``, and then the cluster's and the ECO's side by side on 6 cores each with ``--record``, which wrote their rows of ``runs/signoff.csv`` (commit d2919ad)::

   SIGNOFF PASS gce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gce_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gce_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's record check passed 22 of 22, so its figures are release 1.2's. The runs took 1,029 s for the slice and 4,204 s and 4,336 s for the cluster and the ECO, whose DRC took 4,196 s of the cluster's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's base and ECO 1 (``r25_second_base``, ``r26_eco1_second_base``)
     - Keep-out base
     - Keep-out base with ECO 1
   * - setup at SS
     - +88.1 ps, both
     - +75.0 ps, ``rec_ready`` to ``u_record_merge.u_rec_east.u_output.out_data[3]``
     - +76.2 ps, the same path
   * - hold at FF
     - +9.1 ps, both
     - +7.8 ps, ``u_record_merge.u_rec_east.u_output.out_data[19]`` to ``skid_data[86]/SI``
     - +7.8 ps, the same path
   * - IR, VDD and VSS (share 1.2%)
     - 0.794%, 0.720%
     - 0.798% (5.58 mV at ``u_slice_7``), 0.711% (4.98 mV at ``u_slice_6``)
     - the same
   * - power at the workload
     - 293.0 mW
     - 291.8 mW
     - 291.8 mW
   * - the top's cell area (sign-off)
     - 7,532.8 um2
     - 7,348.0 um2
     - 7,348.0 um2
   * - DRC, LVS, antennas
     - clean, clean, not applicable
     - clean, clean, not applicable
     - the same
   * - equivalence
     - passed
     - 200 outputs and 9,931 registers proved equal to the synthesized netlist
     - the same, against the patched RTL's netlist
   * - ECO: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 10
     -
     - 0, 0, 0, 0; 25
   * - frozen items unchanged (base layers, ports, pins, pin order, outline, clock tree, M7, M8, M9)
     - 9 of 9
     -
     - 9 of 9
   * - mutants and coverage
     - 30 of 30, 20 of 20; 100% and 100%
     - 30 of 30, 20 of 20; 100% and 100%
     - 30 of 30, 20 of 20; 100% and 100%

Own checks
----------

``make own-checks`` passed on the same build in 423 s, on the base and on the ECO's layout: SLVT share 5.39% over the cluster (4.02% at the top); utilization and outline; flat timing with setup +56.7 ps at SS and hold +5.9 ps at FF (release 1.2: +56.7 and +9.3 ps) on the base and on the ECO; skew 28.9 ps at SS over 73,418 core registers; IR at the clock cells 1.204% on VDD and 1.053% on VSS over both levels; the keep-out and bumps; SRAM power; the exchange legs (worst slack 158.4 ps); the row rails; the power breakdown (``runs/r29_power_breakdown.rst``); the spares at both levels and on the ECO with its plan; the scan flush of both levels (6 and 54 chains intact); and reset from X on the RTL and on the patched copy. The keep-out check's lines on the base::

   keep-out 193.104 198.720 213.138 218.970 um, 20.034 x 20.250 um
   spine 154.710 to 226.800 um, stated centre (203.1120, 208.7775), square 193.1120 198.7775 213.1120 218.7775 um
   0 cells overlap the keep-out
   0 shapes on M1 to M7 enter the keep-out
   84 bumps, 42 VDD and 42 VSS
   keepout: PASS

The top's clock network came out smaller on the new base: 774 buffers and 52 clock gates drawing 4.70 mW, against 978 buffers and 5.87 mW on release 1.2's base, and the top's own cells draw 17.94 mW against 19.17 mW. The hold margin at FF fell by 1.3 ps in sign-off and 3.4 ps in flat timing, on a scan-in path of the record merge's east output stage; it meets the limit and was left as it is.

Hand-off
--------

``make handoff handoff-faults`` ran on the same build: the slice from its base and the cluster from ECO 1's layout and sign-off run, each with its spare list. The cluster's list marks the three spares that ECO 1 uses (``spare_g007_inv0``, ``spare_g007_nand20``, ``spare_g007_nor20``) and the slice's none. The read-back timed each level's hand-off netlist, parasitics and constraints in both modes at SS, TT and FF without any file of the sign-off tool, and every port endpoint agreed with sign-off's timing within 0.008 ps (tolerance 2 ps)::

   readback: PASS, tables in build/handoff
   handoff-faults: 6 caught, 0 missed

The cluster's constraints fold in the arrival at the register nearest the mean: on ``core_clk`` 409.3 ps early and 469.3 ps late at SS, 348.1 ps late at TT and 281.6 ps at FF; on ``fab_clk`` 289.2, 215.5 and 176.0 ps late.

Pictures
--------

``runs/cluster_routed_1_3.png`` is the routed cluster of the new base, with the keep-out as the square in the spine's north half; ``runs/cluster_spares_1_3.png`` marks its spare groups, and ``runs/ir_cluster_vdd_1_3.png`` and ``ir_cluster_vss_1_3.png`` are the IR maps that the own checks drew from the cluster's sign-off (blue no drop to red at each map's worst, each slice drawn as one point at its drop, the keep-out the white square in the spine).
