Integration notes
=================

The garbling cluster ``gce_cluster`` is a hard block for the accelerator's top, which carries four of them. Each cluster holds eight copies of the hardened slice ``gce_slice`` beside a spine of its own logic. The design is built with one hash engine a slice (``ENGINES`` = 1), so a slice finishes one AND gate every 72 core cycles and the cluster 111.1 AND gates a thousand cycles. This page tells you what you receive for both levels, and what you need to place, power, clock, time and test the cluster. The ports and registers are in :doc:`interface`, and the function and sizes behind them in :doc:`spec`. The figures on this page are release 1.3's: the slice of release 1.2 and the cluster on the keep-out base with ECO 1, the layouts of commit 8a0e764, their sign-off runs and own checks (run ``r29_keepout_base``) and the hand-off made on them (run ``r30_release_1_3``). Earlier releases' figures are in their run records, release 1.0's at commit 5e85e21, release 1.1's at d2e466d and release 1.2's at 99ce24f. The section Spare cells and ECO 1 below says what the spares and ECO 1 change for you.

Views
-----

``make handoff`` builds both levels, checks that their sign-off runs judged these very layouts, and gathers every view in ``build/handoff/gce_cluster`` and ``build/handoff/gce_slice``. Each file is named after its level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
   * - Layout
     - ``LEVEL.gds``, the cluster's with the slice merged for its eight instances
     - 
   * - Netlist
     - ``LEVEL.v``, the routed netlist with fill and tap cells
     - 
   * - Abstract
     - ``LEVEL.lef``
     - 
   * - Timing views
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS, TT, FF
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - SS with maximum RC, TT, FF with minimum RC
   * - Constraints
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - one file for each mode and corner
   * - Pins by edge and layer
     - ``pins.txt``
     - 
   * - Timing reports
     - ``timing/MODE/CORNER/summary.txt`` and ``paths.rpt``, and ``build/handoff/timing.rst`` over both levels
     - SS, TT, FF
   * - IR and power
     - ``build/handoff/ir/summary.rst``, the IR reports and maps
     - the workload's corner, TT
   * - Read-back
     - ``build/handoff/readback.rst``
     - SS, TT, FF

The corners are ASAP7's SS at 0.63 V and 100 C, TT and FF. The parasitics are sign-off's own extraction. ASAP7 has one set of extraction rules, so the three files hold the same values, and each pairs with the Liberty of its corner.

Each timing view is written in a session with only its corner loaded and from the functional constraints without a driving cell on the clock port, so its clock-to-output delays are those of that corner alone. The cluster's views time the slices through the slices' views of the same corner and leave out exceptions with ``-through`` or ``-to``, so they can be tighter than the cluster itself.

Each ``paths.rpt`` gives the worst setup and hold paths of every group: register to register, from the inputs, to the outputs, each clock-domain crossing, and at the cluster the exchange and command legs to and from the slices' pins. ``summary.txt`` gives the worst and total negative slack of setup and hold and the endpoints timed and excepted.

Libraries
~~~~~~~~~

Time both levels with the kit's standard cells at the corner you need, with two exceptions.

* The label banks are the kit's ``fakeram_256x128``, which has a typical view only. It serves every corner, and the constraints derate its cells by 10% early and late in place of 5%.
* The kit's clock gates (``ICG*``) condition their CLK to GCLK arc on ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 the timer takes that arc as cut, and every register behind a gate goes unclocked in shift mode. Read run-time copies of the kit's sequential libraries without that condition. ``flow/handoff/icg_view.py`` writes them, and ``make handoff`` puts them in ``build/handoff/kit``. The functional mode times the same with either library.

Constraints
-----------

The flow's constraints in ``constraints/`` count each port budget from the mean clock arrival at the level's registers, through a procedure of the sign-off tool that your timer does not have. The hand-off constraints are written from them on the routed layout, with every figure resolved, and contain no ``source`` and no procedure. ``flow/handoff/sdc.tcl`` reads the flow's constraints on the routed netlist and parasitics in OpenROAD's timer, and ``flow/handoff/sdc.py`` writes the file. Times are in ps and loads in fF.

Every port delay in a hand-off file is a plain number against its clock, counted from the clock edge at the clock port, with the clocks propagated. The clock arrival at the register nearest the mean, at that corner, is folded into each delay. A ``-max`` delay takes its late arrival and a ``-min`` delay its early one, added at inputs and taken off at outputs. Use the file of the corner you time, because the arrival differs by corner. The header of each file names that register and gives its early and late arrival.

The budgets outside the cluster, from the mean arrival, are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, min and max (ps)
     - Output, min and max (ps)
   * - ``desc_*``, ``label_*``
     - ``core_clk``
     - 0 and 425
     - 0 and 470
   * - ``rand_*``
     - ``core_clk``
     - 0 and 375
     - 0 and 470
   * - ``rec_*``, ``color_*``
     - ``core_clk``
     - 0 and 470
     - 0 and 470
   * - ``ahb_*``
     - ``fab_clk``
     - 0 and 900
     - 0 and 900
   * - ``scan_in``, ``scan_en``, ``scan_out`` (bit 5 on ``fab_clk``)
     - ``core_clk``
     - 0 and 425
     - 0 and 470
   * - every port in shift mode
     - both
     - 0 and 3,000
     - 0 and 3,000

A slice port has 611 ps outside the slice each way in the functional mode (65% of the period) and 3,000 ps in shift mode. Every input has a ``BUFx4_ASAP7_75t_R`` as its driver and every output a 10 fF load. Setup uncertainty is 28 ps and hold uncertainty 8 ps.

``make handoff-readback`` reads the hand-off netlist, parasitics and constraints of each level, mode and corner back into OpenROAD's timer, the cluster on the slice's abstract and timing views, and compares the slack of every endpoint on a port path with sign-off's own timing. It fails on a difference over 2 ps. The largest difference on the current layouts is 0.008 ps, and ``build/handoff/readback.rst`` holds the table. ``make handoff-faults`` shows that the comparison fails when one delay of a hand-off file is changed by 5 ps, and that each other hand-off check fails on a planted fault.

Placement and pins
------------------

The cluster's outline is 609.336 x 381.510 um and the slice's 140.832 x 149.580 um, the derivative outline of release 1.1 (release 1.0, commit 5e85e21, had 645.624 x 404.190 um and 149.904 x 160.920 um). The cluster is two rows of four slices with a 72 um spine between them, from y = 154.710 to 226.800 um. The cluster's abstract blocks M1 to M9 over the whole outline apart from its pins, so route nothing of your own across it.

.. list-table:: Cluster pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``desc_*``, ``label_*``, ``rand_*``
     - M4 and M6
   * - east
     - ``rec_*``, ``color_*``
     - M4 and M6
   * - south
     - ``ahb_*``, ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M7

The slice has all 688 signal pins on M5 along its spine edge, which is its north edge in its own frame, at a 0.144 um pitch from x = 4.140 to 106.524 um in the slice's frame. The south row is mirrored about the x axis, so every slice faces the spine. ``pins.txt`` of each level gives the span of every pin group along its edge.

Keep the voltage and process monitor in the keep-out, a 20.034 x 20.250 um box from (193.104, 198.720) to (213.138, 218.970) um in the cluster's frame. It holds the 20 x 20 um square centred at (203.112, 208.7775) um, a third of the way in from the west edge and in the middle of the spine's north half, with each edge rounded outward to the cluster's grid. The cluster has no cells and no routing on M1 to M7 inside it, and no bump above it. Its M8 and M9 meshes pass over it.

Power
-----

The cluster takes its supply from 84 bumps at a 50 um pitch in a checkerboard of VDD and VSS, 42 of each, and none over the keep-out. Each bump is a 4 x 16 um VDD or VSS pin on M9 in the abstract. Their centre lines form 12 columns from x = 28.121 to 578.121 um and 7 rows from y = 33.845 to 333.845 um. Sign-off feeds each bump at three points 5 um apart on the M9 strap under it, which ``signoff/gce_cluster.derivative.bumps.toml`` lists (``signoff/gce_cluster.release-1.0.bumps.toml`` for release 1.0's outline). The slice's supply pins are its M6 straps across its whole width, which the cluster's M7 straps reach.

The static IR limit is 3% of the supply at 1.25 times the power-virus power, which is 2.4% at the workload's own power, counted from ideal supplies at the bumps. It is shared as below. The drops of the two levels add, because the slice's grid hangs from the cluster's.

.. list-table::
   :header-rows: 1

   * - Part
     - Share at the workload (%)
     - Share at 1.25 times (%)
     - Drop at the workload, VDD and VSS (%)
   * - slice grid
     - 0.6
     - 0.75
     - 0.407% and 0.342%
   * - cluster grid, from the bumps to the slices' pins
     - 1.2
     - 1.5
     - 0.798% and 0.711%
   * - left for the chip above the bumps
     - 0.6
     - 0.75
     - 

Your grid, bumps and package above the cluster must keep within the part left for the chip if the 3% counts from your supply. At every clock buffer and clock gate the limit is 2% at 1.25 times the power, 1.6% at the workload over both levels, and the worst clock cell sees a drop of 1.204% on VDD and 1.053% on VSS at the workload (1.51% and 1.32% at 1.25 times).

The cluster draws 291.8 mW at TT on the power-virus workload, every label bank counted at 3 mW. At 1.25 times that power a bump carries 12.4 mA on average. ``build/handoff/ir/summary.rst`` gives the power by group and the drop of each level and net, and the maps of both levels and nets lie beside it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 941 ps (1.0625 GHz)
     - slices and most of the spine
   * - ``fab_clk``
     - 2,000 ps (500 MHz), asynchronous to ``core_clk``
     - AHB-Lite registers
   * - shift clock on both ports
     - 10 ns
     - every flip-flop in shift mode

``core_clk`` reaches the eight slices through a balanced trunk from the south edge, and the spine's registers are balanced to the slices' mean insertion delay. ``fab_clk`` has a small tree at the AHB-Lite block. The insertion delay below is the late arrival from the clock pin at the register nearest the mean arrival, which the hand-off constraints fold into the port delays (its early arrival goes into the minimum delays).

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 469 ps
     - 348 ps
     - 282 ps
   * - ``fab_clk``
     - 289 ps
     - 215 ps
     - 176 ps

Skew across the hierarchy is at most 100 ps, measured flat over both levels, and is 28.9 ps at SS on ``core_clk``. Each slice has 13 clock gates and the spine 52, all the kit's ICG cells behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``. Every gate passes the clock while ``scan_en`` is 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``core_clk`` cycles
   * - ``fab_rst_n``
     - ``fab_clk``
     - 8 ``fab_clk`` cycles

Both resets are active low and asynchronous at the pins. Both clocks must run while either reset is low. Each pin feeds only its domain's reset synchronizer, so the constraints bound its wire to one core period with the clock latency ignored and drop its hold check. Each slice gets a registered copy of the core reset from the spine, which is timed like data at the slice's ``core_rst_n`` pin.

Test
----

Every flip-flop is a scan flip-flop, and the cluster brings out 54 chains on ``scan_in`` and ``scan_out``. The spare flip-flops of release 1.2 stand outside the chains, with their clocks held low. In shift mode ``scan_en`` is 1, both clock ports carry the 10 ns shift clock, and every port has 3,000 ps outside. The crossings keep their functional bound of one core period in shift mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Length
     - Returns the pattern
   * - 0 to 3
     - ``core_clk``
     - spine
     - 1,897 each
     - inverted
   * - 4
     - ``core_clk``
     - spine
     - 1,894
     - as shifted in
   * - 5
     - ``fab_clk``
     - spine
     - 449
     - inverted
   * - 6n + 6 to 6n + 11
     - ``core_clk``
     - slice n
     - 1,332 each
     - as shifted in

The chains are stitched by location, in a serpentine over bands of the core, and none ends on a synchronizer's first stage.

Scan can still shift the global offset out, although ECO 1 keeps the fabric from reading it back: the offset registers, the clock-domain handshake's holding register, the core's configuration register and every slice's copy of the offset lie on chains. The chip must therefore keep scan locked in the field, with ``scan_en`` held low and the chains out of reach of any software or outside pin. The order of each chain is in the routed netlist, from the ``scan_in`` port through the ``SI`` pins. ASAP7's scan flip-flop has only an inverted output, and each link joins one flip-flop's ``QN`` to the next one's ``SI``, so every stage inverts. The flip-flop at position k of a chain, counted from 1 at ``scan_in``, holds the bit shifted into it inverted k - 1 times, and a chain of odd length returns its pattern inverted.

Tester channels
~~~~~~~~~~~~~~~

Brought out as they are, the chains of one cluster need 54 scan inputs and 54 scan outputs, 108 tester channels, and the four clusters of the accelerator need 216 chains and 432 channels. The cluster has no compression and no chain multiplexer of its own: joining chains, or putting a compressor in front of them, is the chip's choice. A joined chain is as long as its parts together, so one load takes that many shift cycles of 10 ns, and it returns its pattern inverted when its total length is odd. The simple groupings give these chains for one cluster; the six spine chains stay as they are in each.

.. list-table::
   :header-rows: 1

   * - Grouping
     - Chains a cluster
     - Channels a cluster
     - Channels for four clusters
     - Longest chain
     - One load at 10 ns
   * - none, as delivered
     - 54
     - 108
     - 432
     - 1,897 flip-flops (spine)
     - 19.0 us
   * - the six chains of one slice joined
     - 14
     - 28
     - 112
     - 7,992 flip-flops (one slice)
     - 79.9 us
   * - chain k of the four slices of a row joined, for each k
     - 18
     - 36
     - 144
     - 5,328 flip-flops (four slice chains)
     - 53.3 us
   * - every chain of a row's four slices joined
     - 8
     - 16
     - 64
     - 31,968 flip-flops (four slices)
     - 319.7 us

Each slice chain holds 1,332 flip-flops, an even length, so a joined chain of slice chains returns its pattern as shifted in. The spine's chains 0 to 3 and 5 return it inverted (first table of this section), and joining one of them to slice chains keeps that inversion.

Clock-domain crossings
----------------------

Every crossing is bounded to one core period with the clock latency ignored, and has no hold check between the unrelated clocks.

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
     - Scheme
   * - ``core_rst_n``, ``fab_rst_n``
     - pin to its own domain
     - reset synchronizer of two stages, functional mode
   * - ``core_status``
     - ``core_clk`` to ``fab_clk``
     - each status bit an independent level through its own two-stage synchronizer
   * - ``u_cdc_handshake.request``, ``acknowledge``, ``dirty``
     - both ways
     - four-phase handshake of the configuration transfer, each signal through a two-stage synchronizer
   * - ``u_ahb_regs.hold``
     - ``fab_clk`` to ``core_clk``
     - a level set by software, through a two-stage synchronizer
   * - ``u_cdc_handshake.holding_offset`` and ``holding_tweak`` to ``config_high`` and ``config_tweak``
     - ``fab_clk`` to ``core_clk``
     - qualified, since the fabric's holding register is stable from before the request rises until the acknowledge falls, and the core loads it when its synchronized request rises

Estimates
---------

The label banks have a typical Liberty view only, and it stands in at SS and FF with a 10% derate. The slack of every path into or out of a label bank at SS and FF is therefore an estimate, and so are the slice's timing views at those corners where they rest on such paths. The slice's ports are registered on both sides, so no port path passes a bank. Power and IR count each bank at exactly 3 mW, read every cycle, rather than from a model, so the power figures and the IR drops are estimates in the same way.

Spare cells and ECO 1
---------------------

From release 1.2 both levels carry spare groups in their base layers, so that a later change can be made on metal and via layers alone: 86 groups a slice and 90 at the top, each with two NAND2, two NOR2, two inverters, an AOI21, an OAI21, an XOR2, a buffer, a scan flip-flop and a clock gate, held by a tie-high and a tie-low cell. Their names start with ``spare_``, and the hand-off lists every spare cell of each level by type and place (``spares.txt``), each marked free or used. The cluster goes out with ECO 1, which took three spares of group ``spare_g007`` (``spare_g007_nand20``, ``spare_g007_inv0`` and ``spare_g007_nor20``); they are marked used, and a later ECO takes free spares only. The spares' outputs are open and their inputs tied, so they have no timing paths; the spare flip-flops and clock gates have their clocks held low and stand outside the scan chains. Your own timing checks may list the spare flip-flops as registers without a clock.

The cluster is handed off with ECO 1, built on the base's routed layout with no cell added, removed, moved or resized: three spares of one group of the spine were rewired, 25 nets were routed again on M1 to M6 and their vias, and M7 to M9 are the base's. The offset registers now read as zero. Scan can still shift the offset out, as the section Test says, so keep scan locked in the field.

Known limits
------------

:doc:`spec` gives each limit with its figures.

* Every write to a slice holds one of its eight parking entries from admission until it lands, so wide output masks lower the AND rate. The power-virus workload keeps its AND masks to the gate's own slice and sends full-mask XOR gates between them, which gives the most activity.
* A stream of writes into one bank delays a ready gate's read by at most 4n + 2 cycles, where n is the number of older gates in its window that are ready or become ready meanwhile (at most 30 cycles).
* The cluster draws one random bit for each AND gate and uses it for both dicing coefficients of the scheme, which halves the randomness that masks the control bits.
* The power-virus workload cannot keep every bank busy each cycle. At most about 10 of the 32 bank accesses a cycle can be in use, and the parking entries bind first, at 11.6% for the workload.

Two engines a slice
-------------------

``gce_slice`` has the parameter ``ENGINES``, which may be 1 or 2. At 2 each slice holds two hash engines, which run the six hash passes of an AND gate three each, so a slice finishes one AND gate every 36 cycles and the cluster 222 a thousand cycles. That cluster was about 466,000 cells as placed, on a slice of 158.976 x 172.260 um and a cluster of 681.912 x 426.870 um with 52 bumps of each net, and it drew 378.8 mW on the workload. Its slice holds 9,784 flip-flops, so five of a slice's chains hold 1,631 and one 1,629, and each returns its pattern inverted. Building it needs new layouts of both levels, a new bump list (``make bumps-cluster``), a new sign-off run of each level and a new hand-off. Every other figure on this page then changes, apart from the budgets, the spine's chains and the crossings.
