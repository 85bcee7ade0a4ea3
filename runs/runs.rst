Runs
====

One row for each run that decided something. Timing is at SS, func mode, with 5% OCV (10% on the macros) and 34 ps of setup uncertainty. Before the clock tree the clocks are ideal and the parasitics are placement estimates. The macro has a typical-only view, so every figure through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - standard-cell area
     - record
   * - synthesis trial, LANES 10, 12, 14
     - b92776a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,193 / 3,700 / 4,136 um2
     - synthesis_trial.rst
   * - placement, LANES 12
     - working tree before 249a391
     - placement with repair
     - +5.1 ps
     - 0
     - not run
     - not run
     - not run
     - 
     - synthesis_trial.rst
   * - placement, LANES 14
     - b92776a
     - placement with repair
     - +20.6 ps
     - 0
     - not run
     - not run
     - not run
     - 4,132 um2 synthesized
     - placement_lanes14.rst
   * - scan and clock tree, LANES 14
     - this commit's flow/backend.mk
     - clock tree with repair
     - -69.6 ps
     - -116.5 ps
     - +11.5 ps SS, +2.9 ps FF
     - 
     - 
     - 
     - backend_first_pass.rst
   * - global and detailed route, LANES 14
     - this commit's flow/backend.mk
     - detailed route, not finished
     - 
     - 
     - 
     - 0
     - about 3,000 in the second round
     - 
     - backend_first_pass.rst
   * - bench, LANES 12
     - 249a391
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - bench.rst
   * - bench, LANES 14
     - 46dfd8f
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - bench.rst

Empty cells are figures that the stage does not produce.
