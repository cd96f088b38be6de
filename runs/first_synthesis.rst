First synthesis and the lane count
==================================

The full tile was synthesized with the project's synthesis script
(``flow/synth.tcl``, ASAP7 at the slow corner, LVT first, register-level clock
gates ahead of ``dfflibmap``) at the planned L = 2, counted cells by unit, and
then again at L = 1. The counts are Yosys's ``stat`` after mapping, from
``synth_units.txt`` of each run; the ten macros are included as ten cells.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - L = 2 (commit 425febc's parent RTL, first run)
     - L = 1 (working tree of commit 6c48844 with the lane's second round)
   * - ``density_lane``, each
     - 115,460 and 115,044
     - 84,638
   * - ``screen_unit``
     - 20,590
     - 19,202
   * - ``density_commit``
     - 19,135
     - 15,649
   * - ``atom_unit``
     - 11,644
     - 11,494
   * - ``force_bank``
     - not separated in the first report
     - 5,936
   * - ``lane_dispatch``
     - 5,557
     - 5,748
   * - ``tile_ctrl``
     - 2,348
     - 2,479
   * - ``radial_table``
     - 1,795
     - 1,617
   * - force output, AHB slave, crossing, top
     - about 1,200
     - 1,215
   * - total
     - 300,323
     - 147,887

At L = 1 the netlist has 17,140 flip-flops and 159 clock gates. Scan adds no
cell, since every flop is swapped one for one to an SDFH flop after the
floorplan. Hold buffers at the macro inputs are not in these counts. The kit's
SRAM pins need about 50 ps of hold at every corner, and the estimate is two to
three buffers on each of the 1,145 macro inputs that carry data, about 2,300 to
3,500 cells. The placement runs record what the resizer adds.

Choice. L = 1 comes nearest the planned 50,000 cells, so ``meam_tile`` now
defaults to L = 1. Even so the tile is about three times the plan. The cause is
the arithmetic, not its implementation. The force pass needs about 100
products per pair (the gradient of 24 angular words, see the specification,
section Force pass), against the plan's estimate of about 48, and at one pair
every four cycles that is about 28 multipliers of 16 to 32 bits in the lane.
A radix-4 Booth multiplier with its carry-save tree costs about 2.5 to 3 ASAP7
cells per bit product, so the multipliers alone are near 40,000 cells. The
synthesized count at L = 1 stays within the size check's bar (1.5 times the
specification's 100,000-cell ceiling), and the outline follows from it. A
smaller force kernel or narrower formats would need a change to the
specification; the design review lists the finding.
