Digne-LPM surviving mutants
===========================

The sign-off ``mutants`` check of the sixth pass catches 26 of its 30 mutants, which meets its bar. The four survivors were read against the RTL, the Digne-LPM plan and the Digne-LPM interface. None of them can change a port under legal stimulus, so no test was added for them.

Legal stimulus follows the valid and ready rules (Digne-LPM interface, section Handshakes) and may hold any sequence of lookups, commands, result and response stalls and resets of either domain. ``scan_en`` and ``scan_mode`` are held low, as the interface requires in operation (Digne-LPM interface, section Scan) and as the sign-off configuration holds them for the netlist. Line numbers below refer to the RTL at commit 4520e3b.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no legal stimulus reaches a port
     - proved, and by which target
     - resting on argument only
   * - 28: ``g_lane[1].u_lane.cover_q`` inverted while not loaded
     - ``cover_q`` is read only in stage C of a walk step (``route_match`` and ``leaf_step``, ``lpm_lane`` lines 102 and 121, both qualified by ``step_q``). Every walk loads it before its first step, and a step without a load ends the walk, so the mutant toggles a dead value.
     - The original and the mutant lane have equal outputs in every cycle, with all inputs free and ``scan_en`` low (``make mutant-proofs``, ``cover_miter``).
     - Nothing beyond ``scan_en`` held low, which the interface requires.
   * - 1: ``g_lane[0].u_lane.leaf_step`` stuck at 1
     - ``leaf_step`` only enables the gate of ``agreement_q`` (lines 102 to 113), which the mutant then loads in every cycle. ``agreement_q`` is read only by ``cover_match`` in a cover step, where the mutant's value equals the key's agreement with the leaf route as long as the cover chain rule holds.
     - A shadow of the mutant's register equals ``agreement_q`` whenever a cover read is pending or in its step (``make mutant-proofs``, ``leaf_shadow``).
     - The chain rule and the grant rule, both assumed by the proof. Neither is proved.
   * - 23: quarantine entry 7 quiet at creation
     - Entry 7 is never made. If it were, its flag would differ for one cycle, in which the engine is in S_RELEASE_NODE or S_FINISH and uses none of the outputs that the flag drives.
     - A shadow of the mutant's flag equals entry 7's ``quiet_q`` except in the cycle after a ``create`` (``make mutant-proofs``, ``quiet_shadow``).
     - The four-entry bound. The step from that one cycle to the ports is a reading of the engine's state machine.
   * - 19: quarantine entry 5 never quiet again
     - Entry 5 is never made.
     - Nothing. The allocator alone with free inputs does reach entry 5.
     - The four-entry bound.

Lane ``cover_q`` (survivor 28)
------------------------------

The mutant inverts ``cover_q`` in every cycle in which the slot gate is open (``request_window = idle_q | step_q``) and ``slot_load`` is low. The toggling never reaches a read for these reasons:

* The flags ``idle_q``, ``wait_q``, ``step_q`` and ``done_q`` are one-hot after reset (lines 139 to 151).
* A step cycle without ``slot_load`` is a route step that found its route. The lane goes to done and then idle, and ``cover_q`` is not read again in that walk.
* Every walk starts with ``begin_walk``, which always loads the slot group (``request_load`` or ``fall_back``), so ``cover_q`` is written before the first step.
* ``wait_q`` closes the gate, so the value loaded with a request is the one seen at the next step.

With ``scan_en`` high the gate also opens during the wait and the mutant shows at the outputs, but that is scan operation. The control run of the miter leaves ``scan_en`` free and finds such a trace.

Lane ``leaf_step`` (survivor 1)
-------------------------------

At a leaf step both versions load L, the agreement of the key with the leaf route F. The read register keeps F until the grant of the first cover read, and ``agreement_q`` loads on that same edge from the old value, so the first cover step sees L in both versions. At a later cover step the mutant holds the agreement of the key with the previous cover route C. C did not match, so its length is above L, and C is a prefix of F (Digne-LPM plan, section Lookup). C and F therefore agree in their first L + 1 bits, the key differs from both at bit L, and the mutant's value is L again.

This needs the chain rule to hold for every cover read of a walk in flight, also under updates. A cover is written only to a proper prefix of its route (Digne-LPM plan, sections Insert P and Delete P, sweeps), and a slot that leaves the tree is not rewritten while a walk that could reach it is in flight (Digne-LPM plan, section Allocation and quarantine). Stale cover writes to quarantined slots keep the rule as well, because a sweep writes cover P only into a slot whose prefix starts with P, and a delete sweep replaces a cover by that cover's own cover. The chain rule is a property of the whole design and is not proved formally.

The proof assumes, at the grant of a cover read, that the new route's length code is below the previous route's and that its first ``length`` bits equal the previous route's. It also assumes that a grant goes only to a waiting lane, which the request registers and the bank arbiters ensure. It asserts that the four flags are one-hot or clear, and that the shadow equals ``agreement_q`` while a cover read is pending or in its step, with two helper assertions on the agreement and length of the pending route. Because ``agreement_q`` reaches the outputs only through ``cover_match`` in a cover step, equality there makes the mutant's run equal to the original's. The control run drops the prefix assumption and fails.

A direct miter of the two lanes under the same assumptions was left to ``abc pdr`` for 420 s and stayed undecided, so it is not part of the targets.

Quarantine occupancy
--------------------

After a core reset no more than four quarantine entries are ever valid. Entries are taken lowest free first (``lpm_alloc`` line 189), so only entries 0 to 3 are used, and ``pair_available`` is never the reason that a delete waits. A delete that makes entries is called a creating delete here, and number them D1, D2 and so on. Finds, inserts and deletes that answer absent make no entries.

1. Every creating delete makes a visible write before its entries, since ``create`` is raised only in S_RELEASE and S_RELEASE_NODE (``lpm_update`` lines 863 to 875), after every write of the command. A route that is not its class's leaf is the cover of the next longer route of its class, so its sweep writes. A leaf either swaps a link or splices, and the default route clears its register in S_START.
2. The first visible write of every insert or delete waits on ``barrier_hold`` (in S_START, S_PLACE, S_ROOT_SET, S_SWAP, S_SWEEP_WRITE and S_SPLICE), and the barrier mask is a new snapshot at every visible write (``expose``, ``lpm_alloc`` line 274). Entry masks and the barrier mask use the same snapshot and the same ageing (lines 81 and 84 to 93).
3. Entries are retired only in S_RETIRE, at the start of each insert or delete, and all ready ones are retired there (``lpm_update`` line 483).
4. A delete makes two entries only when it splices and the spliced node X is not in its own slot and no node moves (``lpm_update`` line 865). A tree of k classes has k - 1 live nodes, one per hosting class (Digne-LPM plan, section Tree invariants), so one class hosts no node, and a two-entry delete removes the only route of that class. The class whose route hosts the dead X in slot x is then the one without a node. Inserts, finds and one-entry deletes do not change which class that is, except a delete of the root leaf, which empties the tree and is itself the delete of the route in x.
5. So when a two-entry delete Di is followed by a creating delete D(i+1) that splices or empties the root, D(i+1) deletes the route in slot x. If the node-word entry of Di for x is still valid, the full entry of D(i+1) takes it over in place (``lpm_alloc`` line 189, with the registered query on ``own_q``). If it has retired, the full entry of Di has retired with it, because that entry's mask was taken a cycle earlier and holds no lookup that the node-word entry does not.

From 1 to 3, the entries made by Di are retired at the start of D(i+3) at the latest. A lookup in such an entry's mask that is still undelivered at that start was in flight at the last visible write of D(i+1), so the first visible write of D(i+2) waited for it, and that write comes before the start of D(i+3). With 4 and 5, two consecutive creating deletes occupy at most three distinct entries and three consecutive ones at most four. Item 1 rests on the rule that a route shorter than its class's leaf is the cover of the next longer route of its class.

The bound is reached. A scratch copy of the bench, not committed, built 16/8, 32/8, 48/8 and 64/8, deleted 16/8, started one lookup at a chosen cycle after that delete and held its result, then deleted 48/8 and 32/8. With start offsets of 0 to 40 cycles the second delete waited for the held lookup, as the barrier requires. From offset 41 on it answered while the result was held, and at offset 41 four entries were valid (``00001111``). A randomized scratch run of the same kind (4 seeds, 400 small tables each) reached three entries, and the eleven bench runs reached at most three. No run made entry 4 or above.

No formal proof covers the bound, because it rests on the tree invariants of the whole update engine. It is an argument from the RTL and the plan, with the simulation above as evidence.

Quarantine entries 7 and 5 (survivors 23 and 19)
------------------------------------------------

Survivor 23 sets entry 7's quiet flag when the entry is made, even with lookups in flight. The flag is recomputed from the mask in the next cycle, so it differs only in the cycle after creation. In that cycle the engine is in S_RELEASE_NODE or S_FINISH (lines 863 to 875), while ``ready``, ``retire_ready``, ``retire_slot`` and ``retire_node`` are used only in S_RETIRE (lines 483 to 497), and ``push`` comes only from there. The proof assumes only ``scan_en`` low, and has one helper assertion (a difference implies a creation in the previous cycle with a non-empty mask). Its control asserts equality in every cycle as a bounded check and fails. The step from that one cycle to the ports is the reading of the state machine above, not part of the proof.

Survivor 19 forces entry 5's ``~|mask_aged`` to 0. An entry 5 made with lookups in flight would never become ready or retire, and would hold its slot out of the free list for good (a full-slot entry would show as ``FREE_COUNT`` one short of ``HIGH_WATER`` minus ``ROUTE_COUNT`` after a quiet insert or delete). That would be visible, but entry 5 is never made, so no test can reach it and no proof was attempted.

Formal runs
-----------

``make mutant-proofs`` runs the three proofs with SBY under ``build/formal``, and ``make mutant-proofs-selftest`` runs their controls, each of which must fail. Every run has a 300 s time-out, and a run that ends undecided or timed out fails its target. SBY, Yices and Yosys with ``read_slang`` must be installed.

The original modules are read from ``rtl/``. The mutant lane is made at run time by ``tests/cases/mutant_lane_cover_toggle.sed``, and the shadow registers are bound into the unchanged modules from outside. ``formal/lpm_clock_gate.v`` is read in place of the kit's clock gate, and ``formalff -declockgate`` turns each gated register into a load enable on the core clock (enable or ``scan_en`` at the rising edge, as the ICG does). Every flop starts at zero, as in the sign-off check's own proofs.

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - proof
     - control
     - control result
   * - ``cover_miter``
     - abc pdr
     - PASS in about 5 s
     - ``scan_en`` free
     - FAIL, ``request_load`` differs at step 3
   * - ``leaf_shadow``
     - k-induction (Yices), depth 8
     - PASS in about 1 s
     - no prefix assumption
     - FAIL in the base case at step 6
   * - ``quiet_shadow``
     - k-induction (Yices), depth 6
     - PASS in about 1 s
     - equality in every cycle, bounded check to depth 16
     - FAIL at step 8

The bench also agrees with the two lane proofs. Monitors in a scratch copy of the RTL, not committed, compared the mutants' registers with ``cover_q`` at every step and with ``agreement_q`` at every cover step of every lane, in all eleven bench runs, and found no difference.
