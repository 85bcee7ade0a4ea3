Command times
=============

The interface note gave command times that the RTL did not bear out: a sweep of about 3.5 to 4 cycles per slot and at most about 33,000 cycles, nothing on the routes whose covering route a sweep changes, and no sweep for an insert into an existing class. We timed each kind of command on the RTL of commit 19cd224, which this work leaves unchanged, and corrected the note's figures from these runs. The same runs give the lookups taken while results are held and the AHB response at the end of a core reset.

The figures come from the measurement mode ``+test=command_times`` of ``tb/digne_lpm_tb.sv``, which is not one of the bench runs in ``design.json``. ``make bench-measure`` builds the testbench with Verilator 5.046 (``--timing --x-initial unique --x-assign unique``, ``-O1``) with the project's macro model and clock gate model, and runs::

   build/bench_lanes14/bench +verilator+seed+1 +test=command_times +seed=1 +period_ns=1.1198

The run simulates 1.58 million core cycles in 12 s and ends with BENCH PASS, with every result and response checked by the bench's scoreboard. A rerun at commit 19cd224's RTL after the mode was merged gave the same figures. The short commands below were added to the end of the mode at commit 0770029 (RTL unchanged); its run at that commit, 1.61 million core cycles in 13 s with BENCH PASS, gave the same figures for everything before them.

How it was measured
-------------------

* Each command is pushed alone, with ``response_ready`` high, and timed in core cycles from the edge of its transfer to the edge that accepts its response.
* Tables are /64 routes below 0/1 in descending key order, so no route covers another and a find of one reads 11 slots in the small table (1,020 routes) and 14 in the full one (8,183 routes, then inserts up to 8,191). From the first cover sweep on, all 8,192 slots of the full table are allocated.
* "With lookups" offers a lookup in every cycle with ``result_ready`` high. The keys are random below 0/1, or in a second set the prefixes of every fourth present route.
* Reads are the bench model's count for a lookup of the command's key, which for these keys is the walk to the leaf.
* The class cases use 0xABCD0000_00000000/20 and /24, which have the same padded key and lie outside every other route.

Results
-------

LANES 14, the design's value.

.. list-table::
   :header-rows: 1

   * - command
     - slots allocated
     - routes whose cover changes
     - cycles, alone
     - cycles, with lookups
   * - find, 11 reads
     - 1,020
     - 0
     - 39
     - 55 to 62 (13 reads)
   * - find, 14 reads
     - 8,183 to 8,187
     - 0
     - 48
     - 61 to 68
   * - insert /64, new class, 14 reads (no sweep)
     - 8,184 to 8,191
     - 0
     - 102 (four inserts)
     - 131 to 138 (four inserts)
   * - insert /20, new class (no sweep)
     - 1,022 / 8,192
     - 0
     - 55 / 67
     - 
   * - insert /24 into the class of the /20 (sweep and link swap)
     - 1,023 / 8,192
     - 0
     - 3,606 / 28,704
     - 36,465 (8,192)
   * - delete /64 (sweep)
     - 1,023 / 8,191 to 8,192
     - 0
     - 3,724 / 28,821 to 28,828
     - 4,728 and 4,778 (1,024), 36,516 and 36,534 (8,192)
   * - delete /24, longest in its class (sweep and link swap)
     - 8,192
     - 0
     - 28,703
     - 36,414
   * - delete /20, only route of its class (sweep and splice)
     - 8,192
     - 0
     - 
     - 36,562
   * - insert 0/1 over the table
     - 8,192
     - 8,190 (8,189 and 8,188 with lookups)
     - 101,660
     - 123,718 and 124,989
   * - delete 0/1 under the table
     - 8,192
     - 8,190 (8,189 and 8,188 with lookups)
     - 101,653
     - 123,631 and 124,835
   * - insert default route
     - 1,024 / 8,192
     - 0
     - 9
     - 10
   * - delete default route (no sweep)
     - 1,024 / 8,192
     - 0
     - 6
     - 75

Where two figures stand with lookups, the first is with random keys and the second with route keys. From the table:

* A find of these routes takes 3n + 6 cycles for n reads; the short commands below give the other cases. An insert that sweeps nothing walks twice, once to the leaf and once to the crossing link, and took 102 cycles at 14 reads.
* A sweep reads every allocated slot at 3.50 cycles a slot (28,704 at 8,192). A delete adds its walk and relocation (3.52 a slot), and in the small table that share is larger (3.53 and 3.64).
* Each route whose cover changes costs 8.9 cycles more ((101,660 - 28,704) / 8,190), because the write waits for the bank's eight-cycle spacing after the read. With lookups it costs 10.7.
* Lookups at full rate made a sweep 27% to 28% slower (4.45 to 4.46 cycles a slot at 8,192, 4.62 to 4.67 at 1,024), the cover sweeps 22% to 23%, finds up to 42% and inserts up to 35%.
* The default route's delete with lookups waits for the lookups that were in flight at the previous command's last change, 75 cycles here against 6 alone.

The same mode at LANES 12 gives the same times alone and shorter ones with lookups, for example 35,514 to 35,735 for a full-table sweep and 121,587 to 121,991 over 0/1.

Short commands
--------------

Run at commit 0770029, at the end of the same mode. Reads are counted as above; for these keys they are the find's reads, since no route covers another.

.. list-table::
   :header-rows: 1

   * - command
     - table
     - reads
     - cycles
   * - find in an empty table
     - empty
     - 0
     - 2
   * - find of the default route, absent and present
     - 30 routes, /16 to /18, each its own class
     - 0
     - 2, 2
   * - find of length 65
     - same
     - 0
     - 2
   * - find of a random /40, reaching a leaf of another class (absent)
     - same
     - 4, 5, 5, 6
     - 17, 20, 20, 23 (3n + 5)
   * - find of a present route (exists)
     - same
     - 5, 6, 7, 7
     - 21, 24, 27, 27 (3n + 6)
   * - insert /17, new class, after a find
     - same, with the default route
     - 6
     - 54 (2 x 24 + 6)
   * - insert /17, new class, after an insert
     - same
     - 6
     - 54 (2 x 24 + 6)
   * - insert /17, new class, after a delete of the previous one
     - same
     - 4
     - 45 (2 x 18 + 9)
   * - insert /64, new class, after a delete
     - 8,192 slots allocated
     - 14
     - 108 (2 x 48 + 12)
   * - insert /64, new class, after an insert
     - 8,192 slots allocated
     - 14
     - 105 (2 x 48 + 9)

A find that reaches a leaf of another class answers absent without reading the cover chain, one cycle sooner than a find that answers exists. A find that reads nothing answers in 2 cycles. An insert that sweeps nothing took twice 3n + 6 and 6 more where its second walk went to the leaf's depth. A delete before it adds 3 cycles, because the freed slot retires onto the free list at the start of the insert, and a table whose slots have all been allocated adds 3 more, because the insert takes its slot from the free list. The bound in the interface note is therefore 6n + 24. Inserts whose crossing link lies above the leaf took less (52 cycles at 11 reads in the 1,020-route table).

Lookups taken with results held
-------------------------------

With ``result_ready`` held low and a lookup offered in every cycle, the slice took LANES + 2 lookups, the same count after 1,000 and after 2,000 cycles::

   [command_times] result_ready low with 14 lanes: 16 lookups taken after 1000 cycles, 16 after 2000

LANES 10 gave 12 and LANES 12 gave 14. The lookups are one in each lane, one in the result register and one in the dispatcher's input register.

AHB access at the end of a core reset
-------------------------------------

The path of an access from ``rtl/lpm_ahb_port.v`` to ``rtl/lpm_regs.v``:

* The address phase ends at fabric edge F0, and the port enters DATA. It enters SEND at F0 + 1 and toggles the request at F0 + 2, since the bridge is settled between accesses. The toggle therefore changes 2 x 2.5 = 5.0 ns after F0.
* ``u_request_sync`` (``rtl/lpm_sync.v``) takes it at the first core edge C1 after that and presents it after C2. At C3 the capture registers ``request_refused`` from ``quiet``, which holds the synchronized core reset. At C4 the answer registers ``refused``, which is the captured value or ``quiet`` again.
* The synchronized core reset (``rtl/lpm_reset_sync.v``) ends at P2, the second core edge after ``core_rst_n`` rises. ``quiet`` is low from P2 on, so the access is refused exactly when C3 is at or before P2, or C1 at or before P2 - 2 x 1.12 ns.
* An access is thus carried out normally when its address phase ends less than 5.0 + 2.24 = 7.24 ns (6.5 core cycles) before the reset ends, and ends with ERROR when it ends earlier. Counted from the pin, the window starts 4.5 to 5.5 core cycles before ``core_rst_n`` rises. On silicon the first synchronizer flop may resolve one edge later when the toggle meets C1 within its aperture, which moves the bound by a few tens of picoseconds.

The mode moved an address phase across the end of a reset in 90 steps of 0.1 ns, with the pin kept 30 ps or more from a core edge. Every access within 7.122 ns of the reset's end answered OKAY and every one from 7.370 ns answered ERROR::

   [command_times] core reset end: OKAY up to 7.122 ns before the reset ends, ERROR from 7.370 ns

Lookup rate by LANES
--------------------

The plan's lookup rate goal names no lane count, so the bench's workload run was repeated at each accepted lane count and seeds 1 to 3 (``make bench-measure BENCH_TEST=workload BENCH_LANES=L BENCH_SEED=N``, which builds a copy of the top with its LANES default changed). The LANES 14 run at seed 1 repeats the bench's own figure (7.040).

.. list-table::
   :header-rows: 1

   * - LANES
     - cycles per lookup (seeds 1, 2, 3)
     - reads per lookup
     - lane cycles per lookup
   * - 10
     - 8.320, 8.271, 8.331
     - 22.19 to 22.24
     - 83.1
   * - 11
     - 7.866, 7.827, 7.880
     - 22.21 to 22.26
     - 86.4
   * - 12
     - 7.527, 7.486, 7.548
     - 22.22 to 22.25
     - 90.2
   * - 13
     - 7.240, 7.208, 7.289
     - 22.21 to 22.24
     - 94.2
   * - 14
     - 7.040, 7.002, 7.090
     - 22.19 to 22.25
     - 98.6

The goal of 8.0 cycles holds from LANES 11 up and fails at LANES 10. Each lane takes longer per lookup as lanes are added, because the banks' waits grow.

Not measured
------------

* Command times at LANES other than 12 and 14, tables with nested routes other than the class pair, an insert of a shorter route into a class, and delete relocations that wait behind held results.
* Other lookup mixes. Finds and inserts under lookups vary from command to command with the lanes' bank use, and the 40% in the interface note is the largest seen here, not a bound.
* Gate-level simulation of these cases, and the synchronizer's aperture, which no simulation here models.
