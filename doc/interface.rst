Eupheme-GCE interface
=====================

This page gives what you see at the ports and registers of the cluster ``gce_cluster`` and of its hardened slice ``gce_slice``. It is written to verify from: every format, every ordering rule and the outcome of every case where two requests meet on one address or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0625 GHz (941 ps). Every port except AHB-Lite is on it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. Minimum length 16 ``core_clk`` cycles.
   * - ``fab_clk``
     - in
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``. Only AHB-Lite is on it.
   * - ``fab_rst_n``
     - in
     - Fabric reset, active low, asynchronous at the pin. Minimum length 8 ``fab_clk`` cycles.

Both clocks run at the frequencies above, with any phase between them, and both must run while either reset is low. Each reset pin is synchronized inside the cluster, so a reset acts two to three cycles of its clock after the pin falls and ends two to three cycles after it rises. The minimum lengths cover the synchronizer, the registered copies that reach the slices and the handshake between the clocks.

Cluster ports
-------------

Every stream port uses valid and ready. A beat moves in a cycle where both are high. A source holds valid and data stable until the beat moves, except that during a core reset a source may withdraw its beat. Every port is registered inside the cluster.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Description
   * - ``desc_valid``, ``desc_ready``
     - 1
     - in, out
     - west
     - Gate descriptor handshake
   * - ``desc_data``
     - 128
     - in
     - west
     - Gate descriptor
   * - ``label_valid``, ``label_ready``
     - 1
     - in, out
     - west
     - Input label handshake
   * - ``label_data``
     - 128
     - in
     - west
     - Zero label of an INPUT wire
   * - ``rand_valid``, ``rand_ready``
     - 1
     - in, out
     - west
     - Random word handshake
   * - ``rand_data``
     - 32
     - in
     - west
     - Random word from the chip's random bit generator
   * - ``rec_valid``, ``rec_ready``
     - 1
     - out, in
     - east
     - Garbled record handshake
   * - ``rec_data``
     - 128
     - out
     - east
     - Garbled record beat
   * - ``color_valid``, ``color_ready``
     - 1
     - out, in
     - east
     - Color beat handshake
   * - ``color_data``
     - 33
     - out
     - east
     - Color beat of an OUTPUT gate
   * - ``ahb_*``
     -
     -
     - south
     - AHB-Lite subordinate on ``fab_clk``, see below
   * - ``scan_en``
     - 1
     - in
     - south
     - Scan enable, 0 in the functional mode
   * - ``scan_in``, ``scan_out``
     - 54
     - in, out
     - south
     - Scan chains: bits 5 to 0 are the top's own (4 to 0 on ``core_clk``, 5 on ``fab_clk``), and bits 6n + 11 to 6n + 6 are the six chains of slice n

Gate descriptor
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``opcode``
     - 0 XOR, 1 AND, 2 NOT, 3 INPUT, 4 OUTPUT, 5 to 7 reserved
   * - 5:3
     - ``slice``
     - Slice that runs the gate. Ignored for INPUT.
   * - 15:6
     - ``wire_a``
     - First input wire address
   * - 25:16
     - ``wire_b``
     - Second input wire address. Read by XOR and AND only.
   * - 35:26
     - ``wire_out``
     - Output wire address. Not used by OUTPUT.
   * - 43:36
     - ``mask``
     - Destination slices of the output label, bit n for slice n. Not used by OUTPUT.
   * - 75:44
     - ``gate``
     - Gate index. It forms the hash tweaks of an AND gate and is returned in its records and color beat.
   * - 127:76
     - reserved
     - Ignored. Write zero.

A wire address holds the bank in bits 9:8 and the entry in bits 7:0. Each slice keeps its own copy of every wire address, so the same address can be live in several slices. A label stored in a slice is the wire's zero label, and a wire's one label is the zero label xor the global offset.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Reads in ``slice``
     - Writes to every slice in ``mask``
     - Output
   * - XOR
     - ``wire_a``, ``wire_b``
     - A0 xor B0
     - none
   * - NOT
     - ``wire_a``
     - A0 xor offset
     - none
   * - AND
     - ``wire_a``, ``wire_b``
     - C0 of the three-halves garbling
     - two record beats
   * - INPUT
     - none
     - the paired ``label_data`` beat
     - none
   * - OUTPUT
     - ``wire_a``
     - nothing
     - one color beat

An INPUT descriptor takes the next beat of the label port with it, so the host sends one label beat for each INPUT descriptor, in the same order. A descriptor with a reserved opcode is accepted and dropped, and it sets ``STATUS.bad_opcode``. A mask of zero is legal: the gate is garbled and its label is kept nowhere.

XOR, AND, NOT and OUTPUT gates take a window entry in their slice. INPUT and reserved opcodes take none. XOR, AND, NOT and INPUT with a non-zero mask take a write tag and a parking entry in every slice of the mask. OUTPUT takes neither, whatever its mask holds.

Give every AND and OUTPUT gate a gate index that no other gate in flight carries, since records and color beats are placed by it. The cluster does not check this.

Garbled record
--------------

An AND gate produces two record beats, which leave the cluster in consecutive beats of the record port.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - first
     - 63:0
     - Ciphertext half G0
   * - first
     - 127:64
     - Ciphertext half G1
   * - second
     - 63:0
     - Ciphertext half G2
   * - second
     - 68:64
     - Control bits z[4:0]
   * - second
     - 71:69
     - Slice that garbled the gate
   * - second
     - 81:72
     - Output wire address
   * - second
     - 95:82
     - Zero
   * - second
     - 127:96
     - Gate index

The order of records of different gates is free, even for two gates of one slice. Use the gate index to place them.

Color beat
----------

An OUTPUT gate produces one color beat. ``color_data[0]`` is the color of the zero label of ``wire_a`` as the slice holds it at the read, which is the output decoding bit. ``color_data[32:1]`` is the gate index. The order of color beats of different gates is free.

Random bits
-----------

Each AND gate uses one random bit. The cluster takes 32-bit words on the random port and hands out their bits from bit 0 up. Which gate gets which bit is not specified, and a bit is used by at most one gate. A word is accepted when the cluster has room for it, so ``rand_ready`` can stay high for a few words before any AND gate runs. Each slice holds up to two bits ahead of its next AND gate, one at the top's distributor and one in the slice, whether or not it has an AND gate, so keep the random port supplied until the last AND gate has finished. With exactly as many bits given as AND gates sent, some gates wait for further words.

AHB-Lite registers
------------------

The registers sit on ``fab_clk``. Transfers take no wait state, and ``ahb_hreadyout`` is high except in the first cycle of an ERROR response. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word transfers (``ahb_hsize`` = 2) to a listed address are legal. Any other transfer, and a write to a read-only register, gets the two-cycle ERROR response and changes nothing.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``ahb_hsel``
     - 1
     - in
   * - ``ahb_haddr``
     - 8
     - in
   * - ``ahb_htrans``
     - 2
     - in
   * - ``ahb_hwrite``
     - 1
     - in
   * - ``ahb_hsize``
     - 3
     - in
   * - ``ahb_hwdata``
     - 32
     - in
   * - ``ahb_hready``
     - 1
     - in
   * - ``ahb_hreadyout``
     - 1
     - out
   * - ``ahb_hrdata``
     - 32
     - out
   * - ``ahb_hresp``
     - 1
     - out

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``OFFSET_0``
     - write only
     - 0x00000001
     - Global offset bits 31:0. Bit 0 is always 1 and ignores writes. Reads return 0.
   * - 0x04
     - ``OFFSET_1``
     - write only
     - 0
     - Global offset bits 63:32. Reads return 0.
   * - 0x08
     - ``OFFSET_2``
     - write only
     - 0
     - Global offset bits 95:64. Reads return 0.
   * - 0x0C
     - ``OFFSET_3``
     - write only
     - 0
     - Global offset bits 127:96. Reads return 0.
   * - 0x10
     - ``TWEAK_0``
     - read/write
     - 0
     - Tweak base bits 31:0
   * - 0x14
     - ``TWEAK_1``
     - read/write
     - 0
     - Tweak base bits 63:32
   * - 0x18
     - ``STATUS``
     - read only
     - see below
     - Cluster state
   * - 0x1C
     - ``CONTROL``
     - read/write
     - 0
     - Bit 0 ``hold``. While it is 1 the cluster admits no descriptor from its input buffer, and a configuration beat still goes out. Other bits read 0.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 0
     - ``idle``
     - No descriptor is held at the top, every slice has an empty window and no pending write, and no record or color beat is inside the cluster.
   * - 1
     - ``cfg_pending``
     - A write to an offset or tweak register, or a fabric reset, has not yet reached every slice. From a core reset until ``core_reset`` reads 0, its value is free.
   * - 2
     - ``core_reset``
     - The core domain is in reset, or has left it and not yet reloaded the offset and tweak base.
   * - 3
     - ``bad_opcode``
     - A descriptor with a reserved opcode was dropped since the last core reset.
   * - 15:8
     - ``stalled``
     - Bit n is 1 once a gate of slice n has waited to issue in each of the last 1,024 core cycles with no issue in them.
   * - 31:16, 7:4
     - zero
     -

The core-domain bits of ``STATUS`` pass through two-stage synchronizers, so a read shows the core's state of a few cycles before.

The offset is the garbler's secret, so from release 1.2 on (ECO 1) the four offset registers are write-only. A read of ``OFFSET_0`` to ``OFFSET_3`` completes with an OKAY response and returns 0 in every bit, bit 0 of ``OFFSET_0`` included, and so does a read in the cycle behind a write to the same register. Writes, the offset that the slices use, ``cfg_pending`` and the error responses are as before, and the reset value still reaches the slices as the offset 1. To check a written offset, garble a gate and compare its record. In releases 1.0 and 1.1 the offset registers read back their values (bit 0 of ``OFFSET_0`` as 1), and a read in the cycle behind a write returns the written value.

Configuration
-------------

The offset and the tweak base reach the slices as one configuration beat on the command bus. A write to any of the six registers sets ``cfg_pending`` in the same fabric cycle. The core then fetches all six registers through the clock-domain handshake and sends the beat. ``cfg_pending`` clears when the beat has been sent after the last write. Descriptors sent after ``cfg_pending`` reads 0 are garbled with the new values.

Write the registers only while ``STATUS.idle`` is 1, then poll ``cfg_pending`` until it reads 0, then send descriptors. The core also stops admitting descriptors from the cycle it sees the pending flag until the beat is sent, which narrows the window but does not close it. If you change a register while gates are in flight, a gate in flight can use the old values, the new ones or a mix, since each step of a gate reads the values as they are at that step. Treat the records and labels of every gate admitted before ``cfg_pending`` reads 0 as undefined. Their records still leave, one pair for each AND gate and one color beat for each OUTPUT gate, with the right gate index, slice and wire fields, and none is lost. Only the values that they carry are undefined.

Order rules
-----------

These rules give the outcome wherever two requests meet on one address or resource. Descriptor order is the order of acceptance at ``desc_*``.

Reads and writes of one wire address in one slice take effect in descriptor order. A gate reads the label written by the newest older descriptor that writes that address to that slice. A write lands only after every older read of its address in that slice has been accepted by the memory, and after every older write of its address there has landed. Two writes of one address to one slice therefore land in descriptor order, whatever slices produce them and however long their hashing takes.

A gate whose input address has no older pending write and has never been written in its slice since the last core reset waits in the window until the next core reset. ``STATUS.stalled`` shows the slice once a gate of it has waited to issue in each of the last 1,024 cycles with no issue in them, and the bit falls again when the slice issues a gate. Later writes of that address to that slice never land, their readers wait too, and the window and parking entries they hold can stop admission for the whole cluster.

Each slice has a window of eight gates. In each cycle it chooses the oldest gate whose inputs are readable and whose hash engine or output path is free, and issues it unless a write that may land in that cycle claims one of its banks. No other gate issues in that cycle, even one whose banks are free. Gates of one slice therefore issue in any order that these rules allow, oldest first among those ready. An exchange write that arrives while its address is still read by an older gate is held in the slice's parking buffer, which has room for every pending write that the cluster admitted, so the exchange never waits for a slice.

Each slice has four label banks with one access a cycle each, and lands at most one write a cycle. A write that is due claims its bank ahead of a read, and the read waits even in a cycle where another write lands instead and the bank stays unused. One exception bounds the wait of a read. When the gate that a slice has chosen to issue loses one of its banks to a landing, landings into every bank that gate reads wait in their parking entries for the next cycle, so that gate issues in the next cycle unless an older gate becomes ready and is chosen instead. A gate that is ready to issue therefore waits at most 4n + 2 cycles for its banks, however many writes arrive, where n is the number of older gates in its window that are ready or become ready meanwhile (at most seven, so at most 30 cycles). Each such older gate can take a cycle in which it loses a bank, a cycle in which it issues, a cycle for its second read when its inputs share a bank, and a cycle in which it displaces a gate that had just lost. With no older gate ready, a gate that loses its bank issues in the next cycle. A gate whose two inputs lie in one bank reads them in two consecutive cycles and holds that bank for the second one, so a write into that bank waits that cycle, and no gate issues in it. A gate whose two inputs are the same address reads once.

The label exchange takes one label a cycle from each slice and gives one label a cycle to each slice. Each destination grants its sources in round-robin order. A source with several destinations holds its label until every destination has taken it. Labels from one source reach one destination in the order sent. Absent contention, a label written by a gate in one slice can be read by a gate in any other slice six cycles after it is in the writing slice's output register. Contention here includes the destination's own landings and bank: a slice lands one write a cycle, parked labels first, so each earlier landing in that slice, and each cycle in which the bank is held for a read that lost it, delays the label by a cycle.

Descriptors and labels enter two-beat input buffers at the port, and ``desc_ready`` and ``label_ready`` are low while their buffer is full. The cluster admits one descriptor a cycle from the buffer, in order. Admission stops while the named slice has no free window entry, while a slice in the mask has no free parking entry, while an INPUT descriptor waits for its label beat, while ``CONTROL.hold`` is 1, and while a configuration is being loaded. Up to two descriptors can therefore be taken at the port after admission stops. They wait in the buffer and are admitted when it resumes, and descriptor order stays the order of acceptance at the port.

Records of one AND gate stay together. Slices take turns at the record port, and records of different gates leave in any order.

Resets
------

A core reset alone clears every core-domain register: the windows, pending writes, parking buffers, written bits, credits, the exchange, and the record and color paths. Records and color beats that had not left are lost, and every label held in the slices becomes unreadable, so you send the input labels again. The label banks keep their contents but are never read before they are written again. ``desc_ready``, ``label_ready`` and ``rand_ready`` are low from the first cycle of the synchronized reset until the core has reloaded the offset and the tweak base from the fabric registers, which happens without any register write. ``rec_valid`` and ``color_valid`` are low during the reset. The AHB-Lite registers keep their values, and accesses complete normally during a core reset. ``STATUS.core_reset`` is 1 until the reload is done.

A fabric reset alone returns every AHB-Lite register to its reset value. As AHB-Lite requires, ``ahb_hreadyout`` stays high during the reset and ``ahb_hresp`` low. A transfer presented while the synchronized reset is active is ignored: a write changes nothing and a read returns zero. The clock-domain handshake recovers in whatever cycle of a transfer the reset falls. ``cfg_pending`` is 1 after the reset, and the core loads the reset values (offset 1, tweak base 0) as if they had been written. Core traffic goes on, and gates issued after that load use the reset values.

Both resets together give both outcomes. The core's reload after a core reset waits for the end of any fabric reset, so ``desc_ready`` stays low until both resets have ended and the reload is done. A transfer in the first cycle after a reset ends is taken normally: an AHB-Lite access in the first fabric cycle after the synchronized reset ends, which is the third fabric cycle after ``fab_rst_n`` rises, and a descriptor in the first cycle that ``desc_ready`` is high.

Slice ports
-----------

The slice ``gce_slice`` is a hardened partition with the parameter ``ENGINES`` (hash engines, 1 as built, 2 accepted). Every slice port is registered on both sides of the boundary, and the top holds the slice's reset, clock and slice number.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock
   * - ``core_rst_n``
     - 1
     - in
     - Reset, active low, synchronous to ``core_clk``
   * - ``cmd_slice``
     - 3
     - in
     - Number of this slice, tied at the top
   * - ``cmd_valid``
     - 1
     - in
     - Command beat present. There is no ready: the top's credits leave room for every beat.
   * - ``cmd_config``
     - 1
     - in
     - The beat is a configuration beat
   * - ``cmd_data``
     - 82
     - in
     - Gate beat: descriptor bits 75:0 and the write tag in bits 81:76. Configuration beat: tweak base in bits 63:0.
   * - ``cmd_label``
     - 128
     - in
     - Gate beat: the INPUT label. Configuration beat: the global offset.
   * - ``cmd_window_free``
     - 1
     - out
     - One window entry was freed
   * - ``cmd_landed``
     - 1
     - out
     - One pending write landed and freed its parking entry
   * - ``cmd_landed_tag``
     - 6
     - out
     - Write tag of that write
   * - ``cmd_idle``
     - 1
     - out
     - The slice holds no gate, pending write, record or color beat
   * - ``cmd_stalled``
     - 1
     - out
     - A gate of the slice has waited to issue in each of the last 1,024 cycles, with no issue in them
   * - ``xout_valid``, ``xout_ready``
     - 1
     - out, in
     - Label to the exchange
   * - ``xout_label``
     - 128
     - out
     - Zero label
   * - ``xout_tag``
     - 6
     - out
     - Write tag
   * - ``xout_mask``
     - 8
     - out
     - Destinations, never including this slice
   * - ``xin_valid``
     - 1
     - in
     - Label from the exchange. Always taken, in any cycle after the command beat that announces its tag.
   * - ``xin_label``
     - 128
     - in
     - Zero label
   * - ``xin_tag``
     - 6
     - in
     - Write tag
   * - ``rec_valid``, ``rec_ready``
     - 1
     - out, in
     - Record handshake
   * - ``rec_data``
     - 128
     - out
     - Record beat, as at the cluster port
   * - ``rec_last``
     - 1
     - out
     - The beat is the second of its gate
   * - ``color_valid``, ``color_ready``
     - 1
     - out, in
     - Color beat handshake
   * - ``color_data``
     - 33
     - out
     - Color beat, as at the cluster port
   * - ``rand_valid``, ``rand_ready``
     - 1
     - in, out
     - Random bit handshake. The slice raises ready when it wants a bit.
   * - ``rand_data``
     - 1
     - in
     - Random bit
   * - ``scan_en``
     - 1
     - in
     - Scan enable
   * - ``scan_in``, ``scan_out``
     - 6
     - in, out
     - Scan chains

The top assigns each XOR, AND, NOT or INPUT descriptor with a non-zero mask a write tag from a pool of 64. The pool never binds before the parking entries do, and the tag only names the write. Every slice in the mask allocates a pending-write entry with that tag when it sees the beat. The writing slice sends the label to the exchange with the tag, and a destination matches the tag to its entry, so two pending writes of one address can never be swapped. A tag returns to the pool when every slice in its mask has reported it landed on ``cmd_landed``. A slice lands at most one write a cycle.
