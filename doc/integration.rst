Integration notes
=================

The cluster ``gce_cluster`` is a hard block for the accelerator's top, which carries four of them. This page says what you need to place, power, clock and test it. The ports and registers are in :doc:`interface`.

Views
-----

``make handoff`` builds both levels and gathers their views in ``build/handoff/gce_slice`` and ``build/handoff/gce_cluster``, named after the level (``gce_cluster.gds``, ``gce_cluster.lef``, ``gce_cluster_ss.lib`` and so on). The build leaves them first under ``build/``:

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Cluster
   * - GDS
     - ``build/gce_slice/9_final.gds``
     - ``build/gce_cluster/9_final.gds``, with the slice's GDS merged for its eight instances
   * - LEF abstract
     - ``build/gce_slice/views/gce_slice.lef``
     - ``build/gce_cluster/views/gce_cluster.lef``, with the bumps as M9 supply pins
   * - Liberty timing views (SS, TT, FF)
     - ``build/gce_slice/views/gce_slice_{ss,tt,ff}.lib``
     - ``build/gce_cluster/views/gce_cluster_{ss,tt,ff}.lib``, functional mode
   * - Netlist
     - ``build/gce_slice/9_final.v``
     - ``build/gce_cluster/9_final.v``
   * - Parasitics
     - ``build/gce_slice/9_final.spef``
     - ``build/gce_cluster/9_final.spef``
   * - Constraints
     - ``constraints/gce_slice_func.sdc``, ``constraints/gce_slice_shift.sdc``
     - ``constraints/gce_cluster_func.sdc``, ``constraints/gce_cluster_shift.sdc``

Each timing view of either level is written in a session with one corner loaded and from constraints without a driving cell on the clock, so its clock-to-output delays are those of that corner alone. The cluster's views time the slices through the slices' own views of the same corner, and leave out exceptions with ``-through`` or ``-to``, so they can be tighter than the cluster itself.

Placement and pins
------------------

The outline is a 1.6:1 rectangle, about 682 x 427 um. Descriptor, label and random-bit pins are on the west edge, record and color pins on the east edge, and AHB-Lite, clock, reset and scan pins on the south edge. Keep the voltage and process monitor in the 20 x 20 um keep-out centered a third of the way in from the west edge, in the north half of the spine. The cluster has no cells and no routing below M8 inside it and no bump above it.

Power
-----

The cluster's grid rises to M9 and is fed from 104 bumps at a 50 um pitch, in a checkerboard of VDD and VSS, and none over the keep-out. The feed points are listed in ``signoff/gce_cluster.bumps.toml``. The static IR budget of 3% at 1.25 times the power-virus power is shared out: 0.6% inside a slice and 1.2% in the cluster grid, so the chip's grid above the bumps is not part of this budget.

Clocks and resets
-----------------

``core_clk`` (941 ps) reaches the eight slices through a balanced trunk from the south edge, and the top's own registers are balanced to the slices' mean insertion delay. ``fab_clk`` (2,000 ps) has a small tree at the AHB-Lite block and is asynchronous to ``core_clk``. Both resets are asynchronous at the pins and synchronized inside; hold ``core_rst_n`` low for at least 16 core cycles and ``fab_rst_n`` for at least 8 fabric cycles, with both clocks running.

Test
----

The cluster brings out 54 scan chains, every one under 2,000 flip-flops: bits 4 to 0 of ``scan_in`` and ``scan_out`` are the top's core-clock chains, bit 5 its fabric-clock chain, and bits 6n + 11 to 6n + 6 the six chains of slice n. ``scan_en`` at 1 selects the shift path on every flip-flop and enables every clock gate. ASAP7's scan flip-flop has only an inverted output, so each chain inverts at every stage; a chain of odd length returns its pattern inverted.
