Digne-LPM interface
===================

Digne-LPM answers longest-prefix-match lookups on 64-bit keys against a table of up to 8,192 routes, and takes insert, delete and find commands for that table. Lookups and updates run on ``core_clk``. A register port on ``fabric_clk`` gives status and counters. This note gives what is seen at the ports and registers. The tree, the slot format and the timing of the walk are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 893 MHz (1.1198 ns) in operation, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``fabric_clk``
     - in
     - 400 MHz (2.5 ns), asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - fabric reset, active low, asynchronous at the pin

Each reset is synchronized to its own clock with two flops, so its effect starts and ends two cycles after the pin changes. A reset pulse must last at least four cycles of the slower clock. The domains can be reset independently, in any order.

Handshakes
----------

All four data interfaces use valid and ready. A transfer takes place in a cycle in which both are high at the rising edge of ``core_clk``. A source keeps valid and its data steady until the transfer, and ready may depend on nothing of the same cycle. Every input and output is registered at the boundary, and the four handshake outputs (``lookup_ready``, ``update_ready``, ``result_valid`` and ``response_valid``) are forced low while the core is in reset. No transfer can therefore complete in a cycle in which the core is in reset.

Lookup and result
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``lookup_valid``
     - 1
     - in
     - a lookup is offered
   * - ``lookup_ready``
     - 1
     - out
     - the slice takes a lookup
   * - ``lookup_key``
     - 64
     - in
     - key, bit 63 first (IPv4 addresses in bits 63:32)
   * - ``lookup_tag``
     - 12
     - in
     - returned with the result
   * - ``result_valid``
     - 1
     - out
     - a result is offered
   * - ``result_ready``
     - 1
     - in
     - the receiver takes the result
   * - ``result_tag``
     - 12
     - out
     - the lookup's tag
   * - ``result_slot``
     - 13
     - out
     - slot of the longest matching route, 0 on a miss
   * - ``result_hit``
     - 1
     - out
     - a route matched

A route matches a key when its first *length* bits equal the key's. The result names the matching route of greatest length. The default route (length 0) matches every key. With no matching route the result is a miss: ``result_hit`` low and ``result_slot`` 0.

Results may return in another order than their lookups, so the tag is the only link between them. Without bank contention a lookup of n memory reads has its result valid in cycle 3n + 3 after its transfer, and never later than 3n + 4. A lookup reads one slot for each tree node on its path, one for the leaf route, and one for each covering route that it falls back to. ``lookup_ready`` is low while the input register holds a lookup that has no free lane, as when ``result_ready`` holds back every lane's result. With ``result_ready`` low the slice takes at most LANES + 2 lookups (LANES as in CONFIG): one in each lane, one in the result register and one in the input register. At most one lookup is taken every two cycles.

Update command and response
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``update_valid``
     - 1
     - in
     - a command is offered
   * - ``update_ready``
     - 1
     - out
     - the slice takes a command
   * - ``update_op``
     - 2
     - in
     - opcode, below
   * - ``update_key``
     - 64
     - in
     - the route's prefix, bit 63 first; bits beyond the length are ignored
   * - ``update_length``
     - 7
     - in
     - prefix length, 0 to 64
   * - ``response_valid``
     - 1
     - out
     - a response is offered
   * - ``response_ready``
     - 1
     - in
     - the receiver takes the response
   * - ``response_slot``
     - 13
     - out
     - slot, below
   * - ``response_status``
     - 2
     - out
     - status, below

.. list-table:: Opcodes and their responses
   :header-rows: 1

   * - ``update_op``
     - command
     - status and slot
   * - 0
     - find
     - exists with the route's slot, or absent with slot 0
   * - 1
     - insert
     - done with the new slot, exists with the slot of the route already present, or full with slot 0
   * - 2
     - delete
     - done with the slot that the route held, or absent with slot 0
   * - 3
     - reserved
     - absent with slot 0, no effect

.. list-table:: Status codes
   :header-rows: 1

   * - ``response_status``
     - name
   * - 0
     - done
   * - 1
     - exists
   * - 2
     - absent
   * - 3
     - full

A route is identified by its length and its first *length* bits. A length above 64 answers absent and changes nothing. Length 0 addresses the default route, which takes a slot like any other route. The slot that an insert reports stays the route's slot until the route is deleted, and is the slot that lookups and finds report for it.

Commands are executed one at a time, in order, and each has exactly one response, in the same order. The next command is taken once the previous response has been accepted. A command's time depends on the table. A find of n reads (one for each tree node on its path, one for the leaf, and one for each route of the leaf's cover chain that it reads while the length exceeds the command's) takes 3n + 6 cycles, one fewer when the leaf is of another class, which answers absent at once, and 2 cycles when it reads nothing: the default route's find, a find in an empty table, and a find with a length above 64. An insert that sweeps nothing takes up to twice its find's 3n + 6 and 6 more, 3 more again when a delete came before it (the freed slot retires onto the free list at the start of the insert), and 3 more when every slot has been allocated and the insert takes its slot from the free list: at most 6n + 24 cycles. The default route's commands never sweep. Any other delete that removes a route sweeps every allocated slot, and so does an insert that adds a prefix of present routes, or a route that extends a present route with zero bits only (10.1.0.0/24 where 10.1.0.0/20 is present). A sweep takes about 3.5 cycles per slot and 9 more for each route whose covering route it changes, so in a full table it takes about 29,000 cycles, and 102,000 when it changes the covering route of all the other routes. With a lookup offered in every cycle a command takes up to about 40% longer, not counting the waits for lookups in flight below, and a full-table sweep about 37,000 or 125,000 cycles.

The table holds 8,192 routes, the default route included. Insert answers full only when 8,192 routes are present. A slot freed by a delete is not reused until every lookup that was in flight at the delete has delivered its result at the port. If a new route needs a slot while all free slots are still held this way, the insert waits for them rather than answering full. An insert or delete also waits, before it changes anything that lookups can see, until every lookup that was in flight at the previous command's last change has delivered its result, and a delete that moves a tree node into the slot of the node that it spliced out waits, before that move, until every lookup that was in flight at the splice has delivered its result. Commands can therefore stall while ``result_ready`` is low, so ``result_ready`` must never wait for an update response. Holding it low for a bounded time only delays the command.

Where requests meet
-------------------

* A lookup and an update on the same route: the lookup's result is the answer of the table either before or after the update, never another. When a lookup overlaps several updates, its result is the answer of the table at some moment between its transfer and its result. An insert or delete that sweeps changes the answers key by key: each key's answer changes at most once, between the command's transfer and its response, and different keys can change at different moments.
* A result that names a slot stays valid for the route that held the slot when the lookup was taken: that slot is not given to another route until the result has been accepted.
* Two updates: they are executed in command order.
* Lookups among themselves: independent, and their results may be reordered.
* Register reads of counters and status during traffic: each read returns one consistent value of the register at some cycle during the access.
* An AHB access during a core reset: completes with an ERROR response and has no effect. An access whose request reaches the core side after the reset has ended, as one whose address phase ends in about the last 7.2 ns of the reset (two fabric cycles and two core cycles) does, is carried out normally.
* A core reset in mid-traffic: lookups and the command in progress are dropped without results or responses, and the table becomes empty (no routes, no default route, all counters zero). Transfers offered during the reset are not taken. The first lookup or command after the reset ends is taken normally, and a lookup then misses.
* A fabric reset in mid-traffic: the AHB side returns to idle. An access in progress is either done entirely or not at all, and is never repeated later. An access still waiting for its response gets none, and ``ahb_hreadyout`` is high from the second cycle of the reset's effect until the reset ends. An address phase in the two cycles after the pin rises, while the reset is still in effect, ends with ERROR. For four core cycles after the fabric reset ends the core side still acts on nothing, because the request toggle falls a few fabric cycles into the reset. The core side and the table are unaffected.
* The first access after either reset ends is carried out normally.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ahb_hsel``
     - 1
     - in
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - transfer type; NONSEQ and SEQ start an access
   * - ``ahb_hwrite``
     - 1
     - in
     - write
   * - ``ahb_hsize``
     - 3
     - in
     - transfer size; only word (010) is accepted
   * - ``ahb_hwdata``
     - 32
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - previous transfer complete on the bus
   * - ``ahb_hrdata``
     - 32
     - out
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - low for wait states
   * - ``ahb_hresp``
     - 1
     - out
     - ERROR when high

The port is an AHB-Lite slave on ``fabric_clk``. An access starts in a cycle with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high. Its data phase holds ``ahb_hreadyout`` low while the access crosses to the core clock and back, which takes a few cycles of each clock. A transfer that is not a word, or whose address is not word aligned, or whose request reaches the core side while the core is in reset, ends with the two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high) and has no effect. A read of an unmapped address returns 0, and a write to it or to a read-only register is ignored, both with an OKAY response.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4C504D31
   * - 0x004
     - CONFIG
     - RO
     - [4:0] number of lanes, [10:8] number of banks (4), [29:16] capacity (8,192)
   * - 0x008
     - STATUS
     - RO
     - bit 0 a command is executing (set by the clock edge that takes the command, cleared by the edge that raises ``response_valid``), bit 1 a non-default route present, bit 2 default route present
   * - 0x00C
     - ROUTE_COUNT
     - RO
     - [13:0] routes present, default route included
   * - 0x010
     - HIGH_WATER
     - RO
     - [13:0] slots ever allocated since reset
   * - 0x014
     - FREE_COUNT
     - RO
     - [13:0] slots on the free list, not counting those in quarantine
   * - 0x018
     - LOOKUP_COUNT
     - RW
     - lookups taken, wraps at 2^32; a write of any value clears it
   * - 0x01C
     - HIT_COUNT
     - RW
     - results accepted with ``result_hit`` high; a write clears it
   * - 0x020
     - UPDATE_COUNT
     - RW
     - update commands taken; a write clears it
   * - 0x024
     - SCRATCH
     - RW
     - 32 bits, no effect
   * - 0x028
     - READ_COUNT
     - RW
     - memory reads made by lookups, wraps at 2^32; a write clears it

A core reset clears the counters and SCRATCH. A fabric reset clears nothing of the register file.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_in``
     - 12
     - in
     - chain inputs
   * - ``scan_out``
     - 12
     - out
     - chain outputs, low until the chains are stitched
   * - ``scan_en``
     - 1
     - in
     - shift enable; also opens every clock gate
   * - ``scan_mode``
     - 1
     - in
     - test mode; bypasses the reset synchronizers

``scan_in`` is ignored while ``scan_en`` is low. In operation both scan controls are held low, and the scan ports carry nothing; their budgets there are 400 ps in and out against the core clock (``scan_in[11]`` against the fabric clock), those of the update and response ports. Shift runs both clocks at 100 MHz, with 2.0 ns budgets on every port.

North-edge pin order
--------------------

The lookup dispatcher of the packet pipeline abuts the north edge with its pins already placed, so the four data interfaces leave the block on the north edge in this order, from west to east. Within a group the ports follow the listed order, and the bits of a bus run from bit 0 in the west.

.. list-table::
   :header-rows: 1

   * - group
     - ports, west to east
   * - update command
     - ``update_valid``, ``update_ready``, ``update_op[1:0]``, ``update_key[63:0]``, ``update_length[6:0]``
   * - update response
     - ``response_valid``, ``response_ready``, ``response_slot[12:0]``, ``response_status[1:0]``
   * - lookup
     - ``lookup_valid``, ``lookup_ready``, ``lookup_key[63:0]``, ``lookup_tag[11:0]``
   * - result
     - ``result_valid``, ``result_ready``, ``result_tag[11:0]``, ``result_slot[12:0]``, ``result_hit``

The register port, clocks and resets are on the west edge, and the scan ports on the south edge.
