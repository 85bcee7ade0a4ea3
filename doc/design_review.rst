Digne-LPM design review
=======================

The plan was reviewed before design work by reading concrete cases through it: area and pins against the floorplan, budgets across boundaries and corners, clocks and power, and the tree's own hazards. Each fault below has a failing case, a fix in the plan, and the test or run that covers it. A second round, on the search and update rules, added the rows R-1 to R-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Insert 10/8 and 10.1/16, delete 10/8, insert 10.1.2/24, delete 10.1/16. Slot 2's spliced node word kept unequal links, so the last delete took it for a live node and searched for a parent that does not exist.
     - high
     - A spliced node word enters the quarantine as a node-word-only entry and is rewritten with equal links (or receives a relocated node) once drained. The liveness test consults the quarantine.
     - model: DR-1 sequence and the reachability check after every command; bench run ``dr``
   * - DR-2
     - The kit's macro model ORs a write into the old word, so a link swap from leaf 1 to leaf 4 stores leaf 5.
     - high
     - The project's own macro model replaces the word; the plan states why.
     - bench run ``dr`` (inserts 10/8, 10.1/16, 10.1.2/24, 10.0/16, lookups 10.0.0.1 and 10.1.2.9)
   * - DR-3
     - With a slot reserved for the default route, a slice without one answered full at its 8,192nd route.
     - high
     - All slots are ordinary; the default route's presence and slot are a register, "no cover" is a cover to the own slot, and empty root and list end are flags.
     - model; bench runs ``full`` and ``full_default``: 8,192 routes all done, the next full, the same with the default route among them
   * - DR-4
     - With the macros turned R180 or MX, their clock, enable and address pins sat at the south edge, 160 um from any cell, and blocked channels left no room for repeaters.
     - high
     - Macros MY and R0 so their inputs face the logic band; channel width chosen for its wires; a south-west logic column for the scan pins.
     - floorplan check in CI (every macro input and scan pin within 30 um of a legal site); clock transition at the macro pins after the tree
   * - DR-5
     - A core reset alone cleared the bridge's toggles, and the write that had just completed was performed again after the reset.
     - medium
     - While either reset is seen in the core domain, the core side follows the synchronized request without acting.
     - bench runs ``reset_core`` and ``reset_fabric``
   * - DR-6
     - ``update_ready`` was still high in the first cycle of a core reset, so a command was taken and dropped with no response.
     - medium
     - The four handshake outputs are gated by the synchronized core reset after their flops.
     - bench run ``reset_core``
   * - DR-7
     - With the request register in the lane, stage R ran about 490 um through a 13-way arbiter and missed its budget.
     - medium
     - Request registers sit with the arbiters, the grant is registered back during M, the macro address pins face the logic, and the macro clock offset starts at zero.
     - placed timing report: worst request-register-to-macro path and grant path
   * - DR-8
     - About 1,000 cells a lane gives 18,000 to 22,000 cells, far from the planned 48,000.
     - medium
     - The outline follows the synthesized area; ``LANES`` is set nearest 48,000 from the trial and the gap is recorded.
     - synthesis trial record; floorplan check against the synthesized area
   * - R-1
     - A lookup walking a long chain sees one update's link swap and then another update's cover sweep, and misses although a route matched in every table version.
     - high
     - Before its first visible write, an update waits until every lookup in flight at the previous update's last visible write has finished.
     - bench run ``dr`` (overlap case); model test of the same sequence
   * - R-2
     - Routes loaded in address order put nearly every upper tree node in bank 0, so a lookup waits on one bank.
     - medium
     - Allocation number h maps to slot {h[12:2], b} with b the XOR of h's bit pairs; sweeps use the same order.
     - model test of bank spread; bench run ``order`` (address-order against random-order table, 3.75 and 3.95 cycles per lookup)
   * - R-3
     - A lookup's result waits at the port while its route is deleted and the slot reused, then reports the slot of another route.
     - high
     - Each quarantine mask has a bit for the result register, set when a masked lane's result moves there and cleared when it is accepted.
     - bench run ``full`` (delete and insert with results held)
   * - R-4
     - Two deletes give one slot a node-word-only entry and then a full-slot entry; retired in the wrong order, the free list gets a bad link.
     - high
     - A full-slot entry cancels any node-word-only entry of the same slot.
     - model test; bench run ``full_default``
   * - R-5
     - In a full table, a delete followed by an insert found only a quarantined slot, and the plan did not say whether to answer full or wait.
     - medium
     - Full only at 8,192 routes; otherwise the insert waits for the quarantine to drain. The interface note states it.
     - model test; bench run ``full``
