MEAM tile documents
===================

The MEAM tile is the angular-density and force block of the molecular-dynamics
die, hardened on ASAP7 at 1.125 GHz. Its design is kept in the documents
below, the specification first.

.. list-table::
   :header-rows: 1

   * - document
     - content
   * - MEAM tile specification
     - beats, arithmetic, sequencing, latency and throughput
   * - MEAM tile units
     - units, their ports and the timing that one unit may rely on in another
   * - MEAM tile interface
     - ports, registers, memory windows, resets, collisions and ordering
   * - MEAM tile test cases
     - the cases that the testbench runs and how they are generated
   * - MEAM tile plan
     - data flow, latency budget, floorplan, clocks, resets, scan, power and
       port budgets
   * - MEAM tile integration notes
     - edges, port budgets, clocks, resets, scan, power feed and hand-off
       views for the chip
   * - MEAM tile design review
     - faults found in the plan with their fixes and coverage, and the
       architecture changes
