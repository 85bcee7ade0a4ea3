Synthesis trial over LANES
==========================

The requirements ask for about 48,000 standard-cell instances and accept 10 to 14 search lanes, so the slice was synthesized at LANES 10, 12 and 14 and took the count nearest 48,000 (Digne-LPM design review, DR-8). The runs are ``make trial``: ORFS synthesis with the project's synthesis script at the slow corner, LVT, RVT and SLVT cells, no adder map, ``-noabc`` and DFFHQx4 left out. Counts are instances of standard cells with the twelve macros left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - without buffers and ties
     - flops
     - clock gates
     - SLVT
     - standard-cell area
   * - 10
     - 26,070
     - 23,750
     - 3,717
     - 112
     - 10.0%
     - 3,193 um2
   * - 12
     - 30,189
     - 27,536
     - 4,219
     - 122
     - 10.6%
     - 3,700 um2
   * - 14
     - 33,910
     - 30,947
     - 4,721
     - 132
     - 10.6%
     - 4,136 um2

The Yosys report for LANES 14 closes with::

   Chip area for module '\digne_lpm': 44378.780880
     of which used for sequential elements: 1376.643600 (3.10%)

The chip area includes the macros at their Liberty area (12 x 3,354 um2).

Choice
------

LANES = 14 was chosen. It gives 33,910 cells, 14,090 (29%) short of 48,000. The netlist and the RTL must agree on the lane count, so the Makefile takes LANES from the default parameter of ``digne_lpm``, which now reads 14.

Gap to 48,000
-------------

- Each lane adds about 1,860 cells and 250 flops (LANES 12 to 14 adds 3,721 cells and 502 flops). The rest of the slice is about 7,900 cells.
- At LANES 12 the netlist has 4,219 flops against the plan's 4,040, so the logic is the one that the plan sized. 48,000 cells on those flops would be about 12 cells a flop, and ASAP7 synthesis of this RTL gives about 7.
- Reaching 48,000 would take about 22 lanes, outside the accepted range, and no logic is added for size. The planned size is corrected to the measured one.

At 4,136 um2 of standard cells the core becomes about 328 x 262 um at 52% utilization, which leaves a logic column of 4.4 um beside the macro row.

Placement
---------

Both lane counts were taken through placement (``make place``) on the RTL of the table above. Timing is in functional mode at SS, with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells after repair
     - WNS
     - TNS
     - SLVT
   * - 12
     - 32,641
     - +5.1 ps
     - 0
     - 5.4%
   * - 14
     - 35,971
     - +20.6 ps
     - 0
     - 5.2%

Not checked
-----------

- The bench has not measured cycles per lookup at 14 lanes. The plan's estimate is 6.3 to 8.0 cycles for a 20-read lookup.
- Nothing after placement: clock tree, hold, extracted parasitics.
- The update engine was still changing before the trial, and its edits moved the counts by about 2% between earlier runs.
