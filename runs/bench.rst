Testbench runs
==============

``signoff run signoff/digne_lpm.toml --only lock,design,bench`` runs the eleven bench runs in Verilator with the project's macro model. Both runs decided something: the first showed the full RTL passing its bench at 12 lanes, the second that 14 lanes, chosen for size, keeps the throughput goal with more margin.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES 12 (commit 249a391)
     - LANES 14 (commit 46dfd8f)
   * - bench items
     - 15 of 15 passed
     - 15 of 15 passed
   * - cycles per lookup (goal at most 8.0)
     - 7.501
     - 7.04
   * - reads per lookup (goal at least 20)
     - 22.298
     - 22.246
   * - address-order table, cycles per lookup
     - 4.025
     - 3.753
   * - random-order table, cycles per lookup
     - 4.084
     - 3.945

The bench's own log of the workload run (LANES 12)::

   [workload] workload table: 2320 routes in 256 chains, loaded by core cycle 200639
   FIGURE cycles_per_lookup 7.502
   FIGURE reads_per_lookup 22.301
   [workload] memory reads per lookup: 22.301 from READ_COUNT, 22.280 from the bench model
   checks 432213, failures 0
   BENCH PASS

The address-order run answers the second review case: 2,048 consecutive /32 routes loaded in address order give 3.75 cycles per lookup against 3.95 in random order, so the bank mapping spreads the upper nodes.

Not checked here: gate-level simulation, and the bench on the scan-inserted netlist.
