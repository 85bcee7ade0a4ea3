Digne-LPM plan
==============

Digne-LPM is one longest-prefix-match slice of the router's forwarding table. It holds up to 8,192 routes with 64-bit keys (IPv4 mapped into the upper 32 bits) as a path-compressed binary tree in four SRAM banks, answers lookups with a pool of search lanes at 893 MHz, and lets an update engine insert and delete routes while the lanes search. This note is the specification of the block: the data structure and its rules, the pipeline, clocking, test and the floorplan. The ports and registers are in the interface note.

The block is one flat level, ``digne_lpm``. At about 48,000 cells and twelve macros a flat run fits the machine, and the loop between lanes and banks would cross any partition boundary that could be drawn.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - dispatcher
     - ``lpm_dispatch``
     - registers lookups and hands each to the lowest idle lane
   * - search lane (x ``LANES``)
     - ``lpm_lane``
     - key, tag, step state, 117-bit read register, prefix compare and cover fallback
   * - request registers
     - ``lpm_request``
     - one request register per lane, placed with the arbiters; registered grant back to the lanes
   * - bank arbiter (x 4)
     - ``lpm_bank_arbiter``
     - one access per cycle; drives the bank's address, enables and write pins
   * - read crossbar
     - ``lpm_crossbar``
     - four 117-bit read buses, each lane and the engine selecting its bank
   * - result collector
     - ``lpm_result``
     - round robin over finished lanes into the result register
   * - update engine
     - ``lpm_update``
     - walks, writes, swaps, sweeps and relocates, one command at a time
   * - allocator
     - ``lpm_alloc``
     - high-water counter, free list, quarantine and the ordering mask
   * - register port
     - ``lpm_ahb_port``, ``lpm_regs``
     - AHB-Lite slave on ``fabric_clk``, registers on ``core_clk``, toggle handshake between them
   * - wrappers
     - ``lpm_sram``, ``lpm_clock_gate``, ``lpm_sync``, ``lpm_reset_sync``
     - macro, clock gate, two-flop synchronizer, reset synchronizer

Slot format
-----------

A slot is 117 bits, one row of the three macros of its bank. Slot number bits [1:0] select the bank and bits [12:2] the row. In the RTL a slot word is ``{A, B, C}`` with column A in bits [116:78], B in [77:39] and C in [38:0].

.. list-table::
   :header-rows: 1

   * - column
     - bits
     - contents
   * - A
     - [38:33]
     - test bit position (0 is the key's most significant bit)
   * - A
     - [32:19]
     - left link {leaf, slot[12:0]}, taken when the tested key bit is 0
   * - A
     - [18:5]
     - right link {leaf, slot[12:0]}, taken when the tested key bit is 1
   * - A
     - [4:0]
     - prefix[63:59]
   * - B
     - [38:0]
     - prefix[58:20]
   * - C
     - [38:19]
     - prefix[19:0]
   * - C
     - [18:13]
     - length code (length minus one)
   * - C
     - [12:0]
     - cover slot

Bit position t (0 to 63) names key bit ``key[63-t]``. Prefix bits beyond the length are zero. A route's padded key is its prefix with those zero bits, and routes with equal padded keys form a class. A link is 14 bits, ``{leaf, slot}``: with leaf set it names the route stored in that slot, otherwise the node word stored in that slot.

A node word is live when its two links differ. Words with equal links are unused:

* a slot holding a route but no node has both links ``{1, own slot}``;
* a free slot on the free list has both links ``{0, next free slot}`` (the list's end is a count, not a code);
* a node word retired from the tree is rewritten with both links ``{1, own slot}``, keeping prefix[63:59].

All 8,192 slots are ordinary. The default route (length 0) is held in a register (present flag and slot number); it takes a slot from the allocator but its slot is never written or read. A cover equal to the route's own slot means that the route has no shorter covering route, and the lookup falls back to the default route.

Tree state outside the memory is three registers: the root link with a valid flag, the default route's present flag and slot, and the allocator's counters.

Tree invariants
---------------

* The tree is a path-compressed binary tree over the classes. An internal node tests one key bit, the bit positions grow along every path, and each leaf link names the longest route of a class.
* Every route's cover is the longest route that is a proper prefix of it, or its own slot when there is none (the default route does not count as a cover).
* Each class hosts at most one live node word, in one of its routes' slots, and the tree has one node fewer than it has classes.
* Every live node word (unequal links) outside the quarantine is reachable from the root. No walk started after a slot left the tree reads that slot while it is in quarantine or free.

Lookup
------

A lookup follows the root link, testing key bits at nodes, to a leaf link. It reads that route and computes L, the number of leading bits in which the key and the route's padded prefix agree (0 to 64). If the route's length is at most L, the route is the result. Otherwise the lookup reads the route's cover, and repeats the length test against the same L, until a route of length at most L is found or a cover equal to the route's own slot ends the walk. At that end the result is a hit on the default route's slot if the default route is present, else a miss. An empty root gives the same default-or-miss result with no read. A miss returns slot 0 with hit clear.

The leaf found shares the most leading bits with the key of all leaves, so the longest matching route lies on its cover chain, and every route on the chain is a prefix of the leaf's route, so the single L serves the whole chain.

Each read is one walk step. A lookup of n reads without bank waits has its result at the port at cycle 3n + 3 after its handshake (``lookup_valid`` and ``lookup_ready`` high at cycle 0), within the required 3n + 4.

Update commands
---------------

The engine runs one command at a time: find, insert or delete, each on a key and a length (0 to 64). Key bits beyond the length are ignored. A length above 64, or the reserved opcode, answers absent and changes nothing.

Every change that a lookup can see is a single word write (or a write of the root or default register), and every word that it exposes is written before it. A lookup therefore sees the old tree or the new one at each step, and answers as the table did at some moment during its walk.

Find
~~~~

Walk on the padded key to a leaf F. If F's padded key differs from the command's, the answer is absent. Otherwise follow F's cover chain while the length exceeds the command's length. A route of exactly that length answers exists with its slot, anything else answers absent. The default route (length 0) is answered from its register.

Insert P
~~~~~~~~

The default route (length 0) answers exists if present, else takes a slot and sets the register (no memory write, no sweep). Any other insert:

1. Empty root: write P's whole slot (route fields, cover = own slot, node word unused), then set the root to leaf P.
2. Otherwise walk on pad(P) to a leaf F and find d, the first bit position at which pad(P) and pad(F) differ (64 when equal).
3. Walk F's cover chain to C_P, the first route with length at most min(d, len(P)). If d = 64 and C_P has P's length, the answer is exists with C_P's slot.
4. Allocate P's slot (below). When no slot can be had the answer is full.
5. Write P, by one of three cases:

   * New class (d < 64): re-walk from the root on pad(P) to the crossing link, the first link on the path that names a leaf or a node testing a bit above d. Write P's whole slot: route fields, cover C_P (own slot if none), node word ``{d, links}`` with leaf P on the side of pad(P)'s bit d and the crossing link's old target on the other. Then swap the crossing link (in its node word, or the root register) to node P in one column-A write.
   * Same class, longer than F (d = 64, len(P) > len(F)): write P's whole slot with cover F and an unused node word, then swap the link that names leaf F to leaf P.
   * Same class, shorter than F (d = 64, len(P) < len(F)): write P's whole slot with cover C_P (own slot if none) and an unused node word. The sweep below moves the chain onto P.

6. Cover sweep, when d is at least len(P): every slot of allocation number 0 to high-water minus 1 whose length exceeds len(P), whose first len(P) prefix bits equal P's, and whose cover equals C_P (its own slot when P has no cover) gets cover P, by a column-C write. Stale contents of free and quarantined slots may be swept too, which is harmless because no walk that can still reach them uses them for an answer that the old and new tables don't both allow. The default route's slot is never written, so a sweep reads undefined contents there, and a write that follows is harmless because no lookup reads that slot.

Delete P
~~~~~~~~

The default route answers absent if not present, else clears the register and releases its slot to the quarantine. Any other delete:

1. Walk on pad(P) to leaf F. If pad(F) differs, or F's cover chain (followed while the length exceeds len(P)) holds no route of len(P), the answer is absent. Otherwise P is in slot p, and its cover is c (c = p when none).
2. Sweep: every slot of allocation number 0 to high-water minus 1, other than p, whose cover is p gets cover c, or its own slot when c = p.
3. Leaf link: if P is F (the class's leaf),

   * and c is in P's class (same padded key), swap the link naming leaf P to leaf c;
   * otherwise P was the only route of its class. Its leaf's parent node X (in slot x) is spliced out: the link that names X (in the grandparent's node word, or the root register) is swapped to X's other child. When the root is leaf P the root becomes empty.

4. Relocation: if P's node word is live (links differ and p has no node-word-only quarantine entry) and it is not X itself, the node N in slot p moves. Its target is F's slot when F is not P, else c when c is in P's class, else x. The target's node word is written with N's test bit and links (keeping the target's prefix[63:59]); the write to x waits until every lookup in flight at the splice has finished. N's parent is then found by following N's left links to a leaf, reading that route's padded key, and walking from the root on it to the link that names node p; that link is swapped to the target.
5. Release: slot p gets a full-slot quarantine entry. A spliced X whose slot was not the relocation target, and is not p, gets a node-word-only entry.

Allocation and quarantine
-------------------------

New slots come from a high-water counter h (0 to 8,192), then from the free list. The counter does not issue slot h directly: allocation number h becomes slot ``{h[12:2], b}``, where b is the exclusive OR of h[1:0], h[3:2], h[5:4], h[7:6], h[9:8], h[11:10] and {0, h[12]}. Tables loaded in key order therefore spread their upper nodes over all banks. Sweeps visit allocation numbers 0 to h-1 through the same mapping. The free list is a stack linked through node words: a push writes the slot's column A with both links ``{0, old head}``, and a pop reads the head's column A. The head and a count are registers.

A slot or node word that leaves the tree is not reused until every lookup that was in flight when it left has finished. The quarantine has eight entries, each holding a slot, a kind (full slot or node word only) and an in-flight mask of LANES + 1 bits:

* bit i (lane i) is set when the entry is made if lane i holds a lookup (searching or holding a finished result); it clears when the result collector takes lane i's result;
* the last bit stands for the result register: it is set when the collector moves the result of a lane whose bit is set into the result register, and clears when that result is accepted at the port. It is also set at entry creation if the result register holds a result that is not accepted in that cycle.

So a slot named by a result that still waits at the port is not reused.

When a full-slot entry is made for a slot that has a pending node-word-only entry, the node-word entry is cancelled and the full entry covers both.

Entries retire in the engine, at the start of each insert or delete, once their masks are clear: a full-slot entry pushes its slot onto the free list, and a node-word-only entry rewrites the word with equal links ``{1, own slot}``, keeping prefix[63:59]. A delete waits for a free quarantine entry pair before it starts.

Ordering between updates
------------------------

Before the first visible write of an insert or delete, the engine waits until every lookup that was in flight at the previous command's last visible write has finished, tracked by one more mask of the same kind. Without this, a lookup that overlaps two updates can see the first update's link swap and the second's cover sweep and miss, although the old and new tables would both have matched.

Capacity
--------

The table holds 8,192 routes, the default route included. An insert of a new route answers full only when 8,192 routes are present. When routes are fewer but the counter is exhausted and the free list is empty, the freed slots are in quarantine, and the insert waits until an entry drains and retires.

Bank access and the walk step
-----------------------------

Each bank has one arbiter, which grants one access per cycle. In the cycle where the cycle count modulo 4 equals the bank number, the update engine has priority; otherwise the lanes do, by rotating priority, and the engine takes any cycle that no lane wants. Sweeps take at most one access per bank in eight cycles. A read enables all three macros of the bank. A link swap writes column A alone, a cover change column C alone, each with the other bits of that column taken from a preceding read.

Each walk step takes three cycles:

* C (compute): the lane's read register feeds the key-bit select and child select, and the chosen link is loaded into the lane's request register, which sits beside the bank arbiters. On a leaf the lane computes L and the length test, on a cover step the length test.
* R (request): request register, arbiter, address multiplexer, macro pins. The macro samples at the end of R, and the grant is registered.
* M (memory): macro clock to output, read bus, the lane's bank select, lane read register.

A request that loses arbitration stays in its register and retries in the next cycle.

Latency and throughput
----------------------

The lookup transfer happens in cycle 0 and the dispatcher holds the lookup at the end of it. In cycle 1 the dispatcher starts the lowest idle lane, which loads key and tag and, in the same cycle, loads its request register with the root link. Read k then occupies R in cycle 3k - 1 and M in cycle 3k. After the last read (cycle 3n) the lane decides in cycle 3n + 1, the collector moves the result in cycle 3n + 2, and ``result_valid`` is high in cycle 3n + 3. A bank wait adds its cycles to this.

A lane is held for about 3n + 4 cycles per lookup, so twelve lanes give about one 20-read lookup every 5.3 cycles before bank contention. The four banks give the lanes three cycles in four each, and the fourth when the engine leaves it idle. The workload run of the testbench measures the real figure, and the goal is at most 8.0 cycles per lookup at 20 reads or more. On the workload's 22.2 reads per lookup the goal holds for ``LANES`` 11 to 14, which give 7.9, 7.5, 7.2 and 7.0 cycles, and ``LANES`` 10 gives 8.3. Bank waits grow with the lane count, from 83 lane cycles per lookup at 10 lanes to 99 at 14.

Clocks, resets and test
-----------------------

* ``core_clk`` (893 MHz) clocks everything but the AHB side of the register port, which runs on ``fabric_clk`` (400 MHz). The two are asynchronous. In scan shift both run at 100 MHz.
* Every flip-flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. Each domain's reset comes from a two-flop synchronizer (``lpm_reset_sync``), bypassed to the pin in ``scan_mode``. A third synchronizer brings the fabric reset into the core domain for the register bridge.
* A core reset empties the table (root, default route register, high-water counter, free list, quarantine) and drops lookups in flight and the command in progress without results. ``lookup_ready``, ``update_ready``, ``result_valid`` and ``response_valid`` are each gated by the synchronized core reset after their flops, so no handshake completes in a cycle in which the core is in reset.
* The register bridge uses a request toggle from the AHB side and an acknowledge toggle from the core side, each through a two-flop synchronizer (``lpm_sync``), with the address, data and response held steady across the handshake. The synchronizers have no reset. While the core is in reset, or the fabric reset is seen in the core domain, the core side loads its acknowledge and its record of the last request from the synchronized request and acts on nothing, so an access raised before or during a reset is never replayed after it, and one whose request reaches the core side during a core reset ends with ERROR. A fabric reset returns the AHB side to idle, drops an access that waits for its response without answering it, and holds the request toggle low.
* Register groups with a load enable are clocked through ``lpm_clock_gate``, a wrapper of the kit's ICG cell (ICGx1 from synthesis, sized before the clock tree) whose test enable is ``scan_en``. Synthesis gates any remaining enabled register the same way. At least 80% of flip-flops are expected to be gated.
* A clock gate sees its clock about 130 ps before the flops that it drives, and its enable needs about 75 ps of setup at SS, so a load that settles late in the cycle does not go to a gate. Such groups have a gate that opens for the whole window in which the load can come, and the load selects the data in front of each flop (attribute ``data_enable``, which synthesis leaves as a multiplexer). This applies to the lanes' slot registers and the request registers (window: lane idle or in stage C), the result register and its priority (window: any lane done), and the three groups loaded from a port handshake: the dispatcher's input register (window: ``lookup_ready``'s flop), the update engine's command register (window: idle) and the AHB address register (window: ``HREADYOUT``'s flop). No port path then ends on a clock gate.
* State registers keep their RTL encoding in synthesis. The AHB port's state logic takes the reset as an input, and a one-hot recoding left power-up codes that no transition leaves.
* Full scan in 12 chains. Chains 0 to 10 hold core flops, and chain 11 holds the fabric flops followed by core flops behind a lockup latch. The scan ports stand in the RTL with the outputs tied low until the chains are stitched after placement. A chain's first and last flops meet the scan ports, so they count among the port registers: each chain starts and ends on the flop nearest its end that is ungated or behind a gate of at most 34 flops, whose clocks arrive with the other port registers.

Clock tree
----------

Both clocks enter on the west edge, and each tree's root buffer sits beside its pin. Before the tree is built, each clock gate is sized by the flops behind it: ICGx1 up to 8, ICGx2 up to 24, ICGx3 up to 64 and ICGx5 above. The tree is built on M5 wire (19 ohm/um against the platform's 51 for clock estimates) with BUFx4 to BUFx12 and clusters of at most 24 sinks within 40 um. Nine in ten flops sit behind clock gates, one gate and its subtree below the top tree. The gates of more than 64 flops (the lanes' read and key registers, the dispatcher's input register and the update engine's key and mask) have subtrees two levels deep and hold 2,915 of the 4,718 flops, so the median arrival of their flops is the target for the whole tree:

* Every smaller gate gets a buffer chain in front of its clock pin until its flops reach the target.
* Ungated flops on a top-tree leaf get a buffer chain to the same target.
* The macros' clock pins are taken off before the tree is built, because the tree builder would give them a tree of their own that arrives well ahead of the flops. Afterwards each macro gets a BUFx8 of its own at its clock pin, so that no leaf net carries a heavy macro pin, and the BUFx8 hangs on the nearest top-tree leaf that arrives at least 60 ps ahead of the target. A chain can only add delay, so a macro that still arrives after the mean flop arrival moves to a leaf that arrives earlier by its excess and 15 ps. Once the other chains are grown, each macro grows a buffer chain in front of its BUFx8 while it is more than 20 ps ahead of the mean flop arrival, and ends within about 20 ps ahead of it to a few ps after it; the post-route round delays a macro left more than 25 ps early. The project's check holds every macro clock within 30 ps of the mean flop arrival, and macro input hold (50 ps) is checked at FF by sign-off's hold check.
* Sign-off counts the port budgets from the mean clock arrival of all registers, and registers on port paths must lie within 56 ps (5% of the core period) of that mean. Each one more than 20 ps ahead of it gets a buffer chain of its own. After routing, the post-route repair round gives a port register more than 40 ps ahead of the extracted mean up to four buffers on its own clock pin.
* Clock wires longer than 60 um are buffered, before and after the chains, so that every clock pin stays under 80 ps at SS.
* The driver of any clock net with a pin over 60 ps at SS takes the next size up, before and after the chains; after routing, the post-route repair round does the same for pins over 66 ps on the extracted parasitics, which keeps TT under its 60 ps limit.

Each chain grows one BUFx4 at a time, placed at its sinks' centre, until it is within 10 ps of its target at SS with placement parasitics (20 ps for the macros).

Routing and repair
------------------

Signals route on M1 to M7 after the tree and hold repair. Before the detailed route, transitions, setup and hold are repaired in two passes on the global-route estimate, which is the one that follows the routed extraction, with margins of 20% of the transition limit, 10 ps of setup and 15 ps of hold (runs/correlation.rst). Every extraction sets the kit's via resistances on the cut layers first (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), as sign-off does before its own, and reads the same slack as sign-off.

One post-route repair round follows on the routed extraction: clock drivers and port-register clocks as above, midpoint buffers for loads over 150 ps at SS in clusters of at most 12 loads within 40 um, then transitions with a 10% margin, setup at SS with 15 ps of margin and hold at SS and FF with 15 ps. A last ECO buffers what that round's own extraction still shows, with the same 15 ps hold target. Both lock the cells they leave unchanged while legalizing and take wires off only the nets whose cells are new, resized or moved. The detailed route that follows starts from the kept wires but leaves every net free to the router, because a route that held them fixed drew new wires closer than the corner-to-corner spacing on M2 and M3 without reporting it (runs/held_route.rst). The clock tree's non-default rules come off first, so that the router does not read the kept clock wires against them.

The macro model
---------------

The kit's simulation model of fakeram7_2048x39 ORs each write into the old word, starts at X and has a timing block that Icarus rejects. A link swap from leaf 1 to leaf 4 would store leaf 5 in it, and every cover change and free-list push would be corrupted. Simulations of this block therefore use the project's own model, named as the macro's model in the sign-off configuration: a write replaces the word, read data appears in the cycle after an enabled read, and the output is X after a cycle without a read.

Floorplan
---------

The outline follows from the synthesized area: core area = (standard cells + macros) / 0.52, with an aspect of 1.25:1 and the long side north. At ``LANES`` = 14 the RTL of the first freeze (commit 9559f2c) synthesized to 4,181.0 um2 of standard cells and the twelve macros take 12 x 20.33 x 166.6 = 40,644 um2, so the core is 86,239 um2, or 328.27 x 262.71 um, and the die 332.59 x 267.03 um (88,810 um2). The die adds a margin of 2.16 um (40 sites, 8 rows) on every side.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - core
     - 328.27 x 262.71 um
     - (4,181 + 40,644) um2 / 0.52 at 1.25:1
   * - pin channel
     - 13.284 um (246 sites)
     - 184 pin wires turn north on M3, using every second 0.036 um track: 184 x 2 x 0.036 = 13.25 um
   * - macro row
     - 323.66 um
     - 12 x 20.33 um + 6 x 13.284 um, flush with the south and east core edges
   * - logic column
     - 4.61 um
     - the rest of the core width, at the south-west corner
   * - band above the macros
     - 95.03 um
     - 262.71 - 166.6 um, less a 1.08 um keep-out (four rows) above the macros
   * - side keep-out
     - 0.54 um
     - on both sides of each macro

* The macros stand upright in one row along the south edge in face-to-face pairs: MY (pins east), channel, R0 (pins west). Pairs abut back to back, so there are six pin channels and none at the pairs' backs. Both orientations put the clock, enable, write-enable and address pins in the top 26 um of the macro, beside the logic band, and ``rd_out`` in the bottom 67 um. Bank b is macros 3b to 3b+2 from west to east, columns A, B and C in that order.
* Six channels of 15 um would need 334.7 um of core width against 328.3 um, so the channels are 13.3 um wide and keep their rows. A routing-only channel would leave the write-data pins, 28 to 96 um below the macro top, more than 30 um from any cell. Each row segment in a channel ends in two tap cells, so those short rows are tapped like the others.
* The band above the macros holds the logic. Port registers, the dispatcher and the result collector sit under their north pins, the update engine and allocator in the north-west beside the update pins, the register port at the west edge, the lanes across the middle of the band, and the request registers and arbiters in a strip just above the macros. The placer finds these positions from the connectivity. No region or fence is used.
* Pins: the four data interfaces on the north edge in the order of the interface note (M5), the register port, clocks and resets on the west edge (M4), and scan on the south edge under the logic column (M5). The list lives in the flow's pin file, which the pin stage and the floorplan check both read.
* Power: M1 and M2 rails (0.018 um at 0.54 um pitch), M5 straps of 0.12 um and M6 straps of 0.288 um, both at 5.4 um pitch over the whole core including the macros, which connect through their M4 stripes, and M7 straps of 0.544 um at 10.8 um pitch as the block's supply pins. The M6 to M7 vias use a cut pitch of 0.078 um. Signals route on M1 to M7.

The bit counts between top-level instances (``make bitcount``, a Yosys netlist with the hierarchy kept) support the arrangement. Each lane takes 117 bits from the crossbar, 78 from the dispatcher (key and tag, shared by all lanes), 30 from the update engine (root and default route), and sends 28 to the result collector and 15 to its request register. Each bank arbiter takes 210 bits from the request registers and 136 from the update engine, and drives 52 bits into each of its three macros, while each macro returns 39 bits to the crossbar. The lanes therefore belong between the read buses and the dispatcher, and the arbiters with the request registers beside the macro tops, where the 468 read-bus bits and the 624 macro input bits stay short.

.. list-table:: Bits between top-level instances (``make bitcount``, LANES 14; one row stands for every lane or bank)
   :header-rows: 1

   * - from or to
     - other end
     - bits
   * - each lane
     - crossbar
     - 117
   * - each lane
     - dispatcher
     - 78
   * - each lane
     - update engine (root and default route)
     - 30
   * - each lane
     - result collector
     - 28
   * - each lane
     - request registers
     - 15
   * - each bank arbiter
     - request registers
     - 210
   * - each bank arbiter
     - update engine
     - 136
   * - each bank arbiter
     - each of its three macros
     - 52
   * - each macro
     - crossbar
     - 39
   * - crossbar
     - request registers (bank selects)
     - 28
   * - ports
     - dispatcher, result collector, update engine, register port
     - 79, 29, 93, 87

Timing budgets
--------------

At SS, 0.63 V and 100 C, with 5% OCV (10% on the macros, which have a typical view only) and 34 ps of setup uncertainty, each stage of the walk has 1,086 ps.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - plan estimate
     - placed (``make place``, ideal clocks, frozen RTL)
   * - stage C: read register, key-bit select, child select, request register
     - 1,086 ps
     - 550 ps
     - met, not reported separately
   * - stage R: request register, arbiter, address multiplexer, macro pins
     - 1,086 ps less 50 ps macro setup
     - 750 ps
     - 940 ps arrival, +95.6 ps
   * - grant: request registers to the registered grant
     - 1,086 ps
     - not estimated
     - +437.0 ps
   * - lookup input to first flop
     - 1,120 - 420 - 34 ps
     - 100 ps
     - met
   * - AHB
     - 2,500 - 1,250 - 75 ps
     - 300 ps
     - met

The worst placed path runs from ``result_ready`` through the result collector's take into the allocator's quarantine flags, at +9.5 ps. After the clock tree the registers on port paths are balanced to within 35 ps of each other, so the port budget and this path keep their relation.

Size
----

The first synthesis gave 26,070, 30,189 and 33,910 cells at ``LANES`` 10, 12 and 14, so ``LANES`` is 14, the count nearest the planned 48,000. The remaining gap of 14,090 cells is not padded: the flop count matches the plan (4,219 at 12 lanes against 4,040), and ASAP7 synthesis gives about 7 cells a flop where 48,000 would need 12. The planned size is corrected to the measured one.

RTL freeze
----------

The RTL is frozen at commit 19cd224. Its last change keeps ``ahb_hreadyout`` high during a fabric reset. The changes before it came from the first routed database and the first full sign-off run: data enables behind early-opening clock gates for the loads that settle late (the worst setup paths ended on gate enables), state registers kept in their RTL encoding, and the AHB port's state logic made to leave a power-up value during reset (gate-level simulation). The core and die below were fixed at the first freeze (Floorplan), and the floorplan keeps them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (``LANES`` 14)
     - 34,505
   * - synthesized standard-cell area
     - 4,234.0 um2 (44,476 um2 with the macros)
   * - core at 52% utilization and 1.25:1 (51.6% at this freeze)
     - 328.27 x 262.71 um, 86,239 um2
   * - die with the 2.16 um margin
     - 332.59 x 267.03 um, 88,810 um2

A later RTL change needs a reason from a report, a review or a failing test.
