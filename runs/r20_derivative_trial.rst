Derivative outline: trial at placement and global route
========================================================

The derivative takes back the slice's empty bands beside its bank row (design review N2) with the RTL of commit a6624fd. Its outline is the plan's grid-exact one: a slice of 140.832 x 149.580 um (21,065.7 um2) and a cluster of 609.336 x 381.510 um (232,467.8 um2, 1.597:1), 10.9% less than release 1.0's. Every attempt below is on that outline; they differ in the floorplan and the placement settings. The attempts ran on the working copy that became commit 0315143, d2 and d3's first run with a temporary setting in the placement script that the commit replaced by the table's ``density`` column; d3 was then rebuilt on the commit with the same figures. Slice on 8 threads except where a line says 4, cluster on 4; ``OUTLINE=derivative``.

Floorplan
---------

The slice's core is 136.512 x 145.260 um. Synthesis gives 5,266 um2 of cells and 5,618 um2 of banks, so the floorplan holds 54.9% of the core in cells and banks (47.7% at release 1.0)::

   outline derivative: 140.832 x 149.580 um, banks split, 54.9% of the core in cells and banks
   bank u_bank0.u_memory at 2.160 2.160 MY
   bank u_bank1.u_memory at 28.944 2.160 MY
   bank u_bank2.u_memory at 95.040 2.160 R0
   bank u_bank3.u_memory at 121.824 2.160 R0
   pins: 688 on the north edge at 0.144 um

* Banks. A row of four banks with their 10 um pin channels is 106.88 um wide; in the middle of a 136.5 um core it leaves two bands of 14.8 um beside it, which held no cells at release 1.0, while the region above the banks (about 60 um high) would have to take every cell and run near 80% full. The banks now stand in two pairs flush with the core's west and east sides. The west pair is mirrored (MY), so its pins face east: bank 1's pins face the band between the pairs, and bank 0 reaches it through its channel. The east pair keeps R0, so bank 2's pins face the band and bank 3 reaches it through its channel. The channels of banks 1 and 2 merge with the band, which is 49.4 um wide (x = 45.66 to 95.04 um) over the banks' 84 um: about 4,150 um2 of rows beside the banks, next to every bank's pins.
* Engine band. Unchanged: 89.96 x 29.16 um centred under a 10.8 um strip along the north edge, sized for 60% (9,771 cells, 1,568.9 um2).
* Pin edge. All 688 signal pins stay on the north edge, the spine edge, grouped by interface in the spine's order; the narrower slice takes them at 0.144 um in place of 0.192 um, on M5 tracks.
* Cluster. The cluster's floorplan builds its die on the slice's abstract: 609.336 x 381.510 um, spine from y = 154.710 to 226.800 um, keep-out from (193.104, 198.720) to (213.138, 218.700) um, 84 bumps with none dropped over the keep-out.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Placed utilization
     - Placed WNS (ps)
     - After the tree, SS setup (ps)
     - First global route
     - Next step, and why
   * - d1
     - split banks, placement density 0.60 (release 1.0's)
     - 59.9% (cells and banks over the core)
     - +43.4
     - -17.4 (``scan_en`` to the engine's clock gate, before the repair at global route); +11.8 with scan off
     - 2 M2 edges over by 1 track, at (57.6, 98.0) um above the banks' inner corner and (47.9, 128.8) um in the engine band
     - the placer packed cells to 60% where the band meets the region above the banks; try a lower density in the engine band, then outside it
   * - d2
     - as d1, engine band sized for 55% (89.96 x 31.86 um), 4 threads
     - 59.9%
     - +24.0
     - +7.9
     - 1 M2 edge over, at (71.8, 88.4) um just above the banks
     - the edge left over is outside the engine band, so the packing outside it is the cause
   * - d3
     - as d1, placement density 0.55 outside the engine band
     - 59.6% (45.5% of the rows in cells)
     - +28.7
     - +4.5; +7.8 with scan off
     - no overflow; tightest area (21.7, 79.8) um, 96% of what detailed routing can fill
     - adopted (``density`` column of ``flow/outlines.txt``)

Placed WNS is the flow's placed report at SS with scan flops, clock gates, the SDC's derates (1.05 late, 0.95 early) and its 28 ps setup uncertainty, before the clock tree. d3 gives the same figures on 4 and 8 threads.

d3 after repair on the global routes (flow reports, SS setup and FF hold)::

   global_route slow: setup WNS 0.6 ps TNS 0.0 ps, hold WNS 14.9 ps TNS 0.0 ps
   global_route fast: setup WNS 113.9 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   global_route slow, scan off: setup WNS 8.2 ps TNS 0.0 ps, hold WNS 14.9 ps

Release 1.0's slice read -1.2 ps (scan on) and +2.1 ps (scan off) at the same point. d3 then routed to GDS in about a minute::

   final slow: setup WNS 14.7 ps TNS 0.0 ps, hold WNS 22.8 ps TNS 0.0 ps
   final fast: setup WNS 124.5 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps
   final: 42847 cells, 6600.7 um2 without taps, fillers and banks, SLVT 4.8%

The utilization check reads 54.89% at the floorplan, 59.55% placed and 61.62% routed (48.5% of the rows in cells). The placed and routed pictures are ``slice_placed_1_1.png`` and ``slice_routed_1_1.png``: the band between the bank pairs is full, the channels of banks 0 and 3 carry their pins' wires, and a strip about 10 um wide along the east edge above bank 3 stays empty, since the pins end at x = 106.5 um.

The cluster on d3's abstract placed and routed on the release's settings: its route check had no overflow, with M4 at 70.9% and M6 at 66.5% beside the keep-out's north side and 50.5% and 42.0% at the hub (72.5%, 64.6%, 52.7% and 44.4% at release 1.0), and its flow reports read setup +92.4 ps and hold +8.3 ps at the end.

Spine height
------------

The spine stays 72 um high (72.09 um on the row grid). Its rows hold 6,155 um2 of cells in 40,980 um2, 15.0% (``make check-cluster``), so area does not set its height; the cluster's 1.6:1 aspect with the slices' outline does (w = 0.8 h + 21.3 um with a 72 um spine), and so do the routes over it: beside the keep-out's north side M4 runs at 70.9% and M6 at 66.5% in the route check, where the keep-out takes 20 um of the spine's M1 to M7. A lower spine would crowd those routes and, at 1.6:1, need a wider slice; the outline of the plan keeps 72 um.

The 60% outline at placement
----------------------------

The second outline (slice 135.216 x 142.560 um, 60.1% at the floorplan) was built to global route with d3's settings on 4 threads in a folder of its own, for information only: placed WNS +19.5 ps, +6.9 ps after the tree (+15.2 ps with scan off), 65.9% placed, and the first global route left 2 M2 edges over, the tightest area (21.7, 78.7) um in bank 0's pin channel at 99%. It is not a candidate before its IR is known (below).

IR
--

The sign-off command's power check reads the extracted wires and stops on a placed layout (``extraction found no routed net``, tried on the placed cluster), so the first IR figures of the outline come from d3's first routed layouts, built from the same placement in a few minutes with nothing changed. Both runs: ``signoff run ... --only power,ir`` on the workload (``test=workload,seed=11``), 4 cores each.

The slice's run (``build/signoff/gce_slice.ir_first``) gave::

   PASS  ir           2 of 2 items passed, 1154 s
   drop/VDD 0.52286 % (at most 0.6), 3.66 mV at _36182_ (120.609, 85.05)
   drop/VSS 0.51943 % (at most 0.6), 3.64 mV at _36182_ (120.609, 85.32)
   figures: power_mw=34.005

against 0.464% and 0.400% at release 1.0: the same power in 12.7% less area. The worst point sits at the top of bank 3's pin channel. The cluster's run needs each slice's power from a whole slice run that passed; a partial one is not taken, and the first cluster run counted the slices at 0 mW (18.4 mW in all, 0.741% and 0.549% from the spine's own cells beside the keep-out). The cluster's drop with the slices' power, and the sum at the clock cells, therefore come from the whole runs of ``r21_derivative_signoff`` on the same layouts: cluster 0.876% on VDD and 0.718% on VSS, and at the worst slice clock cell 1.304% on VDD and 1.226% on VSS over both levels (``make ir-clock``; limit 1.6%), against 1.356% and 1.218% at release 1.0.

The plan scaled release 1.0's clock-cell sum by current density to about 1.53% at this outline. The cluster's part fell instead, from 6.24 to 5.52 mV at the worst slice on VDD, because the bump array is laid out afresh around the moved keep-out: the strips along the north and east edges are now 47.8 and 31.2 um wide (59 and 52 um at release 1.0), and the north-east corner is 92 um from the nearest VDD bump in place of 122 um. The slice's part rose from 3.25 to 3.61 mV at its worst clock cell, as the current density did. With 0.30% left at the clock cells on VDD, no grid change was planned for this outline, and the grid is release 1.0's.

Decision
--------

The outline of d3 is fixed: slice 140.832 x 149.580 um with split banks at a placement density of 0.55, cluster 609.336 x 381.510 um, as ``flow/outlines.txt`` states it. It was not moved after this trial. The 60% outline is not a candidate for release 1.1: its first global route overflowed, its IR was not measured, and release 1.0's scaling, which overstated the 55% outline's clock-cell sum by 0.23%, cannot stand in for that measurement. It stays open.
