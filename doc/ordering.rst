Ordering models
===============

Requests of the cluster meet on one wire address in the pending writes, the write tags, the exchange beats and the landings, and :doc:`interface` gives the order rules that they must keep. Two Murphi models check those rules with the Rumur model checker. The models were written after the RTL, from ``rtl/wire_table.sv``, ``rtl/issue_window.sv``, ``rtl/gce_slice.sv``, ``rtl/xchg_port.sv``, ``rtl/label_xbar.sv`` and ``rtl/desc_steer.sv`` and from the documents, so they check the design as built and played no part in designing it.

Each model runs at the smallest size at which requests collide. A label is the number of the descriptor that wrote it, so every read can be compared with the newest older write of its address in descriptor order.

Message model
-------------

``model/ordering_messages.m`` follows descriptors from admission to the return of their tags, one step at a time with no clock. The top admits a descriptor when the named slice has a window credit, every slice in the mask has a parking credit and a tag is free, and the command beat reaches every slice in the same step. The named slice enters the gate into its window, with each input linked to the youngest pending write of its address. Every slice in the mask allocates a pending-write entry that holds the tag, the link to the newest older pending write of the address and the set of window gates that still have to read it. A gate issues once its inputs are readable and reads both of them in that step. When it is released, its local write parks in its own entry and its label goes to the exchange with the tag and the other destinations.

The hub keeps each source's beats in order. Each destination grants the sources whose head beat it still needs in round-robin order, and a multicast head stays until every destination has taken it. A beat parks in the destination's entry of its tag. An entry lands once its label is present, its older write has landed and its readers have read, and the landing frees the entry, returns the parking credit and clears the slice's bit of the tag, which returns to the pool when no bit is left. Any message that the receiving state does not expect stops the run: an exchange beat whose tag matches no entry or an entry that already holds its label, a local write to an entry that does not wait for it, and a landing report for a tag that does not wait for that slice.

Pipeline model
--------------

``model/ordering_pipeline.m`` is one slice, cycle by cycle, with the tables of the RTL: the window slots with their ready, link and done bits, the pending-write entries with their youngest flag, link and reader bits for each input, the written bits with the bypass from the registered landing, and the access stage of label prep that makes the second read. Each cycle takes its inputs from the rule's parameters: a command beat, an exchange arrival for a pending write from another slice, the gate that the assembly releases, and whether the engines take the next AND gate. Every combination that the slice can see is explored.

In each cycle the model forms the entries that are free to land, the banks that a landing may claim, and the landing, with parked labels first, then the exchange, then the local write. The window picks the oldest eligible gate, and that gate issues unless a landing may claim one of its banks. An issue reads the first input, and the second one too when it lies in another bank. A gate whose inputs share a bank reads the second one in the next cycle, which stops every issue and every landing into that bank for that cycle. A read counts as done in its issue cycle, so its wait bit clears then.

The model also holds the rule of held banks against starvation. When the chosen gate does not issue, a register of held banks takes that gate's banks for the next cycle, and landings into those banks wait in their parking entries, just as they do behind a second read. The register clears in every other cycle. The constant ``HOLD_BANKS`` turns the rule off.

Sizes and results
-----------------

Both models use two wire addresses in one bank and two write tags. The message model has two slices with two window slots and two parking entries each, and a run with three slices checks the hub, since at two slices no beat has two destinations and no destination has two sources. The pipeline model has three window slots and two parking entries, and a run with a third address in a second bank covers reads of two banks in one cycle. Every descriptor that the models can form is explored, up to the budget in the table, and after the last one drains the model starts again from reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``messages``
     - 2 slices, 2 slots and 2 entries a slice, 2 tags, 4 descriptors
     - 2,697,483
     - 55 s
   * - ``messages_hub``
     - 3 slices of which 2 run gates, 1 slot and 2 entries a slice, 2 tags, 3 descriptors
     - 1,639,997
     - 54 s
   * - ``pipeline``
     - 2 addresses in 1 bank, 3 slots, 2 entries, 2 tags, 5 descriptors
     - 1,817,011
     - 131 s
   * - ``pipeline_banks``
     - 3 addresses in 2 banks, 2 slots, 2 entries, 2 tags, 4 descriptors
     - 328,469
     - 42 s

The times are the verifiers' own on four threads. ``make model`` takes five and a half minutes in all, with generation and compilation.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Messages
     - Pipeline
   * - Every read returns the label of the newest older write of its address in its slice
     - yes
     - yes
   * - Writes of one address land in descriptor order, and each lands after every older read of its address
     - yes
     - yes
   * - A landing carries its writer's label
     - yes
     - yes
   * - No entry or tag is held twice, every busy tag names exactly its pending writes, and every credit, entry, tag and issue resource is back when the run drains
     - yes
     - yes
   * - Links point to an older pending write of the same address, and each address has one youngest pending write
     - yes
     - yes
   * - Reader bits name older gates that have not read, and a waiting input is linked to a pending write of its address
     -
     - yes
   * - No message arrives that the state does not expect
     - yes
     - yes
   * - No state is stuck short of the drained state (Rumur's deadlock check)
     - yes
     - yes
   * - The oldest descriptor always has a step it can take, or its label is in the exchange, whose head beats always move
     - yes
     -
   * - One access a cycle to each bank
     -
     - yes
   * - A chosen gate that loses its bank issues in the next cycle, unless the gate chosen then is older
     -
     - yes

In the message model the deadlock check covers progress as well. Every rule except the restart moves a descriptor a step further, so a run cannot loop short of the drained state, and a state from which no step leads on is reported. In the pipeline model an idle cycle can repeat a state, so the deadlock check reports a state whose every next cycle leaves it unchanged, and the starvation bound covers the issue. For the oldest gate in a slice that bound has no exception, so the oldest gate issues in the cycle it is chosen or in the next one.

Each model also names cases that the run must reach, such as a label parked behind an older write of its address, a multicast beat held after one destination took it, two sources holding beats for one destination, a chosen gate that lost its bank and a held bank keeping a parked label waiting. Rumur counts a case that is never reached as an error, so no property passes for want of a case to check.

Running the models
------------------

You need Rumur (Debian package ``rumur``) and a C compiler. ``make model`` copies each run's model into ``build/ordering`` with its sizes set, generates the verifier, compiles it with ``-O2 -mcx16`` and runs it on ``ORDERING_THREADS`` threads (4 by default). Each run prints its states and time, and the target fails on an error, an unreached case or a missing summary. CI does not run it. CI runs the reference model's self-tests with ``make model-selftest`` and their faults with ``make model-fault``.

``make model-ordering-fault`` builds each model with one rule broken through its ``FAULT`` constant and passes only if the verifier stops on the expected error. These runs use one thread, so that the first error found does not depend on thread timing.

.. list-table::
   :header-rows: 1

   * - Build
     - Broken rule
     - Expected stop
   * - ``messages_readers``
     - A new pending write does not wait for older reads on input b
     - write lands before an older read of its address
   * - ``messages_multicast``
     - The hub drops a multicast beat once its first destination has it (three slices)
     - invariant: the oldest descriptor can always move
   * - ``pipeline_held``
     - No held banks
     - chosen gate issues the cycle after it loses its bank
   * - ``pipeline_written``
     - No bypass from the registered landing into the written bits
     - deadlock
   * - ``pipeline_second_read``
     - A landing may take the bank of a second read
     - one access per bank a cycle

To run another size, give the runs on the command line as ``name:model:CONSTANT=value,...``, for example ``make model ORDERING_RUNS=big:ordering_pipeline:DESCRIPTORS=6``.

Decisions
---------

The documents leave these points open, and the models take them from the RTL:

* Age in the window is descriptor order, which is the order in which the RTL's age matrix is set.
* A read counts as done in the cycle that the issue or the second read requests it, and a write lands in the cycle that the landing is chosen. The bank macro performs both a cycle later, so their order at the macro is the order of their requests.
* A write that may land claims its bank even when another landing is chosen in that cycle, and the issue waits for the claim.
* No gate issues in the cycle of a second read, whatever banks it reads.
* The held banks mask an entry's readiness to land, as the second read's bank does, so they also leave the claimed banks. "Chosen" means the oldest eligible gate, and "an older gate becomes ready" means that the gate chosen in the next cycle is older than the one that lost.
* A gate never reads an address that has no older write in its slice. The documents say that such a gate waits until the next core reset, which the deadlock check would report.

These are the models' own simplifications, and each of them allows the RTL's behaviour and more:

* The top admits a descriptor whenever the slice has a free slot, entry and tag. The RTL's credits come back a few cycles after the slot or entry is freed.
* In the pipeline model, exchange labels arrive in any order and at any cycle after their entry is allocated. The engines can take an AND gate out of the next-gate slot in any cycle from the second one after its issue, free gates hold one of two credits until release, and an issued gate can be released in any cycle after its reads are done.
* In the message model, a landing reports to the top in the same step, and the tag taken is the lowest free one, since tags are only names.
* In the pipeline model, a NOT gate that writes nothing to the slice stands for an OUTPUT gate, since both read one input and write nothing there.

What the models leave out
-------------------------

The models carry no label data other than the writer's number. They leave out the hash engines, the assembly, records, color beats, random bits, configuration beats, resets, reserved opcodes, the stall flag and the pairing of INPUT descriptors with label beats. The message model has no clock, and the pipeline model has one slice, with the other slices and the hub as its inputs. The sizes are far below the RTL's eight slots, eight entries, 64 tags and eight slices, and a run ends after three to five descriptors, so a starvation that needs a long stream of landings is outside them, apart from the one-cycle bound of the held banks. A pipeline run with three addresses in two banks and five descriptors passes every property in 641 s on four threads, which is too long for ``make model``.

Findings
--------

With the held banks, both models pass at every size in the table. No read returned a wrong label, no write landed out of order, no entry, tag or credit was lost or held twice, and no state was stuck.

Without the held banks (``HOLD_BANKS`` off), the pipeline model breaks the starvation bound in five cycles. An INPUT write and an exchange label land in a bank in consecutive cycles while a ready AND gate waits to read that bank, and with a longer stream of landings the gate would wait for as long as the stream lasts. The held banks end this. They also change a documented rule, since a write that is due now waits for one cycle behind the chosen gate's read.

The interface's Order rules state three stalls of the RTL: a claimed bank left unused, no issue in a second-read cycle, and no younger gate issued when the chosen gate loses its bank. The constant ``DOCUMENTED_STALLS`` turns on a check that a ready gate waits only for a landing or second read in one of its banks, and each level of it lets one more of these stalls pass. At three addresses in two banks the check fails on each of them in turn, and it passes once all three are allowed.

.. list-table::
   :header-rows: 1

   * - Stall
     - Level that finds it
     - States to the error
   * - A write that is due claims the gate's bank but loses the landing to a write in another bank, and the bank stays unused
     - 1
     - 57,509
   * - A second read stops the issue of a ready gate that reads only other banks
     - 2
     - 602,877
   * - The chosen gate loses a bank, and a younger ready gate whose banks are free does not issue
     - 3
     - 710,376

The runs used one thread, four descriptors at level 1 and five at the others, for example ``make model ORDERING_THREADS=1 ORDERING_RUNS=stalls:ordering_pipeline:ADDRESSES=3,BANKS=2,SLOTS=2,DESCRIPTORS=5,DOCUMENTED_STALLS=2``. At level 4 the run passes (4,661,357 states). These stalls cost cycles but break no order rule.
