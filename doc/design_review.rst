Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, in three passes: ordinary traffic, limits and mode changes, and the budgets. A second review of the plan added cases 2.1 to 2.5, and a review of the changed specification, by a reviewer with no part in it, added cases 3.1 to 3.9. A reading of the first signed-off layout, at two engines, added cases L1 to L6, and a review of the specification as changed for one engine, again by a reviewer with no part in it, added cases 4.1 to 4.8. A reading of the one-engine sign-off, of the README, the constraints, the run records, the routed pictures and the IR maps, with no flow run, found no serious fault and added points N1 to N4 for release 1.0. A review of the plan for the derivative outline of release 1.1, by reading alone against the requirements, the released floorplan scripts, the release record and the locked limits, with no flow run, added D1 to D3, two of them serious. Each row gives the failing case, its severity, the fix and the test or run that covers it. The last column says whether that test has run on the design and what it showed. A review of the plan for release 1.2, the spare cells in the base of both levels and ECO 1, by reading alone against the requirements, the released RTL of the AHB-Lite block, the floorplan, placement and check scripts, the release 1.1 record and the sign-off command's notes, with no flow run, added E1 to E5, all serious, and three minor points, the rows E6 to E8. A review of the first base with spares, by reading the landed records of that base and of ECO 1 (runs ``r23_spare_base`` and ``r24_eco1``), the spare step of the flow, the three sign-off configurations, the pending list, the sign-off command's constraint and structure checks and the kit's cell views, with the timer tried on a two-flip-flop netlist and no flow run, added F1 to F5, four of them serious. A review of the second base with spares, by reading the landed records of that base, of ECO 1 on it and of the stopped release run (``r25_second_base`` to ``r27_release_1_2_attempt``), the spare step, both levels' constraint checks, the three sign-off configurations, the pending list and the spare picture, with no flow run, found F1 to F4 closed and added two minor points for the next base, G1 and G2. Rows R1 to 3.9 give the state at two engines, and rows L1 to G2 the state at one engine, the design as built (release 1.1 from D1 on, release 1.2 from E1 on, its second base from F1 on).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A reused wire address is read or overwritten out of order. In slice B, G1 reads the old label of w and waits for an input, G2 in slice A writes a new w to B, and G3, younger than G2, reads w and issues at once on the old label.
     - serious
     - Every slice sees every descriptor and keeps its pending writes in descriptor order. A read links to the newest older pending write of its address, and a write lands only after every older read of its address there has been accepted by the memory.
     - bench run ``test=reuse``, random streams with reuse in ``test=random``
     - passed (bench runs ``test=reuse`` and ``test=random``)
   * - R2
     - Both inputs of a gate in one bank, which has one port. Random addresses do this on one gate in four.
     - serious
     - B is read in the next cycle when it shares A's bank, and one read serves A equal to B.
     - bench run ``test=samebank``, with the workload still at 222 AND gates per thousand cycles
     - passed (``test=same_bank``; the workload gives 222.2)
   * - R3
     - The one-entry write buffer of a bank overflows when two gates write one bank and exchange writes win both cycles.
     - serious
     - Replaced by a parking entry for every pending write, allocated when the descriptor is admitted and sized by credits, so a write always has its own storage.
     - bench run ``test=wbuffer``
     - passed (``test=write_buffer``)
   * - R4
     - The power-virus workload cannot keep every bank busy each cycle, since the port admits one gate a cycle.
     - serious
     - The specification states the bound of about a third. The workload reaches it and prints its bank occupancy, and every SRAM counts 3 mW for IR.
     - bench run ``test=workload`` (figure ``bank_occupancy_pct``), power report of each SRAM
     - passed: 12.7% bank occupancy measured, and ``make sram-power`` finds every SRAM at 3.0000 mW in the slice's power report (``r07_slice_whole``)
   * - R5
     - The exchange misses seven cycles if one leg needs a repeater register.
     - minor
     - Both legs get the register if needed, and the destination wakes the window from its ``xin`` register.
     - bench run ``test=latency``, SS timing of both legs
     - passed: the bench measures 6 cycles for every pair, and flat timing of both levels at SS leaves at least 123.5 ps on every leg, 6 cycles to the first read (``r09_cluster_grid``)
   * - R6
     - A reset of one domain alone leaves the offset or the handshake wrong.
     - serious
     - After a core reset the top reloads every slice before any ready rises. The four-phase handshake recovers from a reset of either side in any cycle.
     - bench runs ``test=reset_core``, ``test=reset_fab``, ``test=reset_both``
     - passed (``test=core_reset``, ``test=fab_reset``, ``test=both_resets``)
   * - R7
     - The IR shares let a clock cell exceed 2%.
     - serious
     - The cluster keeps 1.2% and the slice 0.6%, and the project's own script holds the clock cells' sum over both levels to 1.6% at the workload's power.
     - IR run of each level, clock-cell IR script
     - passed: slice 0.49% (VDD) and 0.58% (VSS) against 0.6%, cluster 0.99% and 0.94% against 1.2%, and at the slices' clock cells 1.483% and 1.458% against 1.6% (``r09_cluster_grid``)
   * - R8
     - The floorplan does not fit its outline, and the spine's traffic was undercounted.
     - serious
     - The outline is derived from the slice at 48%, the channels, margins and a spine sized from its track count.
     - cluster floorplan and global route with no overflow
     - passed: the cluster floorplan check passes and global route ends with no overflow
   * - R9
     - Long top-level legs miss their share of the period.
     - serious
     - A slice port reaches its flip-flop within 35% of the period, the top has 65%, and a top leg over about 300 um gets a pipeline register.
     - placed cluster timing at SS on the command bus, exchange and record legs
     - passed: placed cluster timing at SS -40.2 ps (within 5% of the period), routed and flat across both levels +44.5 ps (``r09_cluster_grid``)
   * - R10
     - The top's scan chains are too long for two chains.
     - minor
     - Four chains at the top, split by clock domain.
     - scan shift simulation with each chain's length
     - passed: the scan flush runs all 54 chains of the routed cluster intact, the longest 1,897 flip-flops
   * - R11
     - SRAM power is counted twice.
     - minor
     - Sign-off reads a run-time copy of the SRAM Liberty without its power groups, and adds 3 mW.
     - power report shows 3.0 mW for each SRAM
     - passed: the SRAM power check reads 3.0000 mW for each bank from the slice's sign-off power report
   * - 2.1
     - Exchange beats carry no write identity, so two pending writes of one address in one slice can be swapped when the younger writer finishes first.
     - serious
     - Every writing descriptor gets a write tag from a pool of 64 at the top. The exchange beat carries it, and the destination matches it to its pending entry. A tag returns to the pool once every destination has landed it.
     - bench run ``test=reuse`` (two writers of one address whose labels arrive in the opposite order)
     - passed (``test=reuse``)
   * - 2.2
     - No rule orders two writes of one address, which gives a stale label or a hang through the bank's write buffer.
     - serious
     - Writes of one address to one slice land in descriptor order through the link between pending entries, and each pending write has its own parking storage, so no gate holds a shared buffer while it waits.
     - bench run ``test=reuse``
     - passed (``test=reuse``)
   * - 2.3
     - Gates sent after a completed offset write can still use the old offset, because the value has yet to cross the handshake.
     - serious
     - ``STATUS.cfg_pending`` is set by the write itself and clears only when the configuration beat has gone out, and the specification lets descriptors follow only once it reads 0. The core also stops admission once it sees the pending flag.
     - bench run ``test=config``
     - passed (``test=registers``)
   * - 2.4
     - Reserving a bank's write buffer from issue stretches the AND period past 36 cycles when outputs share a bank.
     - serious
     - No bank buffer is reserved at issue. Each pending write has its own parking entry, allocated at admission.
     - bench run ``test=wbuffer`` (AND outputs all in bank 0 at one gate every 36 cycles a slice)
     - passed (``test=write_buffer``: twelve AND gates a slice with bank-0 outputs in 396 cycles)
   * - 2.5
     - An exchange write can overtake the second operand read of an issued gate whose inputs share a bank.
     - serious
     - A read counts as done only when the memory accepts it, so the write of B's address stays parked until the second read has been accepted.
     - bench run ``test=reuse`` (exchange write of B in the cycle after the read of A)
     - passed (``test=reuse``, swept over 12 and 24 gaps)
   * - 3.1
     - Eight parking entries a slice cap the AND rate when outputs reach many slices. With full masks, g0 to g7 fill all 64 entries and g8 waits for g0's landings, about 51 cycles later, which gives about 157 AND gates a thousand cycles.
     - serious
     - Not fixed. The specification states the bound: 222 holds while masks reach at most five slices. The power-virus workload keeps masks to the gate's own slice. A deeper buffer (16 entries, 128 tags) would cost about 1,300 flip-flops a slice.
     - bench run ``test=workload`` (masks of one slice); no run with full masks
     - open
   * - 3.2
     - A write that is due takes its bank ahead of a read, so an AND gate's read can lose cycles, and a host that sends INPUT labels to one bank every cycle can hold off a read there for as long as it sends.
     - serious
     - The slice issues an AND gate into the scheduler's next-gate slot as soon as the current gate's passes start, up to 36 cycles before its own passes, so a lost bank cycle does not idle the engines. The starvation case stays and is written in the specification's known limits.
     - bench runs ``test=workload`` and ``test=samebank`` (rate at 222)
     - open (starvation)
   * - 3.3
     - A fabric reset in the acknowledge phase of the configuration handshake clears the holding register while the core is capturing it, so the core loads a mix of old and reset bits.
     - serious
     - The holding register has no reset and loads only when the synchronized request rises, and the core runs the handshake again while the pending flag is 1.
     - bench run ``test=reset_fab`` (reset swept over every cycle of a transfer)
     - passed (``test=fab_reset``)
   * - 3.4
     - Four chains cannot hold about 9,800 flip-flops a slice or at the top under 2,000 each, and the cluster brought out no slice chain.
     - serious
     - Six chains a level, five on ``core_clk`` and one on ``fab_clk`` at the top, and 54 chain ports at the cluster.
     - scan shift simulation with each chain's length
     - passed: the scan flush runs all 54 chains intact, the longest 1,897 flip-flops
   * - 3.5
     - One pipeline register on each exchange leg moves the first read to cycle 8.
     - minor
     - The hub sits at the middle of the spine and the slices' exchange pins at the inner ends of their edges, so each leg stays under 300 um without a register.
     - bench run ``test=latency``, SS timing of both legs
     - passed: latency 6 cycles for every pair, legs meet setup at SS
   * - 3.6
     - A gate issued before a configuration beat can still use the new offset in its assembly, against the promise that it uses the old values.
     - minor
     - The promise is dropped. Records and labels of gates admitted before ``cfg_pending`` reads 0 are undefined.
     - bench run ``test=config``
     - passed (``test=registers``)
   * - 3.7
     - The bank occupancy bound counted 11 of 32 accesses, where a label reaches at most seven other slices.
     - minor
     - Restated as 10 of 32. The workload prints the occupancy it measures.
     - bench run ``test=workload``
     - passed: 12.7% bank occupancy measured
   * - 3.8
     - ``ahb_hreadyout`` held low during a fabric reset stalls every subordinate on the bus, and AHB-Lite asks for it high.
     - minor
     - ``ahb_hreadyout`` stays high during reset and a transfer then is ignored.
     - bench run ``test=reset_fab``
     - passed (``test=fab_reset``, ``test=both_resets``)
   * - 3.9
     - The specification lacked the floorplan, power grid, clock tree and port timing, and gave the command beat as 256 bits.
     - minor
     - Sections added, the beat is 212 bits.
     - none
     - done
   * - L1
     - The sizing parameter was left at two engines, about 381,000 cells after synthesis and 466,317 as placed, against the plan's rule of the count nearest 232,000. One engine gives about 298,000.
     - serious
     - ``ENGINES`` is 1. The throughput goal is 111 AND gates a thousand cycles, eight every 72 cycles, and the specification gives the measured size by unit and says that 232,000 was an estimate.
     - first synthesis at one engine (``make sizes-slice``), cells as placed, the workload's AND rate
     - passed: 34,832 cells a slice and 29,764 at the top after synthesis (``make sizes-slice``), 388,600 cells as placed, 111.1 AND gates a thousand cycles (``r16_signoff``)
   * - L2
     - The power virus kept every mask to the gate's own slice, so the exchange, the spine legs and remote bank writes were idle, at 12.7% bank occupancy.
     - serious
     - The workload keeps the engine of every slice hashing: it sends an AND gate whenever a slice has fewer than two in flight and its last record is 20 cycles old, and otherwise a full-mask XOR gate, with at most two descriptors waiting at the port. Its AND mask width is measured from 1 to 8; width 4 is the widest at 111, but width 1 gives twice the bank accesses and exchange beats, because AND destinations take the parking entries that the full-mask gates need, so the workload uses width 1.
     - bench run ``test=workload`` (figures ``bank_occupancy_pct``, ``exchange_beats_per_cycle``), power and IR of both levels on it
     - passed: 11.6% bank occupancy and 2.38 exchange beats a cycle at 111.1, and power and IR rerun on it at both levels (``r16_signoff``)
   * - L3
     - A host that sends INPUT labels to one bank every cycle holds off a read of that bank for as long as it sends, and the slice stops.
     - serious
     - When the chosen gate loses a bank to a landing, landings into its banks wait one cycle in their parking entries. A ready gate waits at most 4n + 2 cycles for its banks (n older ready gates, at most 30).
     - bench run ``test=same_bank`` (INPUT flood behind a probe gate, one cycle late at most), pipeline model's bound, RTL assertions
     - passed: the probe is at most one cycle late on every slice, against 162 cycles on the RTL before the rule; the pipeline model proves the bound and breaks it in five cycles without the rule
   * - L4
     - The ordering rules, where every case of the second review lay, were never model-checked.
     - serious
     - Two Murphi models, of the messages and of one slice's pipeline cycle by cycle, check ownership, data, order and deadlock (:doc:`ordering`).
     - ``make model``; each counterexample a unit-bench test
     - passed: all four model runs pass and each broken build stops on its error; the models' four cases are tests of the slice order bench in ``make unit-slice``
   * - L5
     - Two mutants survived: a spurious bank-3 read in one slice, and a change in the hash scheduler.
     - minor
     - The SRAM model counts its accesses for the bench, which compares every bank's reads and writes with those the admitted gates imply. The scheduler mutant (``holding_pass`` loaded in more cycles) is equivalent: the register is read only with ``capture``, and in every cycle that matters both versions hold the pass that ended.
     - mutants check at both levels
     - passed: the bank counts catch cluster mutant 98; 30 of 30 mutants at both levels, 20 of 20 in control at the cluster and 19 of 20 at the slice, the survivor being 104 (``r16_signoff``)
   * - L6
     - Every constraint file sources a file from the sign-off tool's installation for the mean clock arrival, which the chip's timer does not have.
     - minor
     - ``make handoff`` writes constraints for each mode and corner with every figure resolved, and the constraints in ``constraints/`` stay for the flow and sign-off.
     - ``make handoff-readback``: the timer reads the hand-off views and compares every port path with sign-off's
     - passed: every port endpoint of both levels, both modes and three corners within 0.002 ps of sign-off's (``r18_handoff``)
   * - 4.1
     - The first statement of the read bound, one cycle for each older gate, is wrong: an older gate that becomes ready can lose a bank, issue, make a second read and displace a gate that had just lost, so a gate can wait 4n + 2 cycles.
     - serious
     - The interface states 4n + 2 cycles, at most 30, with its derivation.
     - pipeline model's bound, bench run ``test=same_bank``
     - passed (bound stated; the model and bench check the case with no older ready gate)
   * - 4.2
     - Known limits still said that an INPUT flood holds off a read for as long as it lasts.
     - minor
     - Replaced by the bound.
     - none
     - done
   * - 4.3
     - Held cycles and the destination's own landings can delay an exchange label past seven cycles with no crossbar contention.
     - minor
     - The interface counts the destination's landings and held cycles as contention. A slice landed one write a cycle, parked labels first, before the rule too.
     - bench run ``test=latency`` (6 cycles without contention)
     - passed: 6 cycles for every pair in the bench and on the routed legs (``r16_signoff``)
   * - 4.4
     - The goal of 111 has 0.1% margin: an AND gate that reads the previous AND gate of its slice idles the engine for about 9 cycles, seven gates waiting on one AND output fill the window, and fill and drain cost about 85 cycles of a run.
     - serious
     - Throughput states what a stream must keep to reach 111, and the figure counts whole 72-cycle periods in steady state.
     - bench run ``test=workload``
     - passed: 111.1 over 60 whole periods (``r16_signoff``)
   * - 4.5
     - The parking bound depends on the destination slice: masks that all include one slice cap the rate even when narrow.
     - minor
     - Known limits gives the bound per slice, and Throughput the measured rate for each mask width.
     - bench run ``test=workload`` with ``+and_mask_width`` from 1 to 8
     - passed: 111.1 up to width 4, 109.0 at 5, 84.7 at 8
   * - 4.6
     - "No point more than about 50 um from a bump" is false on the new outline: the north and east strips are 59 and 52 um wide and one corner is 122 um from a VDD bump.
     - minor
     - The sentence gives the gaps. The IR runs measure their effect.
     - IR run of the cluster, clock-cell IR script
     - passed: cluster IR 0.89% (VDD) and 0.95% (VSS) against 1.2% (``r16_signoff``)
   * - 4.7
     - The shares 1.2% and 0.6% add to 1.8%, over the clock cells' 1.6%, so a slice clock cell near 0.6% under a cluster drop of 1.1% breaks the limit.
     - minor
     - No new limit: the project's own script adds both levels' drops at every slice clock cell and holds the sum to 1.6%.
     - ``make ir-clock``
     - passed: 1.356% (VDD) and 1.218% (VSS) at the worst slice clock cells against 1.6% (``r16_signoff``)
   * - 4.8
     - The integration notes, the README and the freeze section still gave two-engine figures.
     - minor
     - Brought to one engine with the freeze.
     - none
     - done
   * - N1
     - The cluster brings out 54 scan chains, 48 from the slices and 6 from the spine, as 108 scan ports, so four clusters need 432 tester channels unless the chip joins or compresses them. The integration notes listed the chains but not the channels.
     - minor
     - The integration notes, Test, give the channels a cluster and for four clusters, say that joining or compressing chains is the chip's choice, and give the longest chain and load time of each simple grouping.
     - none; a documentation point
     - done
   * - N2
     - The routed slice leaves bands beside its SRAM row empty, left and right of the four banks, about an eighth of the core by the routed picture, at 47.7% utilization at the floorplan.
     - minor
     - None in release 1.0, whose outline is frozen in the limits. Release 1.1 recovers the space on a derivative outline: two banks at each end of the south edge with their pins facing a logic band between the pairs, slice 140.832 x 149.580 um and cluster 609.336 x 381.510 um.
     - that derivative's own sign-off
     - closed in release 1.1: SIGNOFF PASS at both levels in release form, 21,065.7 um2 a slice and 232,467.8 um2 the cluster (10.9% less), the slice at 54.9% at the floorplan and 61.6% routed, the band between the bank pairs full in the routed picture (``r21_derivative_signoff``, ``r22_release_1_1``); a strip about 10 um wide along the east edge above the east banks stays empty
   * - N3
     - The top synthesizes to 29,756 cells of its own against the 32,000 that its limits plan (twice the plan's 16,000), so a later change at the top has about 7% room before it passes the planned count.
     - minor
     - None now. A later change that adds logic at the top states its cell count first.
     - the cells check of the cluster
     - passed: 29,748 cells, buffers and ties aside, against 32,000 planned and at most 48,000 (``r19_release``); the room stays open
   * - N4
     - The workload uses AND masks of the gate's own slice, where the throughput goal's wording asked for the widest masks that hold 111; width 4 holds 111 but gives 5.5% bank occupancy and 1.11 exchange beats a cycle, against 11.6% and 2.38 at width 1.
     - accepted
     - Width 1, with a full-mask XOR gate in each port cycle that no AND gate takes; the specification's Throughput section gives the table of widths 1 to 8 and the reason.
     - bench run ``test=workload`` with ``+and_mask_width`` from 1 to 8
     - accepted: 111.1 AND gates a thousand cycles, 11.6% and 2.38 beats at width 1 (``r16_signoff``)
   * - D1
     - The derivative moves an outline that the requirements fix at RTL freeze: the slice from 149.904 x 160.920 um and the cluster from 645.624 x 404.190 um, the keep-out to about (193.1, 198.7) to (213.1, 218.7) um, and the slice from 47.7% to 54.9% of its core, outside the own utilization check's 46 to 50% band. The locked ``die_area_um2`` goals stay at the 1.0 outline, so sign-off alone would pass any slice up to 24,123 um2, and a floating outline could drift during closure.
     - serious
     - The derivative is a new revision with the same RTL. Its outline is stated once in ``flow/outlines.txt`` (selected by ``OUTLINE``) and in the specification, with its utilization band, keep-out box and bump list, as a departure from the 48% start made for area recovery. Both floorplans stop on another outline, and the own utilization check (slice and cluster) and the cluster's floorplan check hold the layouts to the stated one. Release 1.0 keeps its outline at commit 5e85e21, and the table keeps its row.
     - ``make utilization-fault`` (the slice one site pair wider and two rows taller, the cluster two rows taller, and both levels held to release 1.0's row) and ``make check-cluster-fault`` (the cluster one site wider), in CI; the outline fixed after ``r20_derivative_trial``
     - passed: every fault run failed the check for the outline, and the clean layouts passed (``r21_derivative_signoff``, CI); the outline did not move after the trial
   * - D2
     - The plan's first outline figures were off the grids: 141.0 x 149.6 um rounds up to 141.264 x 150.120 um (21,206.6 um2 against 21,100), and the cluster to 233,787 um2 against 233,000.
     - minor
     - State grid-exact figures: slice 140.832 x 149.580 um (21,065.7 um2, 54.9%), cluster 609.336 x 381.510 um (232,468 um2, 1.597:1); the 60% outline 135.216 x 142.560 um, cluster 215,658 um2.
     - the floorplans print the built outline and stop unless it is the table's; ``make ci-outlines`` checks that the specification states every row of the table, and fails on a table one grid step off
     - passed: the slice's floorplan printed 140.832 x 149.580 um and the cluster's 609.336 x 381.510 um as stated (``r20_derivative_trial``); ``ci-outlines`` passed and its fault run failed as it must
   * - D3
     - IR at the clock cells, not routing, may limit the smaller outlines: scaling release 1.0's worst clock-cell drop (3.25 mV slice plus 6.24 mV cluster, 1.356%) by current density gives about 1.53% at 54.9% and 1.66% at 60% against 1.6%, with the same grid and 84 bumps.
     - serious
     - Measure each outline's IR from its first layout at both levels with the workload's activity and the clock-cell sum; try the 60% outline only after a planned grid change, judged from that IR run of both levels.
     - IR runs of the derivative's first layouts (the sign-off command's power check stops on a placed layout, so the first routed one, built from the first placement unchanged) and ``make ir-clock``
     - passed at 54.9%: 1.304% on VDD and 1.226% on VSS at the clock cells (``r21_derivative_signoff``), since the bump array moved with the keep-out and the cluster's part fell from 6.24 to 5.52 mV; no grid change was needed. Open at 60%: built to global route only (2 M2 edges over), IR not measured, not tried for release 1.1
   * - E1
     - The plan listed under ``[frozen] layers`` the layers that the ECO changes. The command compares every listed layer's wires, vias and fill with the start database, so the ECO's new wires fail the frozen check on every run, while the layers meant to stay are never compared.
     - serious
     - ``layers`` lists the metal layers that the ECO leaves alone (M7 to M9). The changed nets are routed on M2 to M6 in a scratch session in which every other net is held as special wiring, and their wiring is spliced into the patched DEF, since the router moves neighbours and clock trunks that are marked fixed; the splice fails unless every other line of the DEF is byte-identical.
     - ``gce_cluster_eco``'s frozen check with every untouched layer listed; the run record names the changed layers and nets
     - see ``r24_eco1``: the splice kept every other line byte-identical, and the changed nets use M1 to M6 and V1 to V5, since two of the nets that lose or gain a pin already reached M6; routed on M2 to M4 alone, those nets lost their M5 to M7 wiring and the frozen check failed on M5, M6 and M7
   * - E2
     - About 100 spare scan flip-flops a level stand outside the chains: the floorplan check counts every scan flip-flop of the top and fails on one off a chain, and the constraint check reports a clock pin tied low as an unclocked register, which stops the tree stage of both levels.
     - serious
     - Every spare carries the prefix ``spare_``; the chain rule, the flow's constraint checks, the SLVT share and the cell counts leave it out, and ``scripts/check_spares.py`` counts those cells.
     - CI's floorplan check and both levels' tree stages with the spares in; ``make spares``
     - passed: both tree stages and the floorplan check passed with the spares in, and the spare counts match the specification (``r23_spare_base``). The sign-off command's constraint check counted the 86 and 90 spare flip-flops as registers with no clock; that stood on their floating clock pins, a fault of the design, not of the command (F1 to F3), and the item is closed on the second base
   * - E3
     - No ECO could use a spare flip-flop or clock gate as planned: ``[frozen]`` keeps the clock tree with no exception, and such a flip-flop would be off every chain. Flip-flops and clock gates were nearly half the spare area, and with only a tie-low cell a NAND or XOR cannot serve as an inverter.
     - serious
     - One flip-flop and one clock gate a group against ten gates; an ECO that uses one lists it under the clock tree's exceptions with its reason and states any relinked chain. Each group has a tie-high beside the tie-low. Spare flip-flops stay free of dont_touch.
     - the specification's group and count by type; the base's tree stage with the spares in
     - passed: 1.662 um2 a group, of which the flip-flop and clock gate take 0.627 um2; the tree stages passed; ECO 1 uses gates alone
   * - E4
     - The top has no rows in its channels, so a group planned in a channel between two slices has no row, and legalization stops or moves it up to 75 um into the spine.
     - serious
     - The top's grid covers the spine's rows only, the AHB-Lite block included, and skips the rows split at the keep-out and the pin edges and the rows within half a pitch of them.
     - ``make spares``: the largest distance over the top's logic cells, within the stated figure
     - passed: 90 groups in three rows, the largest distance 46.5 um against the stated 47.0 um (``r23_spare_base``); the fault run without the groups of the spine's middle, the AHB-Lite block's, fails
   * - E5
     - The slice's engine band is an exclusive region, so spares placed there without joining its group are moved out at legalization, and an engine cell on the band's centre line is then about 14.6 um from the nearest group.
     - serious
     - The band's spares join the engines' group, and the band is sized for both at 60%.
     - ``make spares``: the largest distance over the slice's cells, the engine cells among them; the band's size at placement
     - passed: 16 groups in the band, which grows from 89.96 x 29.16 to 89.96 x 29.70 um; the largest distance in the slice is 17.9 um, at the west edge and not in the band (``r23_spare_base``); the fault run without the band's groups fails
   * - E6
     - The offset can still be shifted out through scan: its registers, the handshake's holding register, the core's configuration register and the slices' copies are all on chains.
     - minor
     - The integration notes say that the chip must keep scan locked in the field.
     - the integration notes
     - done
   * - E7
     - ``gce_cluster_eco.toml`` cannot include ``gce_cluster.toml``, since an included file cannot be overridden.
     - minor
     - It includes the locked limits and the bump feed points, and restates the rest of the cluster's configuration.
     - ``signoff validate`` and the ECO's whole run, with IR fed at the bumps
     - see ``r24_eco1``
   * - E8
     - The locked tests that read an offset register back (``registers``, ``fab_reset``, ``both_resets``) fail on the ECO's design.
     - minor
     - The bench patch observes the offset through the garbled records instead, and every bench check of the ECO (bench, gate simulation, coverage, mutants, the four-state reset run) runs the patched copy. A new test, ``offset_hidden``, reads every offset register after writes, in the cycle behind a write and after each reset alone and both together.
     - ``make eco-bench``, ``make eco-bench-base`` (the new test must fail on the base's RTL), ``gce_cluster_eco``'s function checks
     - see ``r24_eco1``
   * - F1
     - The spares' clock pins float. The spare step tied only pins whose LEF use is SIGNAL; the kit's LEF gives the flip-flop's and the clock gate's CLK pins USE CLOCK, so they were never connected: a first whole run of the slice found 158 undriven spare clock pins, and the constraint check counted the 86 and 90 spare flip-flops as unclocked. A floating clock input draws crowbar current and can toggle the cell in silicon.
     - serious
     - Every input of a spare, its clock included, is on its group's tie net (``flow/spares.tcl``). The timer then holds the clock pins at a constant 0, and the command's constraint check passes over register clock pins that the timer holds constant, so the tied spares need no entry.
     - the whole runs of both levels, constrained and structure, with no spare named in any configuration; ``make spares`` fails on a DEF with one spare clock pin cut (``make spares-fault``)
     - passed: the whole runs of the slice, the cluster and the ECO on the second base passed constrained (19 of 19) and structure with no spare named in any configuration (``r25_second_base``, ``r26_eco1_second_base``), and ``make spares`` passed on both levels; ``make spares-fault`` failed the check at each level on a copy with ``spare_g000_flop/CLK`` cut off its tie net
   * - F2
     - ``signoff/pending`` listed the spare flip-flops under constrained as a fault of the command, and all three configurations listed ``spare_*.CLK`` under ``[[allow]] what = "undriven"`` as tied low on purpose. Both stood on F1's floating pins.
     - serious
     - The four rows and the three listings are gone.
     - ``signoff/pending`` has no constrained row, and no configuration names a spare
     - done: ``signoff/pending`` is empty and no configuration names a spare (commit 3e028cf); the constraint check passed at both levels in the early runs and the whole runs (``r25_second_base``)
   * - F3
     - The flow's own constraint check passed over every line that started with the spare prefix, so it stood in for F2's rows while the pins floated, and would pass a spare with any input off its tie net.
     - serious
     - It passes over a register clock pin only where the timer holds it constant, whatever its name (``flow/slice/checks.tcl``, ``flow/cluster/common.tcl``).
     - the check fails on a layout with one spare clock pin cut (``make check-flow-faults`` at the slice, in CI; ``make check-cluster-faults`` at the top), and passes at every stage of both levels' base
     - passed: at the slice the fault case cut ``spare_g000_flop/CLK``, and the check stopped on that one pin while it passed over the 85 tied ones; at the top it stopped with that pin among its gaps (``make check-cluster-faults``, 3 caught); every stage of both levels' second base passed the check (``r25_second_base``)
   * - F4
     - The power grid cut the M1 and M2 rails over the keep-out and its margin (y 197.91 to 219.51 um, and 1 um beside it), but the floorplan split only the rows that touch the keep-out, at its own edges. The clock tree placed a core-clock trunk buffer in such a row, and the cluster's IR read 2.36% VDD and 2.54% VSS against its 1.2% share.
     - serious
     - One rectangle, the rail cut, gives both: the keep-out plus the grid's 1 um margin, out to the site grid in x and to the middle of a row in y, which the specification's Derivative outline gives. The floorplan splits every row that it crosses, and the power step hands the grid that rectangle less one M1 spacing, so the rails end on its edges. The top's spare grid skips the rows so split.
     - the cluster floorplan check fails on a copy with the first spare base's rows (``make check-cluster-fault``, in CI) and passes on the new base; ``make row-rails`` on both levels' final layouts, and its fault run on the same copy; the cluster's IR by rail and at the clock cells within their shares
     - passed: the floorplan check and ``make row-rails`` fail on the copy with the first spare base's rows (6,160 sites in 160 rows) and pass on the second base; the cluster's IR is 0.794% on VDD and 0.720% on VSS against its 1.2% share, worst at the slices, and the clock cells over both levels read 1.201% and 1.062% against 1.6% (``r25_second_base``)
   * - F5
     - ECO 1's whole sign-off run was still going when work stopped, so its verdict and frozen figures were not recorded; CI on a clean clone took 1,930 s against a 20-minute aim, with the ECO's bench checks run after both levels'.
     - minor
     - The long runs start early, at pinned cores, and two cluster-sized runs at most go at once; ``make release`` runs the cluster's and the ECO's sign-off side by side; CI runs its bench checks in two lanes, the cluster's in one and the slice's and then the ECO's in the other, so that at most two bench runs go at once (commit 6bc718b).
     - the run records of the new base and the ECO each give a whole verdict line; the release run's memory peak; CI's time on the release commit
     - passed: the whole runs of the second base and of the ECO each give a verdict line (``r25_second_base``, ``r26_eco1_second_base``), and so does the release run of all three in the release form. The release run took 148 minutes alone on the machine, with memory in use peaking at 42.7 GB of 47 while the cluster's and the ECO's whole runs went side by side on 6 cores each (24.7 GB for the slice's alone on 12), so two cluster-sized whole runs fit at once and a third run does not. CI on a clean clone of the release commit 99ce24f with an empty home folder passed in 781 s (13.0 minutes), with a memory peak of 29.9 GB; the ECO's lane (slice's bench run 224 s, then the ECO's 491 s) sets its length (``r28_release_1_2``)
   * - G1
     - At the top, with the rows split at the rail cut, one M2 edge stayed a track over in both global routes, first among the record merge's output registers and then at the keep-out's north-east corner. M2 now keeps 95% of its tracks for the router (was 90%), and the tightest area is 117% beside the keep-out. Every route on M1 to M7 bends round the keep-out, so its corners gather wires; the reserve hides that rather than treating it.
     - minor
     - For the next base: a partial placement density screen in a ring round the keep-out, and the reserve back at 90%.
     - the cluster's global route with M2 at 90%: its overflow and the tightest area beside the keep-out
     - not done: release 1.2's second base and the keep-out base, which changes the keep-out alone, keep the 95% reserve and route with no overflow and no router violation, the keep-out base's tightest area 119% at the keep-out's north-east corner (``r25_second_base``, ``r29_keepout_base``). Open, for the next base
   * - G2
     - In the slice, the rows stop one halo from each bank in the floorplan, and the grid's rail cut uses the banks' own halo in the power step: one figure written in two scripts, held together only by the row-rail check.
     - minor
     - For the next base: both derived from one rectangle per bank, as at the top.
     - ``make row-rails`` on the next base, and its fault case
     - not done: ``make row-rails`` passes on the second base's slice, which the keep-out base keeps, so the two figures agree there (``r25_second_base``, ``r29_keepout_base``). Open, for the next base
