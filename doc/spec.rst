Eupheme-GCE specification
=========================

Eupheme-GCE is one garbling cluster of a two-party computation accelerator. It garbles boolean circuits gate by gate with the three-halves scheme, in which XOR and NOT gates are free and an AND gate costs six hash calls and a 192-bit ciphertext with five control bits. The cluster holds eight identical slices (``gce_slice``) under a top (``gce_cluster``) that steers descriptors, exchanges labels between slices, merges the garbled records and holds the AHB-Lite registers. It is built in ASAP7 and signed off at 1.0625 GHz at SS, 0.63 V and 100 C.

The ports, formats, registers and order rules are in :doc:`interface`. This page gives the function, the pipeline, the clocking, the floorplan and the sizes behind them.

Function
--------

You feed the cluster a stream of gate descriptors in topological order. Each descriptor names the slice that runs the gate, its opcode, its input and output wire addresses, a mask of the slices that will read its output, and a gate index. The top admits one descriptor a cycle and broadcasts it on the command bus, a 212-bit beat that runs the length of the spine past every slice. Every slice sees every beat. The named slice takes the gate into its issue window, and every slice in the mask allocates a pending-write entry for the output label.

A slice issues a gate once its inputs are readable. It reads the input labels from its four label banks, forms both labels of each input in label prep, and for an AND gate runs six hash passes back to back on its hash engine. The assembly combines the hash outputs with the input labels and the offset into the output label and the ciphertext. The output label goes to the slice's own banks if the slice is in the mask and to the other slices through the label exchange. The records leave through the record merge at the east edge.

Hash
----

The hash is Keccak-p[1600, 12] in the TurboSHAKE128 form, following the three reference implementations listed under References. Keccak-p[1600, 12] is the last twelve rounds of Keccak-f[1600], so round k of a pass (k = 0 to 11) uses the round constant of Keccak-f round 12 + k.

Each call absorbs one block into a zero state. The block is the 24-byte message made of the 128-bit label (lane 0 holds label bits 63:0, lane 1 bits 127:64) and the 64-bit tweak (lane 2), then the domain byte 0x1F (lane 3 is 0x1F), and the last padding bit (bit 63 of lane 20). The rate is 168 bytes. The call's output is 65 bits: the pad, lane 0 of the permuted state, and the bit, bit 0 of lane 1.

An engine runs one round a cycle. The load multiplexer sits in front of the round logic, so the first round runs in the cycle the block is loaded and a pass takes exactly 12 cycles. The result is taken from the state register in the cycle the next pass loads.

The tweak of a call is the tweak base xor the gate index shifted left by two, with the call's group in the low two bits: 0 for the two calls on A labels, 1 for the two on B labels and 2 for the two on A xor B labels.

Three-halves garbling
---------------------

The scheme follows Rosulek and Roy, "Three Halves Make a Whole? Beating the Half-Gates Lower Bound for Garbled Circuits", Section 5. A label X has halves X_L (bits 127:64) and X_R (bits 63:0), and its color is bit 0. The global offset D has color 1. The input zero labels are A0 and B0, with A1 = A0 xor D and B1 = B0 xor D, and their colors are pa and pb.

Label prep forms A0, A1, B0, B1, A0 xor B0 and A0 xor B1. The engine hashes them in the order below, and the assembly sorts the results by color: h0 and h1 are the hashes of the A labels of color 0 and 1, h2 and h3 those of the B labels, and h4 and h5 those of the A xor B labels of color 0 and 1.

.. list-table:: Hash calls of one AND gate
   :header-rows: 1

   * - Call
     - Label
     - Tweak group
   * - 0
     - A0
     - 0
   * - 1
     - A1
     - 0
   * - 2
     - B0
     - 1
   * - 3
     - B1
     - 1
   * - 4
     - A0 xor B0
     - 2
   * - 5
     - A0 xor B1
     - 2

The slice is built with one engine (``ENGINES`` = 1), which runs the calls in the order 0 to 5. Built with two, engine 0 runs the even calls and engine 1 the odd ones, three passes each.

The control matrix M has five rows and six columns over GF(2). Its columns select from v = (LA, RA, LB, RB, D_L, D_R), the halves of the A label of color 0, of the B label of color 0 and of the offset. Row i applied to v is the xor of the columns whose entry is 1. With na = not pa, nb = not pb and the gate's random bit r:

* C_L = row 0 of M applied to v, xor p0 xor p4
* C_R = row 1 applied to v, xor p2 xor p4
* G0 = row 2 applied to v, xor p0 xor p1
* G1 = row 3 applied to v, xor p2 xor p3
* G2 = row 4 applied to v, xor p4 xor p5
* z0 = r xor b0 xor b4, z1 = r xor b2 xor b4, z2 = na xor b0 xor b1, z3 = nb xor b2 xor b3, z4 = na xor nb xor b4 xor b5

Here p and b are the pad and bit of each hash call. C = (C_L, C_R) is the zero label of the output wire. The table below gives M for each color pair and random bit, as six-bit rows (column 0, LA, on the left).

.. list-table:: Control matrices
   :header-rows: 1

   * - pa pb r
     - row 0
     - row 1
     - row 2
     - row 3
     - row 4
   * - 0 0 0
     - 001000
     - 010000
     - 010100
     - 101000
     - 100111
   * - 0 0 1
     - 010100
     - 101000
     - 010110
     - 101001
     - 100100
   * - 0 1 0
     - 001000
     - 010000
     - 110001
     - 110111
     - 011101
   * - 0 1 1
     - 010100
     - 101000
     - 110011
     - 110110
     - 011110
   * - 1 0 0
     - 001000
     - 010000
     - 101111
     - 001110
     - 111010
   * - 1 0 1
     - 010100
     - 101000
     - 101101
     - 001111
     - 111001
   * - 1 1 0
     - 001010
     - 010001
     - 001010
     - 010001
     - 000000
   * - 1 1 1
     - 010110
     - 101001
     - 001000
     - 010000
     - 000011

The paper draws two random dicing coefficients a gate. The cluster has one random bit a gate and uses it for both, which halves the randomness that masks the control bits. This is a known weakness of the specification as it stands.

The model in ``model/`` holds the garbler and the evaluator, and its self-test shows that the evaluator recovers C0 xor (a and b) D for every input pair. XOR gates give A0 xor B0, NOT gates give A0 xor D, and the decoding bit of an output wire is the color of its zero label.

Slice pipeline
--------------

An AND gate in steady state, with S the cycle its first pass starts:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Issue. The window picks the oldest eligible gate and loads the bank address registers.
   * - 1
     - Bank read of A, and of B when it lies in another bank.
   * - 2
     - A and B captured from the banks. Bank read of B when A and B share a bank, captured in cycle 3.
   * - 3 to 4
     - The labels move into the hash scheduler's next-gate slot, which the issue reserved.
   * - S to S + 71
     - The engine runs the six passes back to back. The scheduler forms A1, B1, A0 xor B0 and A0 xor B1 as it loads the engine's input register.
   * - S + 73
     - The output label enters the output register and both record beats go to the record port.
   * - S + 74
     - The local write lands or parks, and the label goes to the exchange.

The assembly does not keep six hash results. It holds an accumulator of five 64-bit halves and five control bits, which it sets up in the first six cycles of the gate's passes from the control-matrix columns, and into which it xors each pass's pad and bit as the pass ends. An unloaded AND gate takes about 79 cycles from issue to the output register.

The hash scheduler starts the next gate's passes in the cycle the last pass of the current gate ends, so the engine never idles while an AND gate waits. A slice finishes one AND gate every 72 cycles, and XOR, NOT and OUTPUT gates issue between them without a hash.

Pending writes and the parking buffer
-------------------------------------

Every slice sees every descriptor, so each slice knows all reads and writes of its own copy of each address in descriptor order. A slice keeps a table of pending writes, one entry for each write that the top has announced to it and that has not landed. Each entry holds the address, the write tag, the label once it has arrived (the parking buffer), a link to the newest older pending write of the same address, and the set of older gates in the window that still have to read that address. A gate's input links to the newest older pending write of its address when the gate enters the window. The entry lands when its label is present, its older write has landed, its set of readers is empty and its bank is neither held for a second read nor held for a chosen gate that lost it (see the order rules in :doc:`interface`). A slice lands one entry a cycle, parked labels first, then the exchange, then the local write. A read counts as done when the memory has accepted it, so a gate whose second operand is read in cycle 1 still holds back a write of that address in cycle 1. The written bits, one for each of the 1,024 addresses, mark the addresses that have ever landed since the last core reset.

Because each entry has its own storage, an output label always has a place to go, and no gate ever waits for a younger one. The oldest gate in the cluster can always finish, which rules out deadlock. The top sizes the parking buffer by credits: eight entries a slice, and 64 write tags, which is the sum over the slices.

These rules were model-checked in Murphi after the RTL was written, at the smallest sizes at which requests collide, and :doc:`ordering` gives the models, what they check and leave out, and what they found.

Exchange latency
----------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
   * - 0
     - Output label in the writing slice's output register, local write due
   * - 1
     - ``xout`` register at the slice boundary
   * - 2
     - Hub input register
   * - 3
     - Hub output register, after grant and multiplexer
   * - 4
     - ``xin`` register at the destination slice boundary
   * - 5
     - Bank write, written bit set
   * - 6
     - Bank read of the new label, for a gate issued in cycle 5

The requirement is seven cycles. Each leg between a slice and the hub is at most about 330 um, which repeated M4 or M6 covers in under 250 ps at SS.

Throughput
----------

The port admits one gate a cycle. One engine finishes one AND gate every 72 cycles a slice, which is eight every 72 cycles or 111.1 a thousand cycles in the cluster. XOR and NOT gates need no hash. Built with two engines, a slice would finish one every 36 cycles, 222.2 a thousand cycles in the cluster.

The goal of 111 leaves almost no margin, so it holds in steady state only for a stream that keeps every engine fed:

* Every slice has an AND gate admitted with its inputs readable before its engine finishes the current one. An AND gate that reads the output of the AND gate just before it in the same slice waits for that label to land (about 81 cycles after the first gate's passes start), which leaves the engine idle for about 9 cycles.
* The window of eight gates is not filled by gates that wait on one AND gate's output. Seven gates that read the output of a running AND gate fill the window, the next AND gate of that slice cannot be admitted, and admission stops for the whole cluster until the output lands.
* The parking entries of each slice hold every write that is announced to it (see Known limits).

The figure counts whole 72-cycle periods after the engines are full. From the first descriptor to the last record, filling and draining the pipeline add about 85 cycles, so the rate over a whole run approaches 111 only over about 10,000 AND gates.

The requirements ask the power-virus workload to keep every bank busy each cycle. That cannot be reached: the port admits one gate a cycle, a gate makes at most three bank accesses (two reads and one local write), and each slice lands at most one write a cycle, so at most about 10 of the 32 bank accesses a cycle can be in use (two reads and a write in the gate's slice and a landing in each of up to seven others), under a third. The parking entries bind well before that. A full-mask XOR gate needs a free entry in all eight slices and holds it about 20 cycles, and an AND gate holds one in every slice of its mask for about 100 cycles, so the port carries at most about 0.3 full-mask gates a cycle.

The workload therefore keeps the engine of every slice hashing with random labels and fills the port with full-mask XOR gates. In each cycle in which fewer than two descriptors wait at the port, it sends an AND gate for a slice that has fewer than two AND gates in flight and whose last record is at least 20 cycles old, the longest due first, and otherwise a full-mask XOR gate. It measures over 60 whole periods of 72 cycles in steady state (run ``test=workload,seed=11``, plusarg ``and_mask_width``):

.. list-table::
   :header-rows: 1

   * - AND mask width (slices)
     - AND gates a thousand cycles
     - Bank occupancy
     - Exchange beats a cycle
   * - 1
     - 111.1
     - 11.6%
     - 2.38
   * - 2
     - 111.1
     - 9.2%
     - 1.86
   * - 3
     - 111.1
     - 6.9%
     - 1.39
   * - 4
     - 111.1
     - 5.5%
     - 1.11
   * - 5
     - 109.0
     - 3.7%
     - 0.73
   * - 6
     - 100.9
     - 3.1%
     - 0.65
   * - 7
     - 87.7
     - 2.6%
     - 0.56
   * - 8
     - 84.7
     - 2.7%
     - 0.60

Every AND destination takes parking entries away from the full-mask XOR gates, which make more accesses, so the narrowest mask gives the most activity. The workload uses masks of one slice for its AND gates, 11.6% bank occupancy and 2.38 exchange beats a cycle, and this activity drives power and IR at both levels. The power analysis counts every SRAM at the required 3 mW, read every cycle.

Size
----

The plan estimated about 27,000 cells a slice and 16,000 at the top, about 232,000 in the cluster. The sizing parameter is the number of hash engines a slice, which the requirements allow to be 1 or 2 after the first synthesis, and 1 brings the cluster nearest the plan. Synthesis at one engine gives the figures below (``make sizes-slice`` synthesizes each unit alone with the slice's settings). Nothing was added or removed to approach the estimate, which the measured figures replace.

.. list-table:: Cells of one slice after synthesis, by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - hash engine (one)
     - 9,679
     - 1,605
   * - hash scheduler, without the engine
     - 2,274
     - 732
   * - wire table (written bits, pending writes, parking)
     - 10,174
     - 2,505
   * - assembly
     - 4,114
     - 512
   * - issue window
     - 3,021
     - 881
   * - label prep
     - 1,677
     - 308
   * - exchange port
     - 1,394
     - 421
   * - free queue
     - 922
     - 272
   * - record port
     - 891
     - 293
   * - label bank wrappers (four)
     - 88
     - 40
   * - slice's own logic (configuration, ports)
     - 598
     - 423
   * - slice
     - 34,832
     - 7,992

The top synthesizes to 29,764 cells with 9,931 registers, so the cluster holds about 308,000 cells after synthesis, eight slices and the top. As placed, a slice holds 42,514 cells besides its 4,506 taps and four SRAMs, and the top 48,488 besides its taps, of which about 7,100 are repeaters on the nets that cross the slices and about 2,100 hold buffers. The cluster as placed therefore holds 388,600 cells and 32 SRAMs (run ``r16_signoff``), about 1.7 times the plan's estimate. On release 1.1's derivative outline a slice holds 42,847 cells besides its taps and the top 52,247, so the cluster holds 395,023 (run ``r21_derivative_signoff``). The present base holds 43,156 cells a slice and 50,069 at the top besides their taps and their spares, so the cluster holds 395,317, and the spares add 1,204 a slice and 1,260 at the top, 10,892 in all (runs ``r25_second_base`` and ``r29_keepout_base``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 941 ps (1.0625 GHz)
     - slices and most of the top
   * - ``fab_clk``
     - ``fab_clk``
     - 2,000 ps (500 MHz)
     - AHB-Lite registers, asynchronous to ``core_clk``
   * - shift
     - both clock ports
     - 10 ns (100 MHz)
     - every flip-flop, mode ``shift``

There are two modes. In ``func`` the scan enable is held at 0, and in ``shift`` it is held at 1 and both clock ports carry the 10 ns shift clock. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5% on-chip variation early and late on cells and nets, and 10% on the SRAMs because their Liberty view is typical only.

The offset and tweak base cross from ``fab_clk`` to ``core_clk`` through a four-phase handshake that the core starts, with the data held stable in a fabric-side register while the request is high. The status bits cross the other way through two-stage synchronizers. Every crossing is bounded by one core period.

Resets
------

Both resets are active low and asynchronous at the pins. ASAP7 has no scan flip-flop with an asynchronous reset, so every flip-flop uses a synchronous reset, and each domain has one reset synchronizer behind a wrapper. The top sends each slice a registered copy of the core reset. The minimum lengths are 16 core cycles and 8 fabric cycles: two synchronizer stages, one spine register and one slice register, and the handshake's two synchronizer stages, with margin. :doc:`interface` gives what each reset does.

Test
----

Every flip-flop is a scan flip-flop. A slice holds 7,992 flip-flops and the top 9,931 of its own (9,482 on ``core_clk`` and 449 on ``fab_clk``), so the top needs five chains on ``core_clk`` and one on ``fab_clk``. A slice keeps six chains of 1,332 flip-flops, because four would hold 1,998 each, which leaves no room under 2,000 for a change, and the six chain ports of each slice stay as they are at the cluster. Every chain stays under 2,000 flip-flops (the longest, at the top, holds 1,897), and none ends on a synchronizer's first stage. The cluster brings out all 54 chains, its own six and the six of each slice, on ``scan_in`` and ``scan_out``. Scan ports are declared in the RTL with their outputs tied low and are stitched by location after the first global placement. Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

Port timing
-----------

Every slice port is registered on both sides of the boundary. Inside the slice each port reaches its flip-flop within 35% of the period, 330 ps, so the slice's constraints give the outside 65%, 611 ps, counted from the mean clock arrival. The top has that 611 ps for the wire between the slice pin and its spine register. A top leg longer than about 300 um gets a pipeline register. The cluster's own ports have the budgets of the specification's limits (425 ps in on descriptors and labels, 375 ps on random bits, 470 ps out on records and colors, 900 ps each way on AHB-Lite, 3,000 ps on every port in ``shift``), and each reaches a flip-flop through at most one gate, with three exceptions. AHB-Lite inputs pass the address decode before their flip-flops, so that reads need no wait state. ``rec_ready`` and ``color_ready`` drive the selects of the last record multiplexers, and the stream valid inputs pass two or three gates to their flip-flops and clock-gate enables. Their budgets of 900 and 470 ps cover this in the routed cluster.

Floorplan
---------

The cluster is a 1.6:1 rectangle made of two rows of four slices with the spine between them. This section derives release 1.0's outline; release 1.1 builds the smaller derivative outline of the section Derivative outline, with the same arrangement of slices, channels and spine. The outline follows from the slice:

* slice outline from the first synthesis at 48% utilization (cell and SRAM area over core area), with the slice width w and height h tied by the cluster's aspect
* cluster width 4w + 3 x 12 um channels + 2 x 5 um margins
* cluster height 2h + a 72 um spine + 2 x 5 um margins

The slice synthesis at one engine gives 5,266 um2 of cells and 5,618 um2 of SRAMs, so a core of 22,675 um2 at 48%. Solving 4w + 46 = 1.6 (2h + 82) with a 2.16 um core margin, rounded to the pin and row grids, gives the outlines below. The slice flow's floorplan stage builds exactly these, with the cells and SRAMs at 47.7% of the slice's core, and the cluster's floorplan stage builds the die on them (run ``r15_one_engine``).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Core (um)
   * - slice
     - 149.904 x 160.920
     - 24,123
     - 145.584 x 156.600 (22,798 um2)
   * - cluster
     - 645.624 x 404.190 (1.597:1)
     - 260,955
     - the whole die, with the spine from y = 166.05 to 238.14 um

The spine keeps its 72 um. Its global route over the slice abstracts has no overflow, and uses 72.5% of M4 and 64.6% of M6 beside the keep-out and 52.7% and 44.4% at the hub (run ``r15_one_engine``).

Slices 0 to 3 form the south row from west to east and 4 to 7 the north row, mirrored about the x axis so that every slice's pins face the spine. Inside a slice the four SRAMs sit along the far edge, each with a 10 um routing channel on its pin side (in a row in the middle at release 1.0, in two pairs at the ends at release 1.1), and the engine sits in a band beside the spine edge, 90 um wide and centred on it, since a round's wires reach across the whole state and a band stretched over the full width ran out of horizontal tracks. Label prep lies between the banks and the engine, and issue, assembly and the ports along the spine edge, where all signal pins are.

The west end of the spine holds descriptor steering, INPUT pairing and random bits beside the west pins. The exchange hub sits in the middle and the record merge at the east end beside the east pins. The AHB-Lite registers and clock-domain wrappers sit at the middle of the spine's south side, and their pins on the south edge reach them on M7 over a south-row slice. The voltage and process monitor's keep-out is a 20 x 20 um box centered a third of the way in from the west edge, in the north half of the spine, with a placement blockage and routing blockages on M1 to M7, and no bump above it.

Power grid
----------

Each slice has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its supply pins. The top has its own M1, M2, M5 and M6 grid in the spine, and M7 straps over the whole cluster that land on the slices' M6 pins, one pair every 5.4 um to match the slices' M6 pitch. M8 and M9 carry power alone, so they are dense meshes: M8 straps 2 um wide (the layer's widest) in pairs at a 6 um pitch, and M9 straps 4 um wide in pairs at a 12.5 um pitch.

The bumps sit at a 50 um pitch in a checkerboard of VDD and VSS, 42 of each, centred on the keep-out so that none lies above it. Every bump column therefore carries both nets. On release 1.0's outline the array runs in 7 rows from y = 45 to 345 um and 12 columns (the derivative's array is in the section Derivative outline), and keeps bumps 10 um clear of the die edge, so a row or column that would fall nearer is left out. Inside the array every point is within about 50 um of a bump of each net, but the strips along the north and east edges are about 59 and 52 um wide, and the north-east corner is 122 um from the nearest VDD bump. Under each column a VDD strap runs west of the centre line and a VSS strap east of it, so every pad covers one whole M9 strap of its own net. The keep-out cuts M1 to M7 only, and the M8 and M9 meshes carry the current past it.

The static IR limit is 3% of the supply at 1.25 times the power-virus power, so 2.4% at the workload's own power, and 2% at every clock buffer and clock gate, so 1.6%. The drops of the two levels add. The cluster grid keeps 1.2% and the slice 0.6%, which meets 2.4% anywhere, and the project's own script holds the sum at every clock cell to 1.6%. For IR each SRAM counts exactly 3 mW, read every cycle. The kit's SRAM Liberty already charges about 3 mW of clock power, so the power analysis reads a run-time copy of it without its power groups and adds the 3 mW.

Clock tree
----------

Each slice builds its own tree from its ``core_clk`` pin, with the SRAM clock pins on the register tree. The top builds a balanced trunk from ``core_clk`` on the south edge to the eight slice clock pins, and sets the arrival at its own registers to the slices' mean insertion delay from their timing views. Skew is at most 100 ps across the hierarchy, measured flat. ``fab_clk`` has a small tree of its own at the AHB-Lite block.

RTL freeze
----------

The RTL is frozen at commit a6624fd, on which both levels pass their whole sign-off runs (``r16_signoff``, ``r17_make_signoff``). Its RTL has not changed since commit 3ea6397. The outlines are fixed with it: the slice at 149.904 x 160.920 um (24,122.6 um2) and the cluster at 645.624 x 404.190 um (260,954.8 um2), as the floorplan section derives them. From here on, an RTL change needs a reason from a report, a review or a failing test, and is made as an ECO on the frozen database. Release 1.0 signs off these layouts with the outlines as ``die_area_um2`` goals in the limits (run ``r19_release``). Release 1.1 builds the same RTL on the derivative outline, stated below, and keeps those goals as a ceiling (run ``r22_release_1_1``).

Derivative outline
------------------

Release 1.1 builds the RTL of commit a6624fd on a derivative outline that takes back the empty bands beside the slice's bank row. It departs from the 48% start of the floorplan section for area recovery: the outlines are stated, not sized from the synthesis, in the outline table ``flow/outlines.txt``, whose row ``derivative`` the make setting ``OUTLINE`` selects. The floorplans of both levels stop on an outline other than the stated one, and the own utilization and floorplan checks hold the layouts to it (they fail one grid step off it, and on the release 1.0 outline). The outline was fixed after its trial at placement and global route (run ``r20_derivative_trial``) and does not move during closure. The locked ``die_area_um2`` goals stay at the release 1.0 outline as a ceiling.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Core (um)
     - Release 1.0
   * - slice
     - 140.832 x 149.580
     - 21,065.7
     - 136.512 x 145.260 (19,829.7 um2), 54.9% in cells and banks at the floorplan
     - 149.904 x 160.920, 24,122.6 um2, 47.7%
   * - cluster
     - 609.336 x 381.510 (1.597:1)
     - 232,467.8
     - the whole die, with the spine from y = 154.710 to 226.800 um
     - 645.624 x 404.190, 260,954.8 um2

The derivative is 10.9% smaller than release 1.0 at both levels. Its floorplan:

* Banks. Two banks stand at each end of the slice's south edge, flush with the core's sides, at x = 2.160, 28.944, 95.040 and 121.824 um and y = 2.160 um. The west pair is mirrored (MY) so that its pins face east; the east pair keeps R0, pins west. The inner bank of each pair faces the logic band between the pairs (x = 45.664 to 95.040 um over the banks' 84 um), and the outer one reaches it through its 10 um channel. The band holds the logic that reads and writes the banks, which a row of banks in the middle of the edge would leave in two bands 14.8 um wide.
* Logic. The engine band is as in release 1.0, 89.96 x 29.16 um under a 10.8 um strip along the north edge. The rest of the logic takes the band between the bank pairs and the region above the banks, placed at a density of 0.55 (0.60 at release 1.0, which left two M2 edges over at the first global route).
* Pins. All 688 signal pins stay on the slice's north edge, the spine edge, on M5 at a 0.144 um pitch (0.192 um at release 1.0), from x = 4.140 to 106.524 um: the command bus and status from 4.140 to 36.396 um, random bits from 37.116 to 37.404, clock, reset and scan from 38.124 to 40.140, the exchange input from 40.860 to 60.156 and output from 60.876 to 81.468, records from 82.188 to 100.908 and colors from 101.628 to 106.524. The cluster's pins stay on their edges at a 0.64 um spacing.
* Spine. The spine stays 72 um high: its rows are 15.0% full, and its height comes from the 1.6:1 aspect with the slices and from the routes beside the keep-out (M4 70.9%, M6 66.5% in the route check, run ``r20_derivative_trial``).
* Keep-out. The monitor's keep-out holds the 20 x 20 um square centred a third of the way in from the west edge (x = 203.112 um) and in the middle of the spine's north half (y = 208.7775 um). Its edges are rounded outward, to the site grid (0.054 um) in x and the row grid (0.27 um) in y, which gives the box from (193.104, 198.720) to (213.138, 218.970) um, 20.034 x 20.250 um. The cluster's floorplan check and ``make keepout`` fail when the blockage does not contain the whole square or an edge stands more than 0.3 um outside it.
* Rail cut. The power grid cuts the M1 and M2 rails, and its straps up to M7, over the keep-out and a 1 um margin taken out to the site grid in x and to the middle of a row in y: the box from (192.078, 197.505) to (214.164, 220.185) um. The rows stop at the same box, one rectangle for both: the 85 rows from y = 197.37 to 220.05 um end at x = 192.078 um and start again at 214.164 um, so no cell stands on a row whose rails are cut. The cluster's floorplan check and ``make row-rails`` (both levels' final layouts) fail when a row site lies where a rail along its row is cut.
* Bumps. 84 bumps at a 50 um pitch, 42 of VDD and 42 of VSS in a checkerboard centred on the keep-out, none above it: 12 columns with centre lines from x = 28.121 to 578.121 um and 7 rows from y = 33.845 to 333.845 um. ``signoff/gce_cluster.derivative.bumps.toml`` lists their feed points. The strips along the north and east edges are 47.7 and 31.2 um wide, and the north-east corner is 57 um from the nearest bump's centre and 94 um from the nearest VDD bump's.

* IR. The grid is release 1.0's, unchanged. On the workload (run ``r29_keepout_base``) the slice drops 0.407% on VDD and 0.342% on VSS (share 0.6%), the cluster 0.798% and 0.711% (share 1.2%), and the worst clock cell 1.204% on VDD and 1.053% on VSS over both levels (limit 1.6%). At 1.25 times the power the static drops scale by 1.25: 1.51% and 1.32% at the clock cells (limit 2%).

Spare cells
-----------

From release 1.2 on, both levels carry spare cells in their base layers, so that a later change can be made on the metal and via layers alone. They are not in the RTL, which stays as frozen at a6624fd. A flow step places them after global placement and ahead of the clock tree, so the trees, routes and timing of the base are closed with them in place. The make setting ``SPARES`` turns the step on, and it is on by default from release 1.2.

A group holds, side by side in one row, two NAND2x1, two NOR2x1, two INVx2, an AOI21x1, an OAI21x1, an XOR2x1, a BUFx2, a TIEHIx1 and a TIELOx1, a scan flip-flop SDFHx1 and a clock gate ICGx1, all low Vt, 14 cells and 1.662 um2 in 6.16 um of row. The tie cells hold every input: the NAND, AOI and XOR inputs high, the NOR, OAI, inverter and buffer inputs low, so that a NAND can serve as an inverter with one input rewired and a NOR likewise. Every input is on one of the group's two tie nets, the flip-flop's and the clock gate's clock pins included, which the kit's LEF marks USE CLOCK rather than SIGNAL: those clock pins and the cells' other inputs are held low, off every tree, and the timer holds the clock pins at a constant 0, so that neither the sign-off command nor the flow's own constraint checks, which pass over a register clock pin only where the timer holds it constant, need any entry for them. Outputs are open. Gates and ties are dont_touch against the repairs; the flip-flop and the clock gate are not, since the tree builder stops on a dont_touch register. Every spare's name starts with ``spare_`` and its group's number (``spare_g007_nand20``), and the chain rule, the SLVT share and every cell count of this document leave that prefix out; no check passes a spare by its name alone. An ECO that clocks a spare flip-flop or clock gate hangs it on a leaf of its domain's tree, lists it under the frozen clock tree's exceptions with its reason, and states any chain that it relinks.

The groups sit on a grid over each level's rows, half a pitch in from the core's lower left corner. A row segment that no grid column crosses, such as a bank's pin channel, takes one group at its middle on each grid row.

* Slice. The grid pitch is 12.96 x 12.96 um over the band between the bank pairs, the region above the banks and the banks' pin channels. The engine band is an exclusive region, so its 16 groups join the engines' group, and the band is sized for both at 60%: 89.96 x 29.70 um (29.16 um without spares). Global placement runs at 0.98 times the outline's density (0.539), which leaves the groups their 2% of room.
* Top. The grid pitch is 20.304 x 10.8 um over the spine's rows, the AHB-Lite block at the middle of its south side included: three rows of 30 groups at y = 167.4, 178.2 and 189.0 um. The rows split at the rail cut (y = 197.37 to 220.05 um) and at the pin edges hold no group, nor do the rows within half a pitch of them, where the top's global route is tightest (119% of what the detailed router can fill, at the keep-out's north-east corner). The top has no rows in its channels.

.. list-table:: Spare cells by level
   :header-rows: 1

   * - Level
     - Groups
     - NAND2x1
     - NOR2x1
     - INVx2
     - AOI21x1
     - OAI21x1
     - XOR2x1
     - BUFx2
     - TIEHIx1
     - TIELOx1
     - SDFHx1
     - ICGx1
     - Largest distance (um)
   * - gce_slice
     - 86
     - 172
     - 172
     - 172
     - 86
     - 86
     - 86
     - 86
     - 86
     - 86
     - 86
     - 86
     - 18.0
   * - gce_cluster
     - 90
     - 180
     - 180
     - 180
     - 90
     - 90
     - 90
     - 90
     - 90
     - 90
     - 90
     - 90
     - 47.0

The spares take 142.9 um2 in the slice, 2.2% of its 6,639.5 um2 of other cells, and 149.6 um2 at the top, 2.1% of 7,198.5 um2 (runs ``r25_second_base`` and ``r29_keepout_base``). The largest distance is the Manhattan distance from a logic cell's centre to the centre of its nearest group, over every cell but taps, fillers, macros and spares, measured on the final layout: 18.0 um in the slice (a wire-table flip-flop at the west edge above the west banks, at the stated figure to the check's tenth of a micron) (run ``r25_second_base``) and 45.5 um at the top (a buffer just north of the keep-out beside the spine's north pin edge, run ``r29_keepout_base``). The own script ``scripts/check_spares.py`` (``make spares``) reads each level's final DEF and fails when a group count, a count by type or the largest distance is off this table, when an input of a spare, its clock pin included, is off its group's tie nets, or when the output of a spare other than a tie cell is connected; on the ECO's layout the spares that its plan names are passed over (``make spares-eco``). It fails on the slice with the engine band's groups removed, on the top with the groups of its middle, the AHB-Lite block's, removed, and at each level on a copy with one spare flip-flop's clock pin cut off its tie net (``make spares-fault``).

The top synthesizes to 29,755 cells of its own before the spares go in (29,813 on the first spare base and 29,764 at release 1.0, each on its own slice views), against 32,000 planned, and the spares add 1,260 placed cells, which stand apart from that count. Counted together they would be 31,015, so the top's room below its planned count (design review, N3) is 3.1% with the spares and 7.0% without.

After detailed routing the slice's mend stage swaps low-Vt cells on functional paths under 10 ps at the slow corner for their super-low-Vt twins, which have the same outline and pins, so every route stands. On the base with spares it swapped 7 cells and took the worst functional path from -5.9 ps to +11.4 ps.

ECO 1: write-only offset
------------------------

The offset is the garbler's secret, and in releases 1.0 and 1.1 any master on the fabric can read it back. ECO 1 makes ``OFFSET_0`` to ``OFFSET_3`` read as zero, bit 0 of ``OFFSET_0`` and a read in the cycle behind a write included, as :doc:`interface` states. Writes, the offset that the slices use, ``cfg_pending``, the error responses and the other registers do not change. The change lies in the top's AHB-Lite register block, so only the top changes, and the slice's base layout is the release's.

The RTL and bench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-source`` applies to a copy; ``rtl/``, ``tb/`` and the base's flow scripts stay as they are, so make rebuilds the base. In the RTL the read multiplexer returns zero for the four offset words, and the forwarding of a write to a read in the next cycle is kept for the other words alone.

In the netlist the read data register loads the read value on a read and in reset, and the read value's multiplexer deselects every word while the fabric reset is asserted, which gives zero. The ECO gives that multiplexer a reset that is also asserted on a read of an offset word (address bit 4 low): a spare NAND2 of the synchronized reset's inverse and address bit 4 drives it, a spare inverter drives its inverse, and the multiplexer's inputs that took the reset or its inverse take these instead. The hold logic and every other register keep the true reset. Bit 0, whose read value does not follow that reset alone, has one more input gated by a spare NOR2. ``flow/eco/plan_offset.py`` finds these inputs by structure from the routed netlist and simulates the result against the change order on 2,048 patterns before it writes the plan, and the sign-off command's equivalence check proves the final netlist equal to the patched RTL's synthesized netlist.

The ECO is a scripted stage on the routed base database (``make final-eco gds-eco``). On the present base the plan rewires three spares of one group beside the gates that they serve, seven inputs and the group's tie nets, with no cell added, removed, moved or resized. The changed nets are routed in a scratch session in which every other net is held as special wiring. Where the router leaves faults that further calls do not close, the held nets with metal within 0.3 um of a fault, on its layer or the next, are released and routed again with the changed nets, if they stay on the ECO's layers and carry no clock (15 nets on the present base). The new wiring is spliced into the patched DEF, whose every other line stays byte-identical. The nets are routed on M2 to M6, since two of the nets that gain or lose a pin already reach M6 and are routed again whole, and M7 to M9 and their vias stay as they were. Run ``r29_keepout_base`` records the spares, nets, layers and figures.

Known limits
------------

The parking buffer has eight entries a slice and every write to a slice holds one from admission until it lands, about 100 cycles for the output of an AND gate at full rate. The AND rate of 111 therefore holds while AND masks reach at most four slices, and falls to about 85 for full masks (table under Throughput). The limit is per slice: AND gates whose masks include any one slice must stay under about 80 a thousand cycles (eight entries for about 100 cycles each), so masks that all include one common slice lower the rate even when they are narrow. The table's figures are those of the project's workload, whose AND gates go ahead of the full-mask gates at the port. Full-mask gates that take a slice's parking entries ahead of its AND gates lower them further.

A write that is due lands ahead of a read in its bank, except in the cycle after a chosen gate lost that bank, so a stream of INPUT labels into one bank delays a ready gate by at most 4n + 2 cycles (n older ready gates, at most 30 cycles), as :doc:`interface` derives. The same held cycles and the destination's other landings count as contention for the exchange's six-cycle latency.

References
----------

* "A baseline Keccak (3rd round) implementation", keccak.c by M.-J. O. Saarinen, as carried in xmr-stak's c_keccak.c: the round constants keccakf_rndc and the function keccakf.
* "One Keccak-f[1600] round in RHDL and in an independent software model", keccak_rhdl round.rs: ROUND_CONSTANTS, ROTATION_OFFSETS and keccak_round_with_constant (theta, rho and pi, chi, iota).
* openHiTLS SHA-3 implementation: g_rotationOffset, g_roundConstant and the functions SHA3_Keccak and Round.
* RFC 9861, "TurboSHAKE and KangarooTwelve", Section 5 (test vectors).
* M. Rosulek and L. Roy, "Three Halves Make a Whole? Beating the Half-Gates Lower Bound for Garbled Circuits", CRYPTO 2021, Section 5.
