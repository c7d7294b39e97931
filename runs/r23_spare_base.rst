Spare cells in the base of both levels
======================================

Release 1.2's base puts spare groups into both levels after global placement (``SPARES=on``, ``flow/spares.tcl``), on the derivative outline of release 1.1 and the RTL frozen at a6624fd. The layouts below were built on the working tree of commits db6f327 and cb355af (slice on 8 threads, cluster on 4) and signed off whole with ``--record``.

Trials
------

Each trial ran the slice to global route, where a change shows in a few minutes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed WNS (ps)
     - First global route
     - Decision
   * - s1
     - 79 groups on a 12.96 um grid, band sized for engines and spares at 60%, outline density 0.55
     - +24.6
     - 2 M2 edges over, in the engine band at (62.7, 129.4) um and just east of it
     - rejected
   * - s2
     - as s1, band at 58%
     - +19.0
     - 1 M2 edge over at the band's south-west corner (82.1, 101.5) um
     - rejected
   * - s3
     - as s1, global placement at 0.98 times the outline's density (0.539), which leaves the groups their 2% of room
     - +6.6
     - no overflow, tightest area 105%
     - kept
   * - s4
     - as s3, with a group in each bank pin channel that no grid column crosses (86 groups)
     - +6.6
     - no overflow
     - kept

s3 and s4 left the slice's worst functional path at -5.9 ps after detailed routing (SS, scan off, flow's extraction), and sign-off read -2.5 ps on one endpoint (``xout_ready`` to ``u_xchg_port.xout_label[112]``, an AO32x1 with 7.5 fF of load). The new mend stage swaps low-Vt cells on functional paths under 10 ps for their super-low-Vt twins on the routed layout, which keeps every route: 7 swaps took the path to +11.4 ps.

At the top, a grid of 23.328 x 23.76 um gave only 26 groups, since the spine's usable rows lie in two bands around the keep-out's split rows; 25.92 x 10.8 um gave 96. The cluster's full global route after repair then left two edges of the south ports' widely spaced M7 wires one track over after 100 rounds (``ahb_hwdata[20]`` and ``[23]`` over slice 1 at x = 269.6 um); the same layout passed with 300 rounds, and with the port wires' spacing at 2 in place of 3 times, so 300 rounds were kept and the spacing left as it was. The final grid, 20.304 x 10.8 um with no group in the rows within half a pitch of the rows split at the keep-out, gave 90 groups.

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
   * - slice
     - 86 (16 in the engine band)
     - 1,204
     - 142.9
     - 2.1% of 6,738.5 um2
     - 17.9
   * - top
     - 90
     - 1,260
     - 149.6
     - 2.0% of 7,423.5 um2
     - 46.5

``make spares`` passed on both final DEFs, and ``make spares-fault`` failed the check on the slice without the engine band's groups and on the top without the groups of the spine's middle, the AHB-Lite block's.

Sign-off
--------

Both runs used ``--record``, which wrote their figures to ``runs/signoff.csv`` in place of release 1.1's, so the record check had nothing to compare (N/A)::

   SIGNOFF OPEN gce_slice (not signed off): 27 passed; open: constrained; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL gce_cluster (not signed off): 26 passed; failed: ir; open: constrained, levels; not applicable: frozen, antenna, rebuilt, faults, record

The constraint check counts every spare flip-flop as a register clock pin without a clock::

   OPEN  constrained  16 of 19 items passed
           fail clock/func: 86 register clock pins have no clock: spare_g000_flop/CLK, spare_g001_flop/CLK, ...
           fail registers: 86 registers are clocked in no mode: spare_g000_flop/CLK, ...

Their clock pins are held low by design, the command has no listing for such registers, and its notes say that spare flip-flops need no entry, so the item stands in ``signoff/pending`` as a fault of the command (``tool:``), in the whole run and in the early run, and the flow's own constraint check, which fails on any register without a clock other than the spares, stands in. A first whole run of the slice, before ``[[allow]] what = "undriven"`` named the spares' clock pins, also failed the structure check on them (158 pins). The cluster's levels check is open because the slice's run is open.

The top's IR misses its share::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.3613 % (at most 1.2), 16.5 mV at clkbuf_9_1_0_core_clk (203.58, 218.97)
           fail drop/VSS: 2.5366 % (at most 1.2), 17.8 mV at clkbuf_9_1_0_core_clk (203.58, 219.24)

The buffer is a core-clock trunk buffer in the first row above the monitor's keep-out. The power grid cuts the M1 and M2 rails at y = 218.97 to 219.51 um between x = 192.086 and 214.156 um, over the keep-out and its margin, while the floorplan splits only the rows that touch the keep-out (up to y = 218.97 um), so that row keeps its sites over the keep-out's width with no rail of its own, and a cell there draws its current through its neighbours' rails. Release 1.1's layout had no cell there, and its worst drop was 0.876%. Splitting the two rows above the keep-out as well is the fix; it needs a new base and was not made in this run. Both rails stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Cluster
     - Release 1.1 (``r22_release_1_1``)
   * - setup slack at SS
     - +15.2 ps
     - +105.2 ps
     - +20.2 and +86.8 ps
   * - hold slack at FF
     - +10.6 ps
     - +7.0 ps
     - +10.5 and +8.4 ps
   * - power at the workload
     - 34.36 mW
     - 293.3 mW (each slice at its run's 34.36 mW)
     - 34.0 and 290.5 mW
   * - IR, VDD and VSS
     - 0.573% and 0.457% (share 0.6%)
     - 2.361% and 2.537% (share 1.2%), missed
     - 0.523% and 0.519%; 0.876% and 0.718%
   * - cell area, spares included
     - 6,881.4 um2
     - 7,573.0 um2 (the top's own)
     - 6,600.7 and 7,368.6 um2
   * - cells as placed, spares apart
     - 44,590 and 1,204 spares
     - 52,685 and 1,260 spares
     - 42,847 and 52,247
   * - wire length
     - 408,121 um
     - 1,037,915 um
     - 390,785 and 1,054,300 um
   * - AND gates a thousand cycles
     - 111.1
     - 111.1 (goal at least 111)
     - 111.1

The slice's run took about 25 minutes; the cluster's two first runs were killed by the kernel for memory while other runs shared the machine, and the third, alone but for the ECO's run on 4 cores, took about 63 minutes.
