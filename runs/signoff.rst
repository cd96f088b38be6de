Sign-off runs
=============

``meam_tile3``: first full run on a routed layout
-------------------------------------------------

``signoff run signoff/meam_tile.toml -D results=<meam_tile3 results> -j 4``
on the layout of run ``meam_tile3`` (RTL b16cde2; flow of commit b45203f,
which fixed the outline from this very run, with the detailed router ended
after its third iteration; Routing runs). The run took 72 minutes. It is not
from a rebuild of the current commit: the flow's scan order, clock-tree
scripts and router settings changed after it (commit ff3906a). Its
``signoff/pending`` still held the rows of the placed design, so every check
whose only failure was a stale pending row is listed as passing here.

Verdict: SIGNOFF FAIL (not signed off).

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile3``
   * - lock, design, bench, coverage, mutants, size, gatesim, equiv, crossings,
       placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
       constrained, exceptions
     - pass (apart from the stale pending rows)
   * - ir
     - VDD 1.33% (9.29 mV), VSS 0.77% (5.39 mV) against 3%, static, over the
       26 M7 pin shapes of each rail
   * - power
     - 53.73 mW at TT on the workload run, every pin annotated (the SRAM
       figures are estimates)
   * - structure
     - 109 unread inputs: the unused bits of the pair and triplet beats and
       HTRANS[0]; now listed under ``[[allow]]`` with the specification's reasons
   * - rtl
     - 2,686 of 18,447 registers and 64 of 1,415 macro inputs not proved equal
       to the RTL: 50 registers differ (``u_atom.group_buffer[0]``), 2,636 are
       unmatched; 64 inputs of ``u_commit.g_bank[2]`` (``wd_in[127:64]``)
       unmatched. Not yet diagnosed; the gate-level runs of every bench case on
       the same netlist (gatesim) pass, and equiv (synthesis against layout)
       passes.
   * - routing, drc, lvs
     - the router's 6,175 markers; 682 shorts in the routing check, 358 in
       LVS; KLayout deck on 116 of 580 windows: 264 markers in 10 judged rules
       (M4.S.2 118, M4.AUX.3 68, M4.S.1 56, V4 17, M5 14, others 9)
   * - slack
     - setup SS -1,151 ps (887 endpoints, u_atom.issue_pick to u_atom.s1_two),
       TT -621 ps, FF -386 ps; hold -240 ps at every corner
       (u_atom.word_store[5][25] to u_atom.word_store[0][25]/SI, 560 to 1,676
       endpoints); minimum pulse width -262 ps at 52 clock pins
   * - clocks
     - clock-pin slew 685 ps at TT against 60 (282 pins), port-register skew
       66 ps at SS against 44 (42 of 476)
   * - electrical
     - slew: 2,685 pins over at SS, worst 1.25 ns on fanout-tree buffer
       inputs; capacitance: 75 pins over, worst 80 fF on
       ``u_atom.issue_pick[18]`` against 46 fF
   * - goals
     - workload pass rate 92.93% against 99% (DR-25)
   * - record
     - no ``runs/signoff.csv`` row yet (written by a run with ``--record``)

Read from the paths: the routed layout had no incremental repair after global
routing (it was skipped for that run), so the slew, capacitance and the
``u_atom.issue_pick`` setup misses had not been repaired on wires; most hold
misses are scan links across clock branches; the largest slews sit on nets
that the router left shorted.

``meam_tile4``: full run on the clean rebuild
---------------------------------------------

``signoff run signoff/meam_tile.toml -D results=build/meam_tile/results/asap7/meam_tile/base --record -j 10``
on the layout of run ``meam_tile4`` (RTL b16cde2, flow of commit 12b2158,
rebuilt from synthesis by ``make finish``; Routing runs), both modes, every
corner, 49 minutes. Its verdict as run was SIGNOFF FAIL, only because the
pending list still held the rows of the placed design, which no longer fail
(routing, drc and lvs among them). With the list rewritten after it, every
item that fails stands in ``signoff/pending``: rtl, slack, clocks, electrical
and the pass-rate goal, a verdict of SIGNOFF OPEN. Its figures are in
``runs/signoff.csv`` (written by ``--record``). The project's own checks ran
beside it on the same layout (``make activity``, then ``scripts/checks/run.py``
with the routed checks; the floorplan check on ``3_place.odb``).

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile4``
   * - lock, design, bench, coverage, mutants, size, gatesim, equiv,
       structure, crossings, placement, macros, grid, antenna, power, ir,
       drc, lvs, corners, parasitics, sdc, constrained, exceptions
     - pass, apart from the pending rows of the placed design that no longer
       fail (removed from ``signoff/pending`` after this run)
   * - ir
     - VDD 0.68% (4.73 mV), VSS 0.63% (4.44 mV) against 3% (an estimate: SRAM
       currents from the abstract models)
   * - mutants, coverage
     - 30 of 30 and 20 of 20 in control logic; lines 99.85%, branches 99.77%
   * - rtl
     - 2,686 of 18,447 registers and 64 of 1,415 macro inputs not proved equal
       to the RTL, as on ``meam_tile3`` (cause and fix under RTL comparison below)
   * - slack
     - setup -1,101 ps at SS (2,098 of 37,663 endpoints, TNS -409 ns,
       ``u_atom.au_addr[0]`` to ``u_commit.g_bank[2]`` wd_in[104]), -669 ps at
       TT, -428 ps at FF; hold -251 ps at SS (``u_commit.sum_q[751]`` to
       ``u_commit.sum_q[365]``/SI, 1,466 endpoints), -236 ps at TT, -233 ps at
       FF (``u_commit.g_bank[0]``.read_q to ``u_commit.g_word[4]``/SI); shift
       mode hold the same; minimum pulse width -661 ps at 10 clock pins
   * - clocks
     - clock-pin slew 1,036 ps at TT (168 pins over 60 ps); port-register skew
       193 ps at SS (180 of 476 over 44 ps)
   * - electrical
     - slew: 3,725 pins over at SS (worst 1.54 ns); capacitance: 89 pins over
       (worst 95 fF on ``u_atom.au_we``)
   * - goals
     - workload pass rate 92.93% against 99% (DR-25)

The project's own checks on the same layout:

.. code-block:: text

   scan_shift: 4 chains, 18184 flops shifted in meam_tile (ok)          1,921 s, Icarus
   slvt_share: 0.8% of standard cells are SLVT against at most 25% (ok)
   utilization: 52.1% of the core against 52% +- 1 (ok)
   idle_power: standard-cell idle power is 6.7% of full load against at most 15% (ok), TT
       workload 42.17 mW cells, 21.81 mW macros; idle 2.82 mW cells, 1.29 mW macros; 100% annotated
   clock_slew: the SDC sets no clock-path slew limit, so there is nothing to hold the tree to; passed
       worst 1,051 ps at SS on u_commit.g_word[4].word_first/CLK
   fanout: 12112 datapath registers, worst 24 sinks, 601 over the limit of 16          MISS
   stage_slack (extracted, SS): s1 578.7, s2 292.4, s16 669.4, s17 408.8 ps           MISS
       s4 to s15 between -290.9 and 127.2 ps (within 150)
   check_floorplan: passed

Read from the paths: the repair after global routing was skipped (its hold
pass would have taken hours), so the routed layout carries the misses that
global-route parasitics expose. The worst setup paths end at the input pins of
the density banks of ``u_commit`` and run from the per-atom unit across the die;
the worst hold paths are scan links into the commit unit and SRAM read
registers, where the routed clock tree reaches some branches up to 190 ps later
than the mean; the largest clock-pin slews sit in ``u_commit``'s word
registers. Next: an ECO stage on the routed database (hold buffers on the
listed endpoints, clock buffers resized on the slow leaves), and repair at
global route once the clock tree is balanced on routed wires.

RTL comparison
--------------

Sign-off's ``rtl`` check failed on the routed layout of ``meam_tile4``:

.. code-block:: text

   fail registers: 2686 of 18447 registers' next states differ from the RTL: u_atom.group_buffer[0][0], ...
   fail macros: 64 of 1415 macro inputs differ from the RTL: u_commit.g_bank[2].u_bank.u_macro/wd_in[64], ...
   note: 72 registers of the RTL have no partner: u_atom.bank_delay[1][0], ...
   note: 24 registers of the final netlist have no partner: _194418_, _194419_, _223293_, u_dispatch.coef_due[0][0], ...

We ran the check alone on the synthesized netlist of the current RTL (commit
8178461), with a copy of the configuration whose database is ``1_synth.odb``.
It gave the same points as the routed layout, apart from the numbers of the
unnamed flip-flops, in 8 minutes instead of 25, so every experiment below was
made that way. The check pairs registers by name. A register without a partner
is free on its side, so a register whose next state reads one cannot be
proved, and the check lists it as unmatched. We traced 1,499 of the 2,636
unmatched registers to an RTL register without a partner one cycle back. The
AHB and dispatch registers that we looked at among the rest read the netlist's
unnamed flip-flops instead. None is left after the fix.

Causes
~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - RTL registers
     - what the netlist had
     - cause in synthesis
   * - register arrays
     - ``u_atom.bank_delay[1]``, ``u_dispatch.coef_due[1]``,
       ``u_control.factor_queue[1]``
     - ``bank_delay[0][3:2]``, ``coef_due[0][5:3]``,
       ``factor_queue[0][47:24]``
     - The front end passes unpacked arrays on as memories, and
       ``memory_share`` joined neighbouring words into one wide word before
       ``memory_map`` named the registers. The check maps every word alone.
   * - names of equal nets
     - ``u_screen.s4_crange_sum[3:0]``, ``s7_p_slope_sum[3:0]``,
       ``s7_q_slope_sum[3:0]``, three bits of ``p2_r2n_sum``
     - ``q_full[3:0]``, ``p_slope[3:0]``, ``q_slope[3:0]``, ``half_sum``
     - The low carry bits are zero, so the sum's low bits are the register
       itself. ``opt -purge`` ran before ``rename -wire`` and let the other
       name take over the flip-flop's output.
   * - recoded state
     - ``u_ahb.state``
     - a recoded three-bit ``state`` and two unnamed flip-flops
       (``_194418_``, ``_194419_``)
     - Yosys's FSM recoding. One more unnamed flip-flop in ``u_dispatch``
       (``_223293_``, before ``fetch_home``) came from ``memory_dff``, which
       moved the address register of the ``coef_atom[coef_newest]`` read
       into the read port.
   * - merged registers
     - the second Booth copy of each axis in ``u_monomial`` (``g_mul[2]``,
       ``g_mul[6]``, ``g_mul[10]``), ``u_scale`` ``mcand[24]``,
       ``u_atom.row_select[5]``, the banks' ``read_q``, ``enable_screen`` and
       others
     - one flip-flop for both, under the other's name (for example
       ``u_front.s2_e``, ``mcand[23]``, ``au_addr[0]``)
     - ``opt_merge`` joins flip-flops with the same inputs.
   * - constant registers
     - ``u_screen.s10_g_sum[20:18]``
     - the constant 1
     - They load the constant 1 of the Booth sign correction and have no
       reset, so ``opt_dff`` and ``wreduce`` replaced them.

The 50 registers reported as different (``u_atom.group_buffer[1:0]``,
``bank_delay[0]`` and ``coef_due[0]``) sat beside the joined words. They were
not a fault of the design or of synthesis. With the names kept, the check
proves every one of them. Before the fix, the next states of
``group_buffer[0][0]``, ``[1][5]`` and ``[3][0]`` computed from the RTL and
from the old flow's generic netlist (ahead of cell mapping) agreed in 2,000
random states with registers paired by name.

Fix
~~~

``flow/synth.tcl`` now writes out the coarse and fine steps of ``synth``
itself, so that every register of the RTL stays a flip-flop of its own under
its RTL name:

- the arrays are mapped by ``memory -nomap -nowiden -nordff`` and
  ``memory_map``, one register per word
- ``rename -wire`` runs before the first purge
- every ``opt``, ``opt_expr`` and ``wreduce`` runs with ``-keepdc``, which
  keeps flip-flops from being merged or replaced by constants
- the FSM pass is left out.

The RTL is unchanged. We tried the steps one at a time. With merging allowed
and everything else as above, the check passed apart from the constant
registers (``3 of 18623 registers' next states differ``:
``u_screen.s11_overflow`` and ``s11_sum[19:18]``), at 136,417 cells.
``-keepdc`` on the ``opt_dff`` passes alone still lost two of the three
bits and cost 1,100 cells. Mapping the arrays straight after reading, without
Yosys's other memory passes, cost about 1,200 more cells in the per-atom unit.

Results
~~~~~~~

Both runs are on the synthesized netlist of commit 8178461.

.. list-table::
   :header-rows: 1

   * - figure
     - flow of 8178461
     - with the fix
   * - registers
     - 2,686 of 18,446 not proved (50 differ, 2,636 unmatched)
     - 18,520 of 18,520 proved equal
   * - macro inputs
     - 64 of 1,415 not proved
     - 1,415 of 1,415 proved equal
   * - outputs, clocks, resets
     - pass
     - pass
   * - RTL registers without a partner
     - 72
     - 1 (``u_bank.last_grant``, which steers nothing at L = 1)
   * - netlist registers without a partner
     - 24
     - 0
   * - check time
     - 485 s at three threads
     - 163 s at one thread
   * - cells
     - 136,209
     - 138,207
   * - area of cells and macros
     - 26,876.8 um2
     - 27,174.2 um2
   * - flip-flops
     - 18,192
     - 18,525

The 333 added flip-flops are registers that the old flow merged or replaced by
constants, the groups above among them, and the logic that reads them is no
longer shared or folded. Cells and macros over the frozen core (51,956 um2)
go from 51.7% to 52.3%, our own estimate from the synthesis report before the
floorplan removes the synthesis buffers.

On the same netlist sign-off's ``gatesim`` passes (20 of 20 items, every
bench run from three random starts and from all ones) and ``size`` passes
(137,967 cells against the locked ceiling). The bench (14 of 14 runs) and
``make unit`` pass as before, since the RTL is unchanged. The routed layout
has not been rebuilt with this synthesis, so the check on the layout, timing
and fanout of the new netlist have not been run. Until then
``meam_tile4`` keeps its row in ``signoff/pending``.

Left in the design
~~~~~~~~~~~~~~~~~~

- ``u_monomial`` keeps a second copy of each axis's Booth digits for fanout.
  The old flow merged the second copy's sign digits into ``u_front.s2_e``,
  whose bits they equal. They are kept now.
- ``u_screen.s10_g_sum[20:18]`` always hold 1 after the first load. Dropping
  them from the register would save three flip-flops and the logic behind them.
- ``u_bank.last_grant`` only matters for more than one lane.


``meam_tile13``: the present RTL, routed without the ECO stage
---------------------------------------------------------------

``signoff run signoff/meam_tile.toml -D results=build/meam_tile13/results/asap7/meam_tile/base --out build/signoff13 -j 10``
on the layout of run ``meam_tile13``: RTL of 0e0c5c3, the tree and global
route of run ``meam_tile11`` (flow of 1e3a93e), detailed route, fill, final
report and GDS by the flow's own steps, without the ECO stage (Routing runs).
Its global-route stage had ended at -149.4 ps, so the layout was not
expected to meet timing; it was routed to measure every class on the
present RTL. Not recorded in ``runs/signoff.csv`` (no ``--record``).

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile13``
   * - lock, size, design, structure, placement, bench, equiv, coverage,
       grid, gatesim, mutants, drc, lvs, crossings, power, parasitics,
       corners
     - pass
   * - rtl
     - every item passes on the layout; it failed only on its pending row,
       which no longer covers a failure and is removed (the layout of
       ``meam_tile4`` predated the synthesis that keeps register names)
   * - drc, lvs
     - pass: the KLayout deck on 116 of the die's 580 windows (54,045
       markers in the 17 rules that stock blocks break too, not judged); the
       GDS's metal and vias traced to the cells' pins (the kit has no LVS
       deck)
   * - slack
     - setup at SS -152 ps (920 of 46,762 endpoints, TNS -32.9 ns;
       ``u_radial.u_ram.rdata[249]`` to the lane's ``s7_i_sum[28]``), met at
       TT and FF; hold -17.2 ps at SS (6 endpoints, ``u_atom.au_addr[1]`` to
       ``u_commit.sum_q[511]/SI``), -13.8 ps at TT (8), -22.7 ps at FF (74,
       ``u_cubic.g_mul[3].high_sum[0]`` to ``u_cubic.s13_phi[73]``), the
       same in shift mode
   * - electrical
     - slew: 904 pins over at SS (worst 557 ps on ``_177972_/A1`` against
       320 ps), 125 at TT, 111 at FF; capacitance within the limit
   * - clocks
     - clock-pin slew 140.4 ps at TT against 60 (46 of 22,884 pins, the
       lane's ``u_scale.entry`` registers); port-register skew 81.2 ps at SS,
       65.4 at TT and 57.0 at FF against 44.45 (607, 524 and 107 of 785 port
       registers over)
   * - ir
     - VDD 0.86% (6.00 mV), VSS 0.79% (5.54 mV), static, at the 234 points
       of the power sources (an estimate: SRAM currents from the abstract
       models)
   * - constrained, sdc, exceptions, macros, routing, goals
     - pass (goals: the workload pass rate 99.42% against 99%)
   * - record
     - fails: the run was not recorded, and ``runs/signoff.csv`` still holds
       the figures of ``meam_tile4`` (setup -1.1009 ns against -0.152 now,
       and ten more); a run with ``--record`` (as ``make signoff`` runs it)
       rewrites them
   * - figures
     - bench pass rate 99.42%, synthesized cells 157,550, cell area 27,449
       um2, wire 1.374 m, power 56.7 mW (sign-off's own, at its corner and
       activity), 93,861 timed endpoints, 2,976 excepted

The run took about 78 minutes beside other work; its routing check, which
checks the router's rules region by region, ended last (4,644 s). Verdict as run: SIGNOFF FAIL (not signed
off): failed rtl (only its stale pending row, now removed) and record; open
slack, clocks and electrical. With the row removed and the figures recorded,
what fails is what ``signoff/pending`` lists. The project's own checks on the
same layout: scan_shift passes (4 chains, 22,884 flops, 50 minutes in
Icarus), idle_power passes (9.5% at TT), slvt_share passes (1.9%),
stage_slack and fanout miss (README), utilization is the listed miss of
DR-38 (58.2%); clock_slew passes only because the SDC sets no clock-path
slew limit for it to hold the tree to, which it states in its report.


``meam_tile20``: the present RTL by make, routed without the ECO stage
------------------------------------------------------------------------

``make WORK=build/meam_tile20 signoff`` on the layout of run ``meam_tile20``:
RTL of caa1027, rebuilt by make from an empty build folder to the detailed
route and fill as run ``meam_tile19`` (flow of 825a25c), then taken to the
final report and GDS without the ECO stage (``5_route.odb`` copied from
``5_3_fillcell.odb`` by the flow's own ``do-5_route``, since the ECO stage
did not finish, Routing runs). ``signoff run`` with ``--record`` on commit
6f5e799 of the project, from a clone outside the project's own folder, so
the lock check read no lock (``N/A``; ``signoff lock`` passes in the
project). The project's checks ran beside it, as ``make signoff`` now runs
them.

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile20``
   * - size, structure, design, bench, crossings, coverage, equiv, grid, lvs,
       rtl, placement, gatesim, mutants, drc, power, parasitics, corners,
       macros, exceptions, constrained, sdc, ir, routing, goals
     - pass (routing ended last, after 5,304 s; the router's rule check,
       strip by strip)
   * - rtl
     - passes (6 of 6 items; compared with ``scan_en`` at 0)
   * - clocks
     - 16 of 17 items pass; the one that fails is the pending row
       ``meam_tile:clocks``, which no longer covers a failure and is removed
   * - slack
     - setup -42.9 ps at SS (95 of 46,840 endpoints, TNS -0.858 ns; the
       radial table's ``s8_i_total[20]`` into the quadratic unit's
       ``g_mul[2].mcand_low[15]``); hold -3.2 ps at FF (8 of 46,754
       endpoints, TNS -0.007 ns; ``u_commit.sum_q[310]`` into the second
       density bank's ``wd_in[54]``), the same in shift mode
   * - electrical
     - slew over 320 ps at 469 pins at SS (worst 401.4 ps, ``_171588_/A1``),
       2 pins at TT and FF; capacitance within the limit
   * - mutants
     - 93.3% of all mutants and 100% in control logic by the main bench
       alone
   * - record
     - 17 figures written to ``runs/signoff.csv`` (setup -0.042893 ns, hold
       -0.003248 ns, 157,987 synthesized cells, cell area 26,861 um2, wire
       1.231 m, power 56.56 mW at sign-off's own corner and activity,
       94,017 timed endpoints)

The verdict as run: SIGNOFF FAIL (not signed off), 24 checks passed; failed
clocks (its stale pending row only); open slack and electrical. IR drop at
the 234 feed points: VDD 0.86% (6.01 mV), VSS 0.79% (5.55 mV), an estimate.
The run took 88 minutes beside the project's checks.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile20``
   * - stage_slack
     - s3 to s15 within (-20.7 to +42.7 ps); s1 182.2, s2 411.6, s11 192.2,
       s16 341.1 and s17 518.8 ps over 150
   * - fanout
     - 1 of 16,088 datapath registers over 16 sinks
       (``u_monomial.negative[4]``, 17)
   * - slvt_share
     - 1.3% (2,442 of 182,320 cells)
   * - utilization
     - 58.3%, the listed miss of DR-38
   * - clock_slew
     - worst 77.3 ps at SS on a tree buffer's input; passes only because the
       SDC sets no clock-path slew limit (sign-off's clocks check holds the
       register clock pins)
   * - check-floorplan
     - passes on the placed database
   * - activity, idle_power, scan_shift
     - failed first: Verilator and Icarus had no model of
       ``ICGx2_ASAP7_75t_R``, which the clock-driver sizing had put in six
       places. With every clock-gate master modelled (b2243df) they ran
       again on the same layout: the activity built in 21.6 min and ran in
       4.4 min; idle_power passes with 10.0% at TT (4.91 of 48.91 mW, every
       pin annotated; SRAMs 21.67 mW at full load and 1.29 mW idle, an
       estimate); scan_shift passes (4 chains, 22,923 flops, 60 minutes in Icarus
       beside the other runs). ``make integration`` then wrote its tables
       from this layout, with no port register over the skew limit at any
       corner (790 on clk_core, 87 on clk_fab)


``meam_tile24``: the reset repairs and the swap to RVT, routed without the ECO stage
-------------------------------------------------------------------------------------

``make WORK=build/meam_tile24 signoff`` on the layout of run ``meam_tile24``:
RTL of 9a78c38 and flow of 87693ba, rebuilt by make from an empty build folder
to the detailed route and fill (Routing runs), then taken to the final report
and GDS without the ECO stage (``5_route.odb`` copied from
``5_3_fillcell.odb`` by the flow's own ``do-5_route``; the ECO stage was
stopped, Routing runs). ``signoff run`` with ``--record`` on commit 8146670
of the project, in the project's own folder. The project's checks ran beside
it, as ``make signoff`` runs them. The final report of the flow read setup
-97.67 ps (TNS -4.437 ns), the same as sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile24``
   * - lock, size, structure, design, placement, bench, equiv, crossings,
       coverage, mutants, lvs, rtl, grid, gatesim, drc, power, parasitics,
       corners, ir, exceptions, constrained, clocks, sdc, macros, routing,
       goals
     - pass, 26 checks (routing ended last, after 5,703 s; clocks 16 of 16
       items, with no pending row)
   * - slack
     - setup -97.7 ps at SS (187 of 47,134 endpoints, TNS -4.437 ns; the
       cubic unit's ``g_mul[1].slot_copy[1]`` into its
       ``g_mul[1].mcand_low[16]``), +135.3 ps at TT and +198.8 ps at FF;
       hold -3.4 ps at FF (3 of 47,048 endpoints, TNS -0.006 ns;
       ``u_screen.s4_crange_sum[18]`` into the scan input of
       ``u_ctrl.weight_q[1][3]``), the same in shift mode, +10.2 ps at SS and
       +5.1 ps at TT
   * - electrical
     - slew over 320 ps at 647 pins at SS (worst 391.1 ps, the D pin of
       ``g_lane[0].u_lane.u_quadratic.g_mul[3].negative[4]``), none at TT and
       FF, so the pending rows for TT and FF failed as stale and are removed;
       capacitance within the limit
   * - mutants, coverage
     - 93.3% of all mutants and 100% in control logic by the main bench
       alone; lines 99.9% and branches 99.7% by the main bench alone
   * - record
     - 17 figures written to ``runs/signoff.csv`` (setup -0.097668 ns, hold
       -0.003412 ns, 158,169 synthesized cells, cell area 27,013 um2, wire
       1.222 m, power 56.11 mW at sign-off's own corner and activity,
       94,605 timed endpoints)

The verdict as run: SIGNOFF FAIL (not signed off), 26 checks passed; failed
electrical (the slew rows above); open slack. IR drop at the 234 feed points:
VDD 0.86% (6.00 mV), VSS 0.79% (5.54 mV), an estimate. The run took 95
minutes beside the project's checks.

The worst setup path runs from a register of the cubic unit through an RVT
``AO21x1`` that drives 20.6 fF with a 321 ps slew. Global route had read
setup -0.27 ps on this layout, so setup lost 97 ps from the global route to
the extraction, against 40 ps in ``meam_tile19`` and ``meam_tile20``, whose
global-route stage swapped no cell to RVT. The ECO stage's repair on the same
extraction reached +5.0 ps by resizing 123 cells, 106 of them to a faster Vt,
before it was stopped (Routing runs). We have not analysed the other failing
endpoints.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile24``
   * - stage_slack
     - s1 and s3 to s15 within (-19.0 to +103.6 ps; s1 103.6, s11 47.2);
       s2 303.3, s16 219.4 and s17 561.0 ps over 150
   * - fanout
     - passes: 16,232 datapath registers, the most sinks 15 (the Booth-digit
       copies of 055988c)
   * - slvt_share
     - 1.1% (2,049 of 184,128 cells); 59.5% RVT, 39.4% LVT
   * - utilization
     - 58.4%, the listed miss of DR-38
   * - clock_slew
     - passes only because the SDC sets no clock-path slew limit (sign-off's
       clocks check holds the register clock pins)
   * - idle_power
     - passes: 9.9% at TT (4.74 of 47.74 mW) and 14.4% at SS (5.76 of
       39.84 mW), every pin annotated; SRAMs 21.67 mW at full load and
       1.29 mW idle, an estimate
   * - scan_shift
     - passes: 4 chains, 23,070 flops, 128 bits compared on each chain, no
       mismatch (52 minutes in Icarus beside the other runs)
   * - check-floorplan
     - passes on the placed database
   * - activity
     - Verilator build 22.3 min, simulations 5.1 min; the workload and idle
       dumps annotate every pin
   * - summary
     - 5 of the 7 routed checks pass; stage_slack and utilization fail as
       their listed misses
   * - ``make views``
     - every view written; LEF check passes; Liberty check passes at SS, TT
       and FF (Views of meam_tile24)
   * - ``make integration``, ``make power``
     - tables written from this layout; 0 of 791 clk_core and 0 of 87
       clk_fab port registers over the skew limit at any corner; full load
       69.41 mW at TT (47.74 mW of standard cells), idle 6.03 mW


2b9ea0e from a clean checkout: hold at SS and TT
------------------------------------------------

``make signoff`` of commit 2b9ea0e (RTL of 878c855) from a clean checkout
ran the whole flow, its ECO stage included, and the sign-off run. The lines
of its summary that no pending row covered were these (copied as printed):

.. code-block:: text

   meam_tile:slack:hold/func/SS: -0.012004 ns (at least 0), g_lane[0].u_lane.u_front.s1_e[37]$_SDFFCE_PN1P_/QN to g_lane[0].u_lane.u_front.s1_e[0]$_SDFFCE_PP1P_/SI; 1 of 47050 endpoints miss, by 0.012 ns in all
   meam_tile:slack:hold/func/TT: -0.016716 ns (at least 0), g_lane[0].u_lane.u_front.s1_e[37]$_SDFFCE_PN1P_/QN to g_lane[0].u_lane.u_front.s1_e[0]$_SDFFCE_PP1P_/SI; 1 of 47050 endpoints miss, by 0.01672 ns in all
   meam_tile:slack:hold/shift/SS: -0.012004 ns (at least 0), g_lane[0].u_lane.u_front.s1_e[37]$_SDFFCE_PN1P_/QN to g_lane[0].u_lane.u_front.s1_e[0]$_SDFFCE_PP1P_/SI; 1 of 47049 endpoints miss, by 0.012 ns in all
   meam_tile:slack: 1 more items fail

Verdict: SIGNOFF FAIL (not signed off). Its other figures (setup, hold at FF,
slew, stage slack, the project's checks and the views) are not recorded
here, and its build folder is not on this machine, so the failing path could
not be read in full. The fourth failing slack item is not named.

The failing endpoint is a scan link: the QN of one flop of the front end's
``s1_e`` register straight into the scan input of the next flop of its chain.
What the flow scripts of that commit show:

- No stage of that flow loaded the typical corner (``CORNERS = slow fast``),
  so hold at TT was never repaired.
- Unless the extraction of the routed layout already met setup, hold, slew
  and capacitance, the ECO stage repaired hold to 5 ps at SS and FF on it and
  then routed every net again from its guides, clock nets included, with no
  timing after the reroute.
- The ECO stage read its extraction with one ``read_spef`` for both corners.

The same link at the tree stage, measured on ``meam_tile26``: the flow of
da86d6f from an empty build folder, whose inputs up to the global route are
those of 2b9ea0e (the two differ only in the ECO and hold stages), and whose
chains link ``s1_e[37]`` to ``s1_e[0]`` as well. Its ``4_cts.odb`` was read
in a session of its own with slow, typical and fast loaded, the tree stage's
clock wire setting (``set_wire_rc -clock -layer M5``), the placement estimate
and the flow's SDC. A first reading without the clock wire setting gave
-50.8 ps at fast and 1,709 failing endpoints, against +1.3 ps in the stage's
own log, and is discarded. The second reading, whose worst at fast equals
the stage's own +1.3 ps:

.. list-table::
   :header-rows: 1

   * - corner
     - worst hold, all endpoints
     - endpoints under 5 ps / under 10 ps
     - the link ``s1_e[37]`` to ``s1_e[0]``/SI
   * - slow
     - +7.0 ps
     - 0 / 2
     - +55.8 ps
   * - typical
     - +7.9 ps
     - 0 / 6
     - +27.5 ps
   * - fast
     - +1.3 ps
     - 23 / 2,175
     - +10.3 ps

At slow the launch clock reaches ``s1_e[37]`` at 566.4 ps and the capture
clock reaches ``s1_e[0]`` at 700.5 ps, both below the clock gate ``_226594_``.
The capture side runs through ``clkbuf_balance_1424`` (BUFx24) and
``clkbuf_far_30`` (BUFx4, 62.6 ps with its wire). The common path gives back
72.3 ps, and the QN takes 128.4 ps. Sign-off read -12.0 ps at SS and
-16.7 ps at TT on the finished layout. So the link lost 67.8 ps at SS and
44.2 ps at TT after the tree stage. At the tree stage, TT was not the
tighter corner: +7.9 ps against +7.0 ps at slow.

The global route of ``meam_tile26`` (the same inputs; Routing runs,
``meam_tile26``: the global route with the repair margins) gave the link
+86.0 ps at SS, +54.4 ps at TT and +28.5 ps at FF on its own estimate, read
with sign-off's functional constraints, one corner to a session: a gain of
30.2 ps at SS over the tree stage, mostly from the capture flop's swap to an
RVT SDFHx2 and its library hold time. So the loss lies after the global
route, in the detailed route or the ECO stage, whose first step resizes tree
drivers on the extraction: 98.0 ps at SS if the global route of 2b9ea0e was
the same, which was not compared. Which of the two is not known yet: the ECO
log of the run of 2b9ea0e is not here, and the detailed route of
``meam_tile26`` had not ended when this was written.

Since fad609b the flow ends with a hold stage (``flow/hold_eco.tcl``; MEAM
tile plan, section Hold on the routed layout) that repairs hold at SS, TT and
FF on the extraction of the layout as routed and reroutes only the nets it
touched, and the ECO stage reads its extraction for each corner. No layout of
this design has been through it: ``hold/*/SS`` and ``hold/*/TT`` are pending
rows with the figures above.
