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


Tree estimate against the routed tree (run meam_tile4)
------------------------------------------------------

``scripts/clock_arrivals.tcl`` reads one database at SS with the
parasitics of one stage and reports the clock arrival at every register
clock pin. We ran it on ``4_cts.odb`` (placement estimate, clock wires on
M5), ``5_1_grt.odb`` (global-route estimate) and ``6_final.odb`` with
sign-off's extracted SPEF of meam_tile4. Clocks must be propagated before
the estimate, or the clock nets take no clock wire RC: the first reading,
which set them after it, gave a mean of 446 ps.

.. list-table::
   :header-rows: 1

   * - clk_core at SS
     - after the tree
     - global route
     - extracted
   * - registers (18,095), min / mean / max
     - 596 / 666 / 814 ps
     - 647 / 766 / 1,070 ps
     - 592 / 731 / 1,011 ps
   * - registers on port paths (1,223), min / mean / max
     - 663 / 709 / 769 ps
     - 690 / 739 / 784 ps
     - 626 / 690 / 729 ps
   * - worst clock-pin slew
     - 164 ps
     - 939 ps
     - 1,051 ps

Per pin, the extracted arrival minus the estimate after the tree has a
median of +69 ps, a 5th percentile of -37 ps and a 95th of +226 ps; 1,062
pins are more than 200 ps late. The global-route estimate is 15 to 61 ps
above the extracted figure (5th to 95th percentile), so it tracks the
routed tree and the estimate after the tree does not.

The late pins sit in 301 leaf nets, nearly all in the commit's channels
between the density banks (x 122 to 199 um, y 154 to 177 um). Two causes
show in the paths:

- Leaf nets that span a bank. ``clknet_4_14__leaf_clk_commit_regs`` drives
  12 registers from x 129 to 223 um, across the three banks, which block M1
  to M4. Its estimate is 21 fF; routed it is 522 um long (108 um of it on
  M3 over a 94 x 16 um span) with 103 fF, and the slew at
  ``u_commit.g_word[4].word_first`` reaches 1,051 ps. This is the 1,036 ps
  clock-pin slew and the 661 ps pulse-width miss of sign-off.
- Nets above the root gates. The tree builder moved each root gate to the
  middle of its registers: ``u_gate_atom.u_cell``, put at 124, 2.7 um by
  ``flow/clock_tree.tcl``, stands at 200, 157 um in ``4_1_cts.odb``. The net
  from its delay buffers (``delaynet_154``, 138 to 201 um) is estimated at
  11 fF and routed at 81 fF, and the gate's delay grows from 49 to 197 ps.
  A lane register shows the same on ``clkbuf_leaf_7_clk_core``, the net that
  feeds the lane's gate (48 ps estimated, 118 ps extracted).

The trunk of the register trees agrees within a few ps; the difference is in
the nets that cross the bank row and the long nets above the gates. This is
what sets the hold misses after routing (branches up to 190 ps late) and the
port-register skew (the port registers sit where the estimate is good, the
mean moves with the late commit branches).

Runs on the placement of meam_tile4 (same RTL) to test causes:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``cts_firm``
     - root gates and enable cells held firm in the row beside the clock pin
     - insertion 647 to 982 ps at SS (517 to 813 in meam_tile4), 8,370 hold
       buffers, hold repair left -108.7 ps at
       ``u_commit.g_bank[2].u_bank.u_macro/wd_in[47]``; the stage then stopped
       in detailed placement on enable registers resized beside firm cells
   * - ``cts_enable``
     - gates left to the builder; each enable register moved beside its gate
       after the tree
     - the nearest leaf of the enable registers' own tree was 72 to 256 um
       away, so the move was dropped (stopped by a full disk before repair)
   * - ``place_td``
     - ``GPL_TIMING_DRIVEN = 1`` from the floorplan of meam_tile4, 4 threads
     - the first timing-driven iteration (overflow 0.63) started
       ``repair_design`` on 137,997 nets and reported no progress in 43
       minutes; stopped. Placement stays routability-driven (20 minutes).

Two more runs on the netlist of meam_tile4 decided the flow and the
floorplan. ``cts_free`` is the clock-tree stage as committed: no gate or
enable register moved before the tree. ``corridor`` adds the 20 um corridor
above the density banks (``flow/macros.tcl``) and runs from the floorplan. The
global-route figures are before any repair; hold after the tree is with its
repair.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - meam_tile4
     - cts_free
     - corridor
   * - insertion after the tree, register mean (min to max)
     - 666 (596 to 814) ps
     - 657 (549 to 809) ps
     - 634 (543 to 719) ps
   * - setup / hold after the tree's repair (old east stage RTL)
     - -221 / -1.6 ps
     - -218 / -34.8 ps
     - -128 / -27.5 ps
   * - global route: wire demand, slew repairs
     - 2,077,108, not repaired
     - 2,027,900, 751 nets
     - 1,917,870, 379 nets
   * - global-route arrival minus the tree's estimate, median (5th to 95th
       percentile)
     - +94 (+15 to +262) ps
     - not measured
     - +69 (+11 to +147) ps
   * - clock pins more than 200 ps later at global route than estimated
     - 2,423
     - not measured
     - 27
   * - hold endpoints at global route
     - 3,514
     - not measured
     - 2,044

In ``corridor`` the repair after global routing took 8 minutes for the
electrical rules (379 nets). Its setup and hold passes took 85 minutes
together: setup could not close the old RTL's ``force_ready`` paths, and hold
went from 2,044 endpoints to +5.0 ps with 1,365 buffers. The incremental global
route after that stopped with ``GRT-0116 Global routing finished with
congestion``, so the stage did not complete. Its congestion report names one
global-routing cell with an overflow of 1 (capacity 25, usage 26), at 143.1,
82.7 um beside the south-west corner of the first density bank, crossed by
24 nets among them two clock nets. The spread of the
global-route arrival against the estimate (a 5th-to-95th band of 136 ps) is
still far from the few ps that hold repair after the tree can trust; the
remaining late pins are not yet diagnosed.

Clock-pin slew after the tree (run meam_tile5 and trial cts6)
-------------------------------------------------------------

After the tree of ``meam_tile5`` (commit 8c12bc9), 121 register clock pins
had more than 60 ps of slew at SS in the placement estimate (91 at TT), worst
216.5 ps at ``u_commit.g_word[18].word_valid``. We listed the nets of those
pins with their driver, load and extent (a script in the run folder, not
kept), which showed two causes:

.. code-block:: text

    clknet_4_11_0_clk_commit_regs  over 11  worst 216.5  fanout 12  bbox 71.5 x 81.4  BUFx12
      u_commit.g_bank[1] and [2] clk (fakeram_256x128), 25.00 fF each; 9 flops 70 um from the buffer
    clknet_leaf_20_clk_force_regs  over  7  worst 108.7  fanout  9  bbox 14.6 x 39.6  BUFx8
      u_bank.g_macro[1] rclk and wclk (fakeregfile_128x64), 25.00 fF each; 6 flops
    clknet_3_2_0__087390_          over 18  worst  78.1  fanout 19  bbox 35.7 x 26.7  BUFx12
      19 flops of g_lane[0].u_lane.u_front 35 to 57 um from a level-3 buffer

- The SRAM views give every clock pin 25 fF. The script that connects the
  macro clock pins to the register tree after it is built put one or two of
  them straight on a leaf, which then carried 50 to 55 fF of pins instead
  of 5.
- The tree builder connects some registers of sparse regions to a net of its
  upper levels, whose buffer stands where the tree branches, up to 70 um
  away.

The fix (commit 1d26625) gives each macro clock pin a BUFx8 of its own beside
it. Registers more than 30 um from their tree buffer get a BUFx4 or BUFx8 at
the centre of each group of them within 15 um (``buffer_far_sinks`` in
``flow/clock_walk.tcl``). Applied to the tree of ``meam_tile5`` in a scratch
session, the fix added 71 buffers and left no register clock pin over 60 ps
at SS (worst 53.9 ps). Trial ``cts6`` runs the tree stage with the change on
the placement of ``meam_tile5`` (71 buffers, 14 macro buffers). After its
tree no clock pin is over 60 ps at either flow corner (worst 53.9 ps at SS
and 38.5 ps at FF, ``u_dispatch.prep_nbr[2]``).

.. list-table:: Clock-pin slew after the tree at SS, placement estimate
   :header-rows: 1

   * - figure
     - ``meam_tile5``
     - trial ``cts6``
   * - clock pins over 60 ps
     - 121 register clock pins
     - none
   * - worst slew
     - 216.5 ps
     - 53.9 ps

The routed figure at TT, which sign-off judges, waits for a routed run.

Port registers and subtree means (trial cts6)
---------------------------------------------

On the tree of trial ``cts6`` (placement estimate, SS), 399 of the 709
clk_core port registers stood more than 44 ps off the clock's mean (645.7 ps),
worst +93.5 ps. We grouped them by the clock gate above them (a script in the
run folder, not kept), and the late ones formed one group:

.. code-block:: text

    branch of the register   unit          registers  mean     min      max
    clk_core (ungated)       u_dispatch    352        +84.3    +46.3    +93.5
    clk_force                u_force_out     4        +75.6    +75.3    +76.3
    _124143_ (a gate)        u_force_out   128        +29.7    +27.6    +30.9
    _141101_ (a gate)        u_screen       34        -45.0    -45.5    -44.5

The ungated core registers hang below a chain of 21 delay buffers that the
builder put at the root to match the gated subtrees, and the chain overshot
by about 84 ps. Of the 47 delay chains of that tree, the subtrees below 19
arrived more than half a buffer (23 to 32 ps at SS) off the mean, from
-40.7 ps (3,412 registers) to +79.9 ps (864 registers).

We tried three changes on that tree in scratch sessions:

.. list-table::
   :header-rows: 1

   * - change
     - port registers over 44 ps
     - worst
   * - none
     - 399 of 709
     - +93.5 ps
   * - move late registers to leaves within 20 um that arrive nearer the
       mean, take the rest from higher up their branch, delay the early
       ones
     - 492
     - +194.9 ps
   * - shorten or lengthen each delay chain so that its subtree's mean
       comes within half a buffer of the clock's mean (29 buffers out, 19
       in), then delay the early port registers (1 register, 2 buffers)
     - 2
     - +52.8 ps

The leaf arrival and the upper nets' arrival do not include the wire to a
register that stands away from them, so the moves made registers later once
the new wires were estimated. The third change went into the tree stage
(commit cfc2df0). Its effect on hold repair after the tree, and the routed
figures, wait for run ``meam_tile6``.

Run meam_tile6 after the tree
-----------------------------

Run ``meam_tile6`` (RTL of 3004b2e, flow of cfc2df0) built the tree with all
of the changes above. The stage buffered 106 groups of far registers and the
14 macro clock pins, took 24 buffers out of the delay chains and added 10,
and delayed 139 early port registers with 140 buffers. Its report:

.. code-block:: text

   Clock-pin slew at slow: worst 45.3 ps at g_lane[0].u_lane.u_cubic.g_mul[3].high_carry[23]$_DFF_P_/CLK, 0 pins over 60 ps
   Clock-pin slew at fast: worst 36.9 ps at g_lane[0].u_lane.u_scale.entry[0][20]$_DFFE_PP_/CLK, 0 pins over 60 ps
   AFTER REPAIR
   worst slack max -130.63
   worst slack min 0.09

Hold repair after the tree closed with 4,470 buffers. Grouped as above in a
placement-estimate session of the tree database (clock mean 615.0 ps at SS),
the 359 port registers of the ungated core subtree sit at +2.6 ps on average
(-6.8 to +32.3 ps). The dispatch's own clock gates hold 7 groups of 5 to 9
port registers each whose worst register arrives 44 to 81 ps after the mean,
because each gate and its small tree add 25 to 75 ps below the leaf where the
gate sits. Delay cannot help a late register, and tapping the gate higher up
its branch would take from the gate's enable path, which is already the worst
setup path of the tree (-130.6 ps). The routed figures wait for the routed
layout.

Run meam_tile7 after the tree
-----------------------------

Run ``meam_tile7`` (RTL of 4071d43, flow of 02efd03) is the first run of the
dispatch's third rework. Placement and its repair ended at -16.2 ps
(``u_dispatch.pair_ready``, 6 endpoints). The tree stage buffered 115 groups
of far registers and the 14 macro clock pins, took 21 buffers out of the
delay chains and added 21, and delayed 2 early port registers:

.. code-block:: text

   Clock-pin slew at slow: worst 41.9 ps at g_lane[0].u_lane.u_front.e_next[21]$_SDFFCE_PN1P_/CLK, 0 pins over 60 ps
   Clock-pin slew at fast: worst 33.8 ps at g_lane[0].u_lane.u_scale.entry[1][19]$_DFFE_PP_/CLK, 0 pins over 60 ps
   AFTER REPAIR
   worst slack max -102.16
   tns max -4594.61
   worst slack min 3.09

Hold repair after the tree took 10,485 buffers (4,470 in ``meam_tile6``).
In a placement-estimate session of the tree database (SS, clock mean
597.6 ps), the 385 port registers of the ungated core subtree sit at +23.7 ps
on average (+6.2 to +40.1 ps), and of the dispatch's gated groups only two
registers stand more than 44 ps off the mean (-50.5 and -49.9 ps).

The worst setup paths after the tree end on the enables of the dispatch's own
clock gates, fed from the west ports (``trip_data[42]`` to ``_257219_/ENA``,
-124 ps in that session). The gate's clock pin arrives at 436 ps, some 160
ps before its registers, because the builder hangs the gate high up the tree
and gives its eight registers a subtree of their own, and the port budget
counts from a register at 689 ps. Clocking each gate of a small group from a
leaf near its registers, with the registers straight on the gate's output,
would give those paths back most of the 160 ps. Not yet tried.

A trial on that tree (a scratch session on the tree database of
``meam_tile7``, placement estimate, SS; not in the flow) gave each clock gate
of at most 16 registers one BUFx8 at its registers' centre and took the
gate's clock from the leaf within 30 um whose registers arrive nearest the
mean less 70 ps. It moved 56 gates:

.. list-table::
   :header-rows: 1

   * - figure
     - tree of ``meam_tile7``
     - with the gates moved
   * - ``_257209_/ENA``, ``_257228_/ENA`` setup slack
     - -114.8, -107.1 ps
     - -15.0, -15.4 ps
   * - worst setup (``_257219_/ENA``, a gate of 80 registers, not moved)
     - -124.2 ps
     - -124.2 ps
   * - worst hold, hold TNS
     - +5.8 ps
     - -121.0 ps, -5.4 ns
   * - port registers of the moved gates off the mean
     - -36 to +28 ps
     - +58 to +92 ps

The moved gates' enables gain about 100 ps, but their registers now arrive
some 60 ps after the mean: the gate and its buffer take about 130 ps, not
the 70 ps assumed, and the leaf's arrival is read at a register, not at the
gate's pin. Without that calibration, and with the gates of larger groups
left as they are, the step is not in the flow.

A second trial on the same tree database (scratch session, placement
estimate, SS; script not kept) copied each clock gate whose enable had less
than 20 ps of setup slack to the leaves: one ICGx2 to ICGx4 at the centre of
each group of sinks that its subtree's nets drove, clocked from the net of the
same ungated branch within 30 um whose driver arrives nearest the mean less
40 ps, with the old gate and its subtree removed. It copied 26 gates into 135:

.. code-block:: text

   Gate _257219_: enable -114.1 ps, clock pin at 464.5 ps, 9 copies at the leaves
   before: worst slack max -114.12, min +3.09, tns max -5605.16; 19 failing enables
   after:  worst slack max  -92.38, min -202.38, tns max -8445.19; 59 failing enables
           (worst clkgate_leaf_6 -66.0 ps); port registers 194 of 752 over 44 ps, up to +76.5 ps

A gate with its sinks on its output takes 100 to 120 ps at SS, not 40, so
registers arrived about 75 ps late, and each enable now drives up to 16
gates. The gate's own delay is the cost: a gated register is clocked one gate
delay after the gate's clock pin wherever the gate stands, and an enable that
arrives late from a port loses that delay in any placement of the gate. The
step is not in the flow. What is left is to keep such registers out of the
gates in synthesis (run ``meam_tile8`` below) or to register the enable
inside the dispatch.

Tree estimate against global route (run meam_tile7)
---------------------------------------------------

A scratch session read the tree database of ``meam_tile7``, wrote the
clock arrival at every clock-net pin at SS with the tree's estimate (clock
wires at M5's RC), then ran ``pin_access`` and ``global_route`` as the stage
does and wrote them again with the global-route estimate, before any repair:

.. code-block:: text

   clock pins (CLK) 22702: grt-est median +41.4 p5 +11.8 p95 +107.8 min +6.2 max +224.5

Within one net the pins grow alike (at most 13 ps apart), so the growth
builds up on the nets above the leaves. The worst pins (``u_atom.bank_pick``,
+224.5 ps) show where, stage by stage:

.. code-block:: text

   net driver                 load est / grt   stage delay est / grt
   clkbuf_1_1_0_clk_core      19.7 / 40.1 fF   leaf_10:  58.2 / 129.6 ps
   delaybuf_101_clk_core      17.8 / 53.6 fF   _232205_ (gate): 45.2 / 156.8 ps

``delaynet_101_clk_core`` runs from its buffer at 162.9, 124.5 um (the
channel between the first two density banks) to gates at 137.6, 116.9 and
195.8, 138.2 um: 80 um of bounding box, right across the first and second
banks, which block M1 to M4 from y 84 to 168 um. Global routing takes it
round through the corridor above the banks (199 guides), so it carries three
times the estimated capacitance. The net above ``clkbuf_leaf_10`` crosses the
same row. These are the nets that run meam_tile4's record named, still there
with the corridor: the builder clusters sinks across the bank row, and the
placement estimate cannot see the detour. Hold repair after the tree then
works on a tree that global routing changes by up to 224 ps, and global
route's hold repair finds 2,894 endpoints. Not yet fixed; the candidates are
a tree stage that splits the sinks of a net at the bank row, or a repair
after the tree on global-route parasitics.

Port-fed enables without clock gates (run meam_tile8)
-----------------------------------------------------

Run ``meam_tile8`` (RTL of 4071d43, flow of 267948b with one change in a
scratch copy of ``flow/synth.tcl``, not committed) kept out of Yosys's
``clockgate`` every flip-flop of the dispatch whose enable follows from the
``pair_*`` and ``trip_*`` input ports through logic alone
(``lane_dispatch*/i:pair_* lane_dispatch*/i:trip_* %coe* %co1:+[E]``): 399
flip-flops, 36 of the 252 yosys gates. Those registers take the enable in a
multiplexer before D instead.

.. list-table::
   :header-rows: 1

   * - figure
     - ``meam_tile7``
     - ``meam_tile8``
   * - synthesis: cells, area
     - 156,467, 29,980 um2
     - 160,739, 30,350 um2
   * - placement repair, worst setup at its start
     - -231.1 ps (an SRAM read address)
     - -443.9 ps (``u_dispatch.coef_atom[0][5]`` D)
   * - placement repair, end
     - -16.2 ps, TNS -0.1 ns
     - -147.2 ps, TNS -63.0 ns
   * - after the tree, before its repair
     - -210.4 ps (``_257219_/ENA``), 1,268 endpoints
     - -220.6 ps (``u_dispatch.line_entry[12][0]`` D), 2,572 endpoints

The enable that a port decides still has to reach some hundreds of
registers within the cycle; without the gate it does so through a buffer tree
in the data path, which costs more than the gate's early clock did, and the
changed mapping moved the lane's paths too. The run was stopped during the
tree's repair, and the change is not in the flow. The enable paths from the
ports need the RTL. In ``rtl/lane_dispatch.sv`` the queue's loads
(``q_d``, ``q_tag``; the four worst gates) are enabled by ``push`` and
``pop``, which ``late[LATE_MOVE]`` picks from two candidates computed a cycle
ahead, and ``late`` is the arriving triplet's tag compare
(``trip_valid & trip_ready_copy & tag_match``); the coefficient and fetch
registers hang on the fetch decision, which compares the pair port's home
atom. Writing an empty queue place speculatively would not help, since
``pop`` itself is late. A change that registers the compare, or narrows what
the late selects pick, is not yet designed.


Queue slots and ungated small groups (run meam_tile9)
-----------------------------------------------------

Run ``meam_tile9`` takes the RTL of 7a28690 (queue payload in slots enabled
from registers, no clock gates for groups of eight registers or fewer; Lane
dispatch timing) through the flow of 44441da to the tree, eight threads:

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold, stage reports)
     - ``meam_tile7``
     - ``meam_tile9``
   * - synthesis: area, clock gates
     - 29,980 um2, 252
     - 30,251 um2, 217
   * - placement repair, start and end
     - -231.1 ps; -16.2 ps, TNS -0.1 ns
     - -241.0 ps; -50.2 ps (``u_dispatch.start_room``), TNS -6.1 ns
   * - after the tree, before its repair
     - -210.4 ps (``_257219_/ENA``, queue payload gate), 1,268 endpoints
     - -152.5 ps (``_276757_/ENA``, the screening unit's ``p1_scaled``),
       1,318 endpoints; hold -71.1 ps
   * - after the tree's repair: setup
     - -102.2 ps, TNS -4.6 ns
     - -25.5 ps (``pair_data`` to ``u_dispatch.pair_ready_copy[4]``), TNS
       -0.4 ns, 51 endpoints
   * - after the tree's repair: hold
     - +3.1 ps, 10,485 hold buffers
     - -21.1 ps (``u_dispatch.seen_step[3]``, from the pair port), TNS
       -0.3 ns, 254 hold buffers ("Unable to repair all hold checks within
       margin")
   * - clock-pin slew at SS, insertion at SS
     - 41.9 ps; insertion not recorded
     - 44.2 ps, none over 60 ps; 514 to 819 ps

The queue's gates no longer appear among the failing endpoints. The worst
enable left is the screening unit's pair load (``pair_load``, 48 registers),
which the tree's repair took to within the -25.5 ps above by sizing. The tree
stage took 29 minutes. The port-register step found no early port register
and 204 more than 15 ps late. Figures after global routing are in the
routing record.

Tree nets at the bank row's south edge (run meam_tile9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch session read the tree database of ``meam_tile9``, ran
``pin_access`` and ``global_route`` as the stage does (30 congestion
iterations, no overflow) and compared each clock net's routed length (its
guides) with the span of its pins. Of 3,738 clock nets, the worst are routed
four to five times their span:

.. code-block:: text

   CLKNET clknet_1_0__leaf__087350_   pins 11 hpwl  77.8 grt 364.2
   CLKNET clknet_3_6__leaf__087339_   pins  8 hpwl  70.8 grt 345.4
   CLKNET clknet_0__087371_           pins  3 hpwl  60.8 grt 311.8
   CLKNET clknet_3_6__leaf__087347_   pins  7 hpwl  54.4 grt 303.2
   CLKNET clknet_leaf_31_clk_commit_regs pins 4 hpwl 70.4 grt 281.6
   CLKSLEW over 60 ps at SS on global-route parasitics: 24 clock pins, worst
           256.0 ps (g_lane[0].u_lane.u_scale.entry[3][83])

Every one of these nets has pins on both sides of a density bank within a
few um of the bank row's south edge (y 84.1 um): ``clknet_3_6__leaf__087339_``
is driven at 167, 87 um in the channel between the first two banks and
reaches a buffer at 128, 85 um west of the first bank, and
``clknet_1_0__leaf__087350_`` runs from 134, 88 um to 170, 86 um. The banks
block M1 to M4, so the short way is M6 over the bank or M2 and M4 just below
its edge, where the signal nets that turn into the pin channels already
crowd (the overflow of ``meam_tile7`` stood there). Global routing takes
these nets round the bank instead. The tree builder sees neither the bank
nor the detour, since its clusters and its wire estimate follow distance
alone. This is where the hold misses at global route come from (the stage's
worst before repair, -163 ps at ``u_scale.entry[2][21]``, has 129 ps of wire
delay and 386 ps of slew on ``clknet_1_0__leaf__087350_``). The fix belongs
in the tree stage: no clock net should have sinks on both sides of a bank
within the bank row's height. It is not written yet.


Port budgets' reference and early leaves (scratch sessions on meam_tile10's tree)
-----------------------------------------------------------------------------------

After the tree of ``meam_tile10`` the setup misses (placement estimate, SS,
with the tree stage's clock wire RC) had one thing in common: the capture
register was clocked 65 to 76 ps before the clock's mean (608.1 ps) and the
launch register within 30 ps of it. ``u_dispatch.pop_lag[2]`` to
``u_screen.p1_scaled[16]``: launch 659.9 ps, capture 505.5 ps (derated late
and early by 5%); ``u_ctrl.cmin[7]`` to ``u_screen.s4_cmin_sum[36]``: 649.7
against 513.8 ps; a lane path into ``u_sets.acc_data``: 658.5 against 511.5 ps.

Two causes, read from the same database:

- The port budgets count from the register nearest the clock's mean, which
  the project's SDC chooses when it is read. The tree stage read it before
  trimming the delay chains and buffering early port registers, and its
  reference register (``g_lane[0].u_lane.u_scale.g_mul[1].force_copy``)
  ended 650 ps in, 42 ps after the final mean. Every input budget lost 42
  ps and every output budget gained as much during the tree's repair (the
  west port's ``pair_data[75]`` to ``pair_ready_copy[4]`` at -87.1 ps).
  Global routing kept that register, and the ECO stage read the SDC before
  extraction.
- Of the 2,621 leaf nets of ``clk_core`` (22,789 registers), 455 (4,139
  registers) arrived more than 25 ps before the mean and none more than 75 ps;
  at the other end 42 leaves (515 registers) arrived 50 to 75 ps after it.
  The delay chains that the stage trims stand above subtrees, and these
  leaves have none.

Reading the SDC again in the same session crashed OpenSTA in its next timing
update (signal 11, then signal 6 after ``unset_input_delay`` on every port,
both in ``enqueueRefPinInputDelays``). The stages now load their database
with the placement's SDC, which has no reference pins, and read the
project's SDC once: the tree stage after its own clock changes, global
routing on its first estimate, the ECO on its extraction
(``read_port_budgets``, commit 1e3a93e).

``delay_early_leaves`` puts buffers of the leaf driver's master after the
driver of each leaf more than 20 ps early, one in the first round and then
as many as the leaf's own gain says it needs, measuring again after each
round. One scratch session on the tree database measured both changes
before any repair (the database is after the tree's repair, so the misses are
those that repair left):

.. list-table:: Tree of ``meam_tile10``, placement estimate, SS setup and FF hold
   :header-rows: 1

   * - figure
     - budgets read once, as committed in 1e3a93e, no leaf buffers
     - budgets and leaf buffers (4 rounds)
   * - setup: worst, TNS, endpoints
     - -97.8 ps, -8.6 ns, 329
     - -63.6 ps, -2.8 ns, 205
   * - hold: worst, TNS, endpoints
     - -15.9 ps, -1.5 ns, 206
     - -36.7 ps, -2.5 ns, 273
   * - leaves more than 20 ps early
     - 468
     - 12 (1,289 buffers added in 7 minutes)

With the stale reference the same database read -97.8 ps and TNS -11.8 ns.
A first version added one buffer a leaf in each round; three such rounds
still left 239 of the 468 leaves early (setup -63.7 ps, TNS -3.1 ns), so
rounds after the first size the step from the leaf's own gain. The worst
paths left are the screening unit's gate enable from the triplet port (-63.6
ps, gone with the screening change of 0e0c5c3), the west
port's ``pair_ready`` registers (-54 ps) and the lane gate enable from
``u_ctrl.enable_lane`` (-35 ps). The first run with both changes in the flow
is ``meam_tile11``.


The tree balanced on global-route parasitics (run meam_tile14)
---------------------------------------------------------------

A scratch session on ``meam_tile11``'s tree database took the capacitance of
each of its 4,844 clock nets on the tree's estimate and again after pin
access and global routing as in the global-route stage: 109 nets carried more
than 5 fF more at global route and 54 more than 10 fF, up to 37.6 fF more
(``clknet_0__087400_``: 13.9 fF for 67 um between its pins on the estimate,
51.4 fF and 292 um of wire on M4 and M5 at global route). ``clk_commit``
carried 7.5 fF on the estimate for 30 um between its pins and 29.7 fF at global
route, with 164 um of wire, 128 um of it upright on M5: down the channel
beside the second bank, under it on M4 and up again. A second scratch session
routed the same database without pin access first: ``clk_commit`` then
carried 8.1 fF. So pin access is what sends these nets round the banks, and
an estimate of the tree must come from a global route with pin access, as
the global-route stage runs it.

The tree stage now (``flow/clock_tree_repair.tcl``, commit of this record)
builds the tree as before, then runs pin access and a global route of every
net, and balances the tree on those parasitics: clock drivers whose loads see
more than 50 ps of slew at SS take the next larger buffer or clock gate (up to
six rounds), the builder's delay chains are trimmed to the clock's mean, early
leaves and early port registers get delay buffers, and each edit is routed
incrementally before the next measurement. It writes the balanced tree as
``4_2_cts_balanced.odb`` before the timing repair, which then runs on the
same parasitics. Run ``meam_tile14`` (RTL of 0e0c5c3, synthesis, floorplan and
placement of ``meam_tile12``) gave, for the 22,799 registers of ``clk_core``
at SS (midway between early and late, as the port budgets measure):

.. list-table:: Register clock arrivals in the tree stage of ``meam_tile14``, SS
   :header-rows: 1

   * - parasitics, step
     - least
     - 5th percentile
     - median
     - 95th percentile
     - most
   * - tree's estimate, as built
     - 556.7
     - 563.8
     - 615.0
     - 679.0
     - 708.9
   * - global route, as built
     - 602.0
     - 639.7
     - 685.0
     - 789.2
     - 919.7
   * - global route, 231 drivers resized
     - 543.6
     - 564.5
     - 613.5
     - 697.3
     - 820.7
   * - global route, balanced (35 chain buffers out, 20 in, 791 leaf buffers,
       13 port-register buffers)
     - 596.8
     - 611.3
     - 629.3
     - 679.8
     - 877.0

   * - fresh global route with pin access of ``4_2_cts_balanced.odb``
       (scratch session, as the global-route stage starts)
     - 607.6
     - 615.1
     - 688.7
     - 735.7
     - 867.4

For comparison, ``meam_tile11``'s tree (balanced on the placement estimate)
read 609.8 / 618.0 / 631.0 / 663.2 / 725.5 ps on its estimate and 628.3 /
638.7 / 692.3 / 905.3 / 1,035.3 ps at global route. Balancing on the stage's
own global route narrowed the spread that the global-route stage starts
from (5th to 95th percentile 121 ps against 267 ps), but a fresh route of the
same database does not give the stage's routes back: its median is 59 ps
later, and the slowest clock nets differ. On the fresh route 23 clock nets (66 over 60 ps)
have more than 100 ps of slew at their loads at SS, 16 of them driven by
BUFx24 (the largest buffer), most carrying 30 to 50 fF
(``clknet_1_0__leaf__087344_``: 267.7 ps, 45.4 fF, 8 pins; the tree stage
had sized its driver to meet 50 ps on its own route). So the clock nets'
routes round the banks change from one global route to the next, and the
tree cannot be balanced for a route that the next stage does not keep. The
cause to remove next is the routes themselves: tree buffers and registers in
the bank channels, where M2 to M4 are crowded with the banks' pin wiring, and
tree nets with pins on both sides of a bank.

A first trial of the stage without pin access (same run folder, stopped in
its hold repair) saw a smaller shift (median 664.0, 95th percentile 761.4,
most 876.9 ps as built) and balanced to 622.5 / 639.6 / 679.3 ps.

Left after balancing: one net keeps 420 ps of slew at its loads through every
sizing round (its driver is at the end of its list or is not a buffer or
gate), and 48 register clock pins see more than 60 ps at SS (worst 157.8 ps,
``g_lane[0].u_lane.u_scale.entry[0][531]``); the latest registers stand 248 ps
after the median. The setup repair on global-route parasitics took 44
minutes from -465.9 ps (2,183 endpoints, the lane's ``u_scale`` multiplier
inputs) to -73.7 ps (189 endpoints, TNS -2.8 ns; ``pair_data`` to
``u_dispatch.pair_ready_copy[4]``, the west port path that the 5% derates on
about 630 ps of insertion cost some 60 ps). Its hold repair started from
3,440 endpoints at -117.2 ps (TNS -61.0 ns) and was stopped after 37 minutes
at -86.3 ps (TNS -37.4 ns, 2,157 hold buffers, ``u_scale`` scan inputs): on
global-route parasitics each step reroutes what it changed, about a second
a buffer here, so the stage as committed in e41f0b8 would run for hours.
That, and routes that do not repeat, are what the next tree stage must
answer; the hold count itself comes mostly from the derates on the tree's
long insertion between subtrees that share only the root.


Leaf clock nets on the signal layers, and a resistance-aware global route (scratch sessions on meam_tile14's tree)
-----------------------------------------------------------------------------------------------------------------

The database keeps the clock layer range that the platform sets at the
floorplan (M4 to M7 for clock nets, M2 to M7 for the rest; read back from
``4_2_cts_balanced.odb`` of ``meam_tile14``). But the global router gives that
range only to clock nets that drive no register (``grt::GlobalRouter::
isNonLeafClock``); a clock net with a register on it is routed as a signal.
On the fresh route of that database the slowest clock nets were such nets,
mostly on M2 and M3: ``clknet_2_1__leaf__087370_`` had 54.7 um of M2 and
115.1 um of M3 in 229.1 um, ``clknet_1_1_0_clk_core`` 106.6 um of M3 in
215.5 um. Their drivers sit in the channel between the first two density
banks and their loads on both sides of the banks (``clknet_1_0__leaf__087344_``:
driver at 160.6, 116.1 um, loads from 113.8 to 194.6 um in x).

Four scratch sessions read the same database, ran ``pin_access`` and a global
route of every net (30 congestion iterations), and measured on its
parasitics. Arrivals are those of the 22,799 registers of ``clk_core`` at SS,
midway between early and late, in ps:

.. list-table:: Fresh global routes of ``meam_tile14``'s balanced tree
   :header-rows: 1

   * - route
     - least
     - 5th percentile
     - median
     - 95th percentile
     - most
     - clock nets over 60 ps of slew at SS (over 100)
   * - as the stages route (``base``)
     - 607.6
     - 615.1
     - 688.7
     - 735.7
     - 867.4
     - 66 (23), worst 267.7 ps
   * - ``-resistance_aware``
     - 496.4
     - 558.4
     - 588.2
     - 622.4
     - 666.9
     - 4 (0), worst 85.0 ps
   * - leaf nets over a macro split first: their registers moved to 299
       local buffers, so that 166 nets drive buffers only
     - 608.2
     - 615.8
     - 674.5
     - 740.3
     - 873.6
     - 95 (34), worst 270.4 ps

So moving the registers off the nets that cross a bank does not help: the
nets that then drive buffers only were still routed round the banks. The
resistance-aware route takes the clock nets to the lower-resistance upper
layers and gives a tree that arrives earlier than the tree's own estimate
(median 615.0 ps as built in ``meam_tile14``) with a 5th-to-95th spread of
64 ps. The same route read setup at -419.7 ps on that unrepaired database
against -565.7 ps (the placement's SDC, without the port budgets), so signal
nets gain from it too. Every global route of the flow now passes the flag
(``route_global`` in ``flow/clock_walk.tcl``, commit 8a29996); the router
takes it from each call, so the incremental calls pass it as well. A fourth
session with lower capacity on M2 to M4 (adjustments 0.5, 0.4 and 0.3 in place
of the platform's 0.25) had not ended its global route an hour after pin
access and was stopped, so it gives no figures.


The tree stage with resistance-aware routing (run meam_tile16)
---------------------------------------------------------------

Run ``meam_tile16`` ran the tree stage of commit 8a29996 (every global route
weighs layer resistance) on the placement of ``meam_tile14`` (RTL of 0e0c5c3),
at eight threads. The tree is the same as ``meam_tile14``'s as built, since
its inputs are. Register arrivals of ``clk_core`` at SS, in ps:

.. list-table:: Tree stage of ``meam_tile16``
   :header-rows: 1

   * - parasitics, step
     - least
     - 5th percentile
     - median
     - 95th percentile
     - most
   * - tree's estimate, as built
     - 556.7
     - 563.8
     - 615.0
     - 679.0
     - 708.9
   * - global route, as built
     - 525.0
     - 532.8
     - 589.8
     - 674.6
     - 699.4
   * - global route, 32 drivers resized
     - 503.8
     - 516.1
     - 571.2
     - 673.7
     - 700.3
   * - global route, balanced (43 chain buffers out, 15 in, 1,277 leaf
       buffers, 20 port-register buffers)
     - 566.9
     - 572.2
     - 586.3
     - 618.2
     - 667.0

Against ``meam_tile14`` (balanced at 596.8 / 611.3 / 629.3 / 679.8 / 877.0 ps
on its own route), the balanced tree is 43 ps earlier at the median and its
spread from the 5th to the 95th percentile is 46 ps instead of 69. The stage's
report has no clock pin over 60 ps of slew at either corner (worst 48.7 ps at
SS, the radial table's clock pin), against 48 pins and 157.8 ps in
``meam_tile14``. Only 32 drivers needed a larger size, against 231. The tree
builder's own skew report still reads 184.5 ps at SS between the extremes
(527.7 and 712.3 ps).

The timing repair then ran on the same parasitics. Setup went from -107.3 ps
(1,301 endpoints, ``pair_data`` to ``u_dispatch.pair_ready_copy[4]``) to
-54.7 ps (33 endpoints, TNS -1.5 ns) in about 23 minutes. Hold began at
-65.0 ps on 3,003 endpoints (TNS -39.3 ns), most of them the density banks'
and the tables' write inputs (``wd_in``) and the dispatch's ``seen_d``, and
ended at +5.0 ps after 3,940 steps and about 7,000 buffers (+1.5% of cell
area), in 1 h 53 min. The whole repair took 8,168 s.

The stage then stopped without a database:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Tree stage: the incremental route ended with: GRT-0116
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   Elapsed time: 3:07:31[h:]min:sec. CPU time: user 20282.58 sys 1054.44 (189%). Peak memory: 7184996KB.

The router takes ``-allow_congestion`` from each call, and the incremental
calls of the stage did not pass it, so the route after the repair, with its
7,000 new buffers, ended in overflow with no routes kept. The stage's
incremental routes now pass the flag, as its first route did, since overflow
is judged in the global-route stage (commit d474ae2). This has not yet been
run. So ``meam_tile16`` left only its balanced tree
(``4_2_cts_balanced.odb``), and its global-route stage did not run.

The tree itself is what the resistance-aware route was meant to give. The
stage's run time is not: the hold repair on global-route parasitics takes
about two seconds a step, and the banks' write inputs need about 50 ps of
hold each.

A scratch session repaired the same balanced tree (``4_2_cts_balanced.odb``)
on the placement estimate instead, with the stage's clock wire RC (M5), then
ran pin access and a fresh resistance-aware global route of every net:

.. list-table:: Repair of ``meam_tile16``'s balanced tree on the placement estimate
   :header-rows: 1

   * - parasitics, step
     - setup (ps), TNS (ns)
     - hold (ps), TNS (ns)
     - time
   * - estimate, before repair
     - -95.0, -31.7
     - -62.4, -42.9
     -
   * - estimate, after setup and hold repair and detailed placement
     - -41.3, -0.32
     - +0.5, 0.0
     - 708 s and 201 s (1,058 setup endpoints; 3,264 hold endpoints,
       4,963 buffers)
   * - fresh global route of the repaired database
     - -32.2, -4.7
     - -16.0, -0.23
     - 1,475 s (pin access and route)

So the estimate of the balanced tree reads within a few ps of its global
route before repair, and the repair on it leaves little hold for the
global-route stage, in a quarter of an hour against 2 h 16 min. That fresh
route also showed one scan input at 1,146 ps of slew and one output over its
capacitance limit, which the global-route stage's electrical repair takes.
The tree stage now repairs on the estimate (commit of this record). It has not
run as a stage yet.

Run ``meam_tile17`` started the whole flow on the RTL and flow of 7481158 (the
sign copies, ``s1_e`` and the radial top row; resistance-aware routes, before
d474ae2) at six threads. Its tree balanced to 572.9 / 578.2 / 590.2 / 625.6 /
688.6 ps at SS on its global route, with no clock pin over 60 ps (worst
44.3 ps), and the setup repair on that route reached -25.5 ps (6 endpoints,
``u_dispatch.pair_ready``). It was still in its hold repair on global-route
parasitics (2,580 endpoints) when this record was written, and was stopped
there, so it left no database.
