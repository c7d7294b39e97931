Coverage in CI, and the surviving mutants
=========================================

The CI's bench step now runs ``signoff run ... --only lock,design,bench,mutants,coverage`` at both levels, one level after the other. The runs ``verif_ci_cluster`` and ``verif_ci_slice`` ran that step on the bench of commit 61966b5.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Step time
   * - cluster
     - 859 of 859
     - 368 of 368
     - 30 of 30
     - 19 of 20 (1 set aside)
     - 718 s
   * - slice
     - 517 of 517
     - 226 of 226
     - 30 of 30
     - 19 of 20
     - 300 s

No code needed an exclusion. Each level's run peaked at about 15 GB, so they do not run side by side. The two runs took about 17 minutes together on their own. A clean clone of commit cbdbf94 ran the whole of ``.ci/run`` with an empty home folder in 20.6 minutes, just over the 20-minute aim, and ended ``ci: 8 passed, 0 failed``.

Three checks were added to the bench, each from the specification:

* ``operand_latency`` (run ``test=latency``) times gates on an idle cluster in every slice. OUTPUT and NOT gates take the same time wherever ``wire_b`` lies, since they read ``wire_a`` alone; an XOR of one address takes as long as one of two banks, since an address is read once; and an XOR of two addresses in one bank takes exactly one cycle more. Measured: 13, 19, 19 and 20 cycles.
* ``exchange_backlog`` (run ``test=exchange``) makes seven slices send to one destination in one cycle, with the sender last in the destination's round-robin order, so that its exchange output backs up while it keeps sending, and folds every label into an AND record a slice.
* ``linked_inputs`` (run ``test=write_buffer``) fills every window entry with AND gates that wait for a slow write of input A, then of input B, while another write lands first, and checks that each record uses the new label.

Each was seen to fail on a broken copy of the module it aims at, built outside the repository: a second-operand request forced on, a same-bank flag forced off, an exchange skid that never holds or never loads, and the link match inverted in each of the eight entries for A and for B.

Survivors
---------

Slice survivors 6, 14, 98, 107 and 109 of ``r10_slice_pass`` are caught now. Two mutants still survive, and neither changes anything seen at the ports:

* slice 104 (``hash_sched.sv`` line 122, the condition of ``holding_pass <= running_pass`` inverted). ``holding_pass`` only reaches the assembly while it captures, and ``running_pass`` changes only when the engines are free, so both values agree at the end of every pass. A proof outside the repository passed under the assumption that the assembly stays active until the last pass is captured, which was read from its state machine and not proved with it.
* cluster 98 (``gce_slice.sv`` line 324, in slice 5, ``issue_fire`` stuck at 1 in a bank-3 read request). The extra read comes when a gate is picked but held back by a landing, reads an entry that does not change, and its data is never captured. The sign-off command sets such reads aside at the slice level, but its analysis does not finish at the cluster.

Both levels meet the mutant bars with these survivors.
