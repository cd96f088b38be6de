Clock-tree runs
===============

Two runs of the clock-tree stage (``flow/clock_tree.tcl`` before the tree,
``flow/clock_tree_repair.tcl`` after it, at eight threads), on the placements
``meam_tile2`` (RTL of 1b00de3, placed without the flow's placement repair)
and ``meam_tile3`` (RTL of b16cde2, placed with it). Both put the unit root
gates in a row beside the ``clk_core`` pin, take the macro clock pins off
before the tree and hang them on the nearest leaf of their own gate's
register tree after it, estimate clock wires on M5, read the constraints
again with propagated clocks and repair setup, then hold with a 5 ps margin.
The second run also clocks each root gate's enable register from its gate's
own clock net (commit 21f3b04). Figures from the stage's own reports
(``4_clock_tree.rpt``, ``4_clock_tree_slack.rpt``) and a timing session on
``meam_tile3``'s ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``meam_tile2``
     - ``meam_tile3``
   * - clk_core insertion at SS (min to max)
     - 406 to 693 ps (skew 286)
     - 195 to 744 ps (skew 549; the minimum is an enable register at its gate)
   * - clk_core insertion at FF
     - 234 to 408 ps
     - 121 to 439 ps
   * - clk_fab insertion at SS
     - 208 to 276 ps
     - 194 to 253 ps
   * - worst clock-pin slew at SS, pins over 60 ps
     - 162 ps, 434 pins
     - 215 ps, 234 pins
   * - setup before / after repair
     - -615 / -276 ps, TNS -141.9 / -64.9 ns
     - -565 / -181 ps, TNS -31.6 / -2.5 ns
   * - hold before / after repair
     - -134 / -68 ps, TNS -197.3 / -5.8 ns
     - -285 / -207 ps, TNS -164.3 / -10.9 ns
   * - hold buffers
     - 162
     - 18,640
   * - stage time
     - 1,700 s
     - 1,481 s (repair 939 s)

Causes read from the paths:

- In ``meam_tile2`` the worst setup paths end on the root gates' enable pins:
  the gate sits about 150 ps into the tree, its enable register about 640 ps
  (``u_ctrl.enable_lane`` to ``g_lane[0].u_gate.u_cell``, 534 ps of setup
  skew). Clocking the enable registers from the gates' own nets
  (``meam_tile3``) gives those paths about +200 ps, but moves the miss to
  the enable registers' inputs (``u_ctrl.enable_radial``, -181 ps after
  repair), which now capture early.
- The register tree itself spreads over about 300 ps at SS. The gated
  branches each start at the south edge, reach registers over the whole
  core and are not balanced against each other or against the free tree.
- Hold: the worst misses are scan links between flops of different
  branches, chained by location only (``u_ctrl.enable_lane`` to
  ``u_screen.s12_mantissa_in``, SI, -213 ps at SS). Repair stopped with
  RSZ-0064 in both runs.

Next: chain scan flops by clock branch before location, or put a lockup
latch where a chain crosses branches; balance the gated branches against the
free tree (or give the enable registers a register stage on the free tree
ahead of them); and bring the clock-pin slew under the sign-off's 60 ps on the
upper-level buffers that drive scattered registers directly.

The project's own checks on the clock-tree database
---------------------------------------------------

``scripts/checks/run.py`` with ``CHECK_LAYOUT=placed`` on ``meam_tile3``'s
``4_cts.odb`` (placement parasitics, so these are estimates of the routed
figures). For the scan-shift check the database was first passed through
``flow/netlist_names.tcl``, as the final report now does, since 4,936 tree
buffers shared their net's name and Icarus could not read the netlist.

.. code-block:: text

   slvt_share: 0.8% of standard cells are SLVT against at most 25% (ok)
   fanout: 12112 datapath registers, worst 24 sinks, 569 over the limit of 16
   g_lane[0].u_lane     s1            15      488.1      150  MISS
   g_lane[0].u_lane     s2            48      546.5      150  MISS
   g_lane[0].u_lane     s11           24      168.3      150  MISS
   g_lane[0].u_lane     s16           78      645.3      150  MISS
   g_lane[0].u_lane     s17            7      733.5      150  MISS
   scan_shift: 4 chains, 18184 flops shifted in meam_tile (ok)
       chains 0 to 2 of 6,029, 6,029 and 6,027 flops on clk_core, chain 3 of 99 on clk_fab, 128 bits each, 0 mismatches
   utilization: 52.1% of the core against 52% +- 1 (ok)

The lane stages s4 to s15 are within 150 ps of slack; s1, s2 (the
displacement capture) and s16, s17 (the last stages before the commit) have
much more, and s11 too little logic for its neighbours. The registers over 16
sinks are mostly the screening unit's index and sum registers (up to 24);
the check's limit applies after routing, where clones from timing repair may
still change it. The scan-shift simulation took 32 minutes in Icarus.


``meam_tile4``: scan chains by clock branch, enable registers on the tree
-------------------------------------------------------------------------

The run of commit ff3906a in the default build folder (``build/meam_tile``),
rebuilt from synthesis: scan chains keep each clock branch together
(``flow/scan_stitch.tcl``: 188 branches on clk_core in three chains of
6,029, 6,029 and 6,027 flops, 4 on clk_fab in one of 99), and the root gates'
enable registers stay on the register tree, beside their gates. Figures from
the stage's reports and from a timing session on ``4_cts.odb`` with the
project's SDC read with the tree built (placement parasitics, SS).

.. list-table::
   :header-rows: 1

   * - figure
     - ``meam_tile3``
     - ``meam_tile4``
   * - clk_core insertion at SS (min to max)
     - 195 to 744 ps
     - 517 to 813 ps (the maximum is an SRAM clock pin; the register arrivals
       lie within about 60 ps of 610 ps for 80% of the flops)
   * - clk_core insertion at FF
     - 121 to 439 ps
     - 303 to 494 ps
   * - worst clock-pin slew, pins over 60 ps
     - 215 ps at SS, 234 pins
     - 164 ps at SS (133 pins), 155 ps at FF (53 pins), at
       ``u_ctrl.enable_lane``, beside its gate at the south edge
   * - setup before / after repair
     - -565 / -181 ps
     - -390 / -221 ps (TNS -11.4 ns, 47 endpoints)
   * - hold before / after repair
     - -285 / -207 ps
     - -138 / -1.6 ps (TNS -2.7 ps)
   * - hold buffers
     - 18,640
     - 7,850
   * - stage time
     - 1,481 s
     - 1,389 s (repair 801 s)

The enable paths of the root gates now pass (+55 to +70 ps). All 47 setup
misses start at the input port ``force_ready`` (input budget 445 ps) and end
at ``u_bank.outstanding[1:0]`` and ``u_ctrl.drain_count[7:0]``, worst -197 ps
in the timing session:

.. code-block:: text

   force_ready (in)              1124.4   input delay 445 ps after the mean latency of 640 ps
   input541/Y BUFx12f              1152.0
   _122288_/Y AND2x6               1187.9   force_take = force_valid & force_ready
   wire1226/Y BUFx16f              1366.8   (179 ps: the wire from the east edge)
   ...                             1629.0   u_bank.outstanding[1]/D
   required                        1431.9   slack -197.1

The plan's port budgets assume that ``force_ready`` reaches only the output
stage at the pin; the RTL of the freeze lets it reach the force bank's
outstanding count and the control's drain count across the die. This is the
report that calls for the RTL change of the east stage.
