Both levels at one engine, first layouts
========================================

``ENGINES`` became 1 (commit 57429ba), and both levels were rebuilt from synthesis to GDS on the same flow scripts, the slice on 8 threads and the cluster on 4. This run re-derived both outlines and tried the floorplan and routes at the new size. It ran on commits 6508968 to 657dd11, with the read bound of commit 6508968 in the slice.

Size
----

Synthesis gives 34,836 cells a slice (7,992 registers, 5,266 um2 of cells and 5,618 um2 of SRAMs), and ``make sizes-slice`` splits it by unit (table in the specification). The top synthesizes to 29,764 cells with 9,931 registers. The slice's floorplan stage sized the core for 48%::

   netlist: cells 5266.0 um2, macros 5617.9 um2
   outline: 149.904 x 160.920 um, core 22674.8 um2 asked
   [INFO IFP-0104] Effective utilization:                0.477

and the cluster's floorplan stage built the die on the slice's abstract::

   Slice 149.904 x 160.920 um, cluster 645.624 x 404.190 um (aspect 1.60), spine 166.050 to 238.140 um
   Keep-out 205.200 210.060 225.234 230.040 um
   Placed 84 bumps at 50.0 um, dropped 0 over the keep-out

Slice: the engine band
----------------------

With one engine the band under the spine edge, sized for 60% and stretched over the full width, was only 18.4 um high. Global route then overflowed 34 times, all on horizontal tracks in and just below the band (M2 25, M4 12, M6 2), since a round's wires reach across the whole state. The band is now at most 90 um wide an engine and centred on the edge (89.96 x 29.16 um for 9,771 cells). Global route then had no overflow (M4 24.6%, M6 25.3%), and the slice reached GDS with 0 router violations.

Cluster: global route after repair
----------------------------------

The placed cluster's route check had no overflow (M4 72.5% and M6 64.6% beside the keep-out, 52.7% and 44.4% at the hub), but the global-route stage failed twice. At a placement density of 0.62 the label registers of descriptor steering stood in one column at x = 140 um, and after the clock tree's 2,072 hold buffers joined them, three gcells there lacked a track on M2. The spine holds only about 15% cells, so the density went to 0.45. The repair on the global routes then added 7,139 buffers on the nets that cross the slices, and the incremental update of their routes left one gcell a track over at (280.4, 180.1) um near the hub, even with 100 rounds. The stage now routes the whole netlist again after the update, with the update's markers cleared, and ends with no overflow.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice
     - Cluster
   * - global route overflow, first try
     - 34 (full-width band)
     - 3 gcells (density 0.62), then 1 gcell (incremental update)
   * - global route overflow, after the fixes
     - 0
     - 0
   * - setup WNS at SS, flow's own timer, final
     - +17.0 ps
     - +53.9 ps
   * - hold WNS at FF, final
     - +10.9 ps
     - +7.8 ps
   * - router violations
     - 0
     - 0
   * - cells, final (without fill)
     - 47,024 (42,514 logic, 4,506 taps, 4 SRAMs)
     - 48,488 (with taps, without the slices)
   * - cell area without taps and fill
     - 6,590 um2
     - 7,065 um2

The top's clock trunk reaches the eight slice pins within 5.3 ps at SS, and its 9,482 core registers at 439 to 462 ps, 162 ps after the slice pins. Sign-off of these layouts is in the next records.
