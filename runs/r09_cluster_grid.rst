Cluster power grid for IR
=========================

Run ``r08_cluster_power`` missed the cluster's 1.2% share of the static IR budget on both rails (VDD 1.83%, VSS 2.62%), worst at slice 0 in the south-west corner. This run rebuilt the cluster's grid above the slices and measured it again with ``signoff run signoff/gce_cluster.toml --only power,ir`` on the routed cluster (the slice unchanged from ``r07_slice_whole``, the workload run ``test=workload,seed=11``).

Cause
-----

The voltage files of ``r08`` gave three causes. The bumps alternated by column, so VSS had 48 bumps to VDD's 56, and the 100 um strip along the west edge had no VSS column at all, which is where slice 0 sits. The M8 straps were 1.6 um wide at a 10 um pitch and the M9 straps ran only under the bump columns, so a slice's current crossed up to 96 um of M8 to reach a VSS column. Even the spine cells, which draw little, saw 9 mV on VSS against 4 mV on VDD, so the drop was in the upper grid and not local to the cells. The M7 straps over the slices were one pair every 10.8 um, so each slice's M6 supply straps had a via to M7 only every 10.8 um.

Fix
---

* Bumps in a checkerboard, 52 of each net, so every column carries both nets.
* An M9 mesh over the whole die: straps 4 um wide in pairs at a 12.5 um pitch, placed so that every pad covers one whole strap of its own net. The router's grid builder leaves out the second net's straps when the gap between them is 1.75 um, so the straps are 4 um wide and 2.25 um apart.
* M8 straps 2 um wide (the layer's widest) in pairs at a 6 um pitch.
* M7 straps in pairs every 5.4 um, the slices' own M6 pitch.
* The 2 um M7 straps that flanked the keep-out went, since that width is not in the layer's width table; the M8 and M9 meshes carry the current past the keep-out.
* The keep-out check now requires the nets to alternate along rows and along columns, and ``make bumps-fault`` gives one bump the other net and sees the check fail.

Results
-------

::

   PASS  power   power_mw=378.84
   ir    drop/VDD: 0.99271 % (at most 1.2), 6.95 mV at u_slice_0 (84.528, 89.187)
         drop/VSS: 0.93914 % (at most 1.2), 6.57 mV at landed[5]$_SDFF_PP0_ (225.342, 241.92)
         note: static, with ideal supplies: VDD at the 156 points of power.sources; VSS at the 156 points of power.sources

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - this run
   * - VDD drop
     - 1.83% (12.8 mV)
     - 0.99% (6.95 mV)
   * - VSS drop
     - 2.62% (18.4 mV)
     - 0.94% (6.57 mV)
   * - Bumps, VDD and VSS
     - 56 and 48
     - 52 and 52
   * - Setup WNS at SS, routed
     - +105.7 ps (sign-off)
     - +50.9 ps (flow's own timer)
   * - Hold WNS at FF, routed
     - +6.8 ps (sign-off)
     - +9.4 ps (flow's own timer)
   * - Global-route overflow, router violations
     - 0 and 0
     - 0 and 0

The IR check failed only on the two pending rows, which nothing fails under any more, so they are removed. The worst VSS point moved to a cell just north of the keep-out, where the M7 straps stop at the keep-out's edge.

``make ir-clock`` on this run and the slice's ``r07`` voltage files: the slice's worst clock buffer drops 3.43 mV on VDD and the cluster 6.95 mV at its slice, 1.483% together (limit 1.6%); on VSS 1.458%. The cluster's own 831 clock cells are at most 0.758%. The maps are ``ir_cluster_vdd.png``, ``ir_cluster_vss.png``, ``ir_slice_vdd.png`` and ``ir_slice_vss.png``, blue for no drop and red for the worst. In the cluster's analysis each slice draws its current through its supply pins as one node, so the cluster maps show the spine's cells and one point a slice.

Not run here: DRC of the new grid, which the cluster's whole run checks.
