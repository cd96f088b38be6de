Routing runs
============

``meam_tile2`` (RTL of 1b00de3), eight threads
----------------------------------------------

Global routing after the clock tree passed without overflow. Detailed
routing, without the flow's incremental repair after global routing
(``SKIP_INCREMENTAL_REPAIR = 1``, since setup and hold were still far from
met), was killed by the kernel's out-of-memory handler 36 minutes in, during
its first iteration:

.. code-block:: text

       Completing 80% with 27034 violations.
       elapsed time = 00:26:02, memory = 44112.48 (MB).
   Command terminated by signal 9
   Elapsed time: 35:53.42[h:]min:sec. CPU time: user 15723.74 sys 461.13 (751%). Peak memory: 45523656KB.

The machine has 48 GB. The router alone peaked at 45.5 GB at eight threads.

``meam_tile3`` (RTL of b16cde2), four threads
---------------------------------------------

Global routing after the clock tree of this run, in 10 min 27 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1168735        549249           47.00%             0 /  0 /  0
   M3             1584809        626628           39.54%             0 /  0 /  0
   M4             1223181        384354           31.42%             0 /  0 /  0
   M5             1256003        206647           16.45%             0 /  0 /  0
   M6              876140        199542           22.78%             0 /  0 /  0
   M7              885057         49300            5.57%             0 /  0 /  0
   Total          6993925       2015720           28.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1452155 um

Detailed routing then ran at four threads, ending after its second
iteration (``DETAILED_ROUTE_END_ITERATION = 2``) so that a first full pass
could reach the GDS in the time left; its result is recorded below.

First iteration, in 1 h 14 min at four threads (peak 44.7 GB): 50,516
violations left, mostly on M2 and M3 (eolKeepOut 13,551 on M2, shorts 5,244 on
M2), 1.17 m of wire, 1,834,106 vias. The run went on after the record above
was first written: the second iteration took 1 h 28 min (8,472 violations
left) and the third 57 min (6,175 left), 3 h 57 min for the step in all at a
peak of 46.5 GB; fill, the final report and the GDS followed (about 10
minutes). The router's report of that database:

.. code-block:: text

   violation type            count
   Lef58EolKeepOut           2,646
   Metal Spacing             1,287
   Short                       742
   Recheck                     616
   Lef58SpacingEndOfLine       587
   Lef58CutSpacingTable        276
   Cut Short                    21
   by layer: M2 2,655, M3 1,963, M4 1,033, M5 151, V3 180, V4 87, others 106

1,212 of the 6,175 markers name VDD or VSS: signal wires against the M2-to-M5
via stacks of the power grid (every M2 rail under every M5 strap, 5.4 um
apart). The full sign-off run on this layout is recorded in Sign-off runs.
The database converged at every iteration; the time went into the first three
iterations at four threads, which the next run gives twelve.

``meam_tile4`` (RTL of b16cde2, flow of commit 12b2158), twelve threads
-----------------------------------------------------------------------

Rebuilt from synthesis in the default build folder, with the scan chains kept
by clock branch (7,850 hold buffers after the tree instead of 18,640; Clock-tree
runs) and without the stock repair after global routing (Makefile, route
stage). Global routing in 24 min 20 s (pin access 5 min 21 s), no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1168999        542909           46.44%             0 /  0 /  0
   M3             1584809        656067           41.40%             0 /  0 /  0
   M4             1223181        369718           30.23%             0 /  0 /  0
   M5             1256003        255195           20.32%             0 /  0 /  0
   M6              876140        177852           20.30%             0 /  0 /  0
   M7              885057         75367            8.52%             0 /  0 /  0
   Total          6994189       2077108           29.70%             0 /  0 /  0

Detailed routing converged to no violation at its ninth iteration, in 2 h 5 min
at twelve threads (peak 48.9 GB, of which up to 7 GB in swap):

.. code-block:: text

   iteration   violations left   elapsed
   0           53,879            28 min 47 s
   1           10,228            35 min 38 s
   2            8,179            24 min 58 s
   3              428            13 min 06 s
   4               53             3 min 38 s
   5                7             5 min 48 s
   6, 7             6             1 min 06 s
   8                0             3 min 43 s
   wire 1.20 m, vias 1,810,325

The first three iterations took 16.6 of the 20.3 CPU hours.


Router memory
-------------

The detailed router's log of meam_tile4 gives its memory at each tenth of the
first iteration (12 threads): 5.0 GB after track assignment, then 18.1, 29.4,
34.8, 34.9, 38.3, 39.7, 40.4, 45.5, 45.9 and 45.5 GB, and 43 to 47.7 GB through
every later iteration, with 54,000 violations at most. An ECO trial on the
routed database of meam_tile4 (``flow/eco.tcl``, repair_design only, 8
threads) began its first iteration at 10.5 GB and stood at 31.8 GB after a
tenth of it, when it was stopped. So the memory follows the routed wiring that
the router holds, not the thread count and not the violations: 1.2 m of wire
and 1.8 million vias cost it about 40 GB. We found no setting that reduces it.
The Makefile therefore states the need (``ROUTE_MEMORY_GB``, RAM and swap
together, first 56 and now 64 GB after the ECO trial below) and ``scripts/memory.sh`` adds a swap file under ``build/`` on a
machine that has less, or stops with the reason where it cannot (no root, or
less than the swap and 10 GB free on disk). It was seen to pass when asked for 40 GB
on this 47 GB machine and to stop when asked for 200 GB.

Two allocator trials on the detailed route of ``meam_tile13`` (meam_tile11's
global-route database, 12 threads) looked for memory that the router frees
but the C library keeps. With ``MALLOC_ARENA_MAX=2`` the router's pin access
ran 51 minutes without ending (360 CPU minutes, a fifth of the machine's time
in the kernel) against 6.5 minutes for the same step in meam_tile11's
global-route stage, so that run was stopped. With jemalloc preloaded
(``LD_PRELOAD`` of the distribution's ``libjemalloc.so.2``) pin access took
4.7 minutes and the resident memory, sampled each minute, rose from 4 to 8 GB
to 36 to 46 GB over 10 to 12 minutes and fell back to 5 to 12 GB, again and
again through the first three iterations; the log gives a peak of 45.6 GB in
iteration 0, as with the C library's allocator. So the memory is the working
set of the router's workers while they run, given back when they end, and not
held waste: an allocator does not lower the peak, and the Makefile's need
stands. The run went on with jemalloc to its end (``meam_tile13`` below).

The ECO trial's incremental global route (``global_route -start_incremental``
on the database read afresh) ran for about 35 minutes on one thread before
detailed routing began.


ECO stage trial
---------------

``flow/eco.tcl`` ran on the routed database of meam_tile4 (``5_3_fillcell.odb``,
8 threads) with the port-register step and ``repair_design`` only, to try its
mechanics; setup and hold repair were left out of the trial. Its extraction
gave the sign-off figures of that layout to the tenth of a ps:

.. code-block:: text

   ECO before repair
   worst slack max -1100.9
   worst slack min -250.6
   _194433_/A                            320.00 1541.06 -1221.06 (VIOLATED)
   u_atom.au_we$_SDFF_PP0_/QN             46.08   95.22  -49.14 (VIOLATED)

The port-register step moved 117 registers to other leaves and left 450 more
than 15 ps off the mean arrival, since most port registers arrive early and
no nearby leaf of their branch is late enough. ``repair_design`` fixed 1,099
slew and 13 capacitance violations with 437 buffers and 618 resized cells,
and 2,471 nets lost their wires. The incremental global route took about 30
minutes on one thread even with the stage's guides read first
(``read_guides``, which allows no parasitics from them), and the first one,
without the guides, 35 minutes. Detailed routing started at 10.9 GB after
track assignment and was killed by the kernel at 46.3 GB of resident memory,
with 47 GB of memory and 10 GB of swap and two other flow runs beside it
(``Out of memory: Killed process ... openroad.bin ... anon-rss:46276816kB``).
So the stage has not been seen to finish, and the router needs the machine to
itself; ``ROUTE_MEMORY_GB`` is now 64.


Global route of meam_tile7
--------------------------

Run ``meam_tile7`` (RTL of 4071d43, flow of 02efd03; ``make WORK=build/meam_tile7
grt`` resumed from the tree database, 12 threads) went through the whole
global-route stage (``flow/global_route.tcl``) for the first time, 3 h 38 min
with scratch sessions and run ``meam_tile8`` beside it for part of the time:

.. code-block:: text

   pin_access 319 s; global_route 1,153 s: no overflow, 32.92% of the capacity
   repair_design 987 s: 664 slew and 3 capacitance violations; 1,208 buffers, 284 resized
   setup: 1,436 endpoints, -210.6 ps (_257219_/ENA) -> -211.1 ps; 164 buffers, 969 resized (776 Vt swaps)
   hold:  2,894 endpoints, -99.3 ps, TNS -72.2 ns -> +5.0 ps; "Inserted 809 hold buffers"
   Took 8143 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
   [ERROR GRT-0116] Global routing finished with congestion.    (incremental route after the repair)
   congestion.rpt: Horizontal congestion, capacity:20 usage:21 overflow:1, (142.50, 75.81) - (143.07, 76.38)
   full route, 100 congestion iterations allowed: 1,447 s, no overflow, 33.59% of the capacity

The incremental route after hold repair ended with one global-routing cell
over by one track, 8 um below the south-west corner of the first density
bank, where the nets that pass the bank row on its south side turn north
into the bank's pin channel. Run ``corridor`` stopped on an overflow of 1 at
143.1, 82.7 um, the same corner. The stage then routed every net again, as
written, and the new routes undid much of the repair:

.. list-table::
   :header-rows: 1

   * - figure (stage report, SS setup, FF hold)
     - after the repair, on the incremental route
     - after the full route (``5_1_grt.odb``)
   * - worst setup, endpoints
     - -211.1 ps, 1,241
     - -376.6 ps (``u_ctrl.mem_addr[2]`` to ``u_commit.mem_rdata[27]``,
       a 616 ps slew on a 16-load net), 1,409
   * - worst hold, endpoints
     - +5.0 ps, 0
     - -77.6 ps (``u_radial.s12_h0[20]`` to ``u_scale.entry[2][20]``), 595
   * - slew, capacitance violations
     - repaired
     - 669, 2

So the full route is the wrong answer to one cell of overflow: it trades a
local overflow that the detailed router would clear for a new set of detours
that no repair has seen. The layout is not good enough to start detailed
routing (setup and hold are not within about 20 ps), and it was not routed.
What the next run needs, at the cause: room at the bank row's south-west
corner (a partial placement blockage along the bank row's south edge, so that
the turning nets find tracks), and in the stage a repair on the full route's
parasitics when the full route cannot be avoided. Neither is in the flow yet.


Global route of meam_tile9
--------------------------

Run ``meam_tile9`` (RTL of 7a28690, flow of 44441da: the soft blockage at the
first bank's south-west corner and the repair rounds) entered the
global-route stage from its tree (Clock-tree runs), 12 threads:

.. code-block:: text

   pin_access 327 s; global_route 756 s: no overflow, 33.79% of the capacity
   before repair: setup -339.8 ps (rst_core_n), 1,614 endpoints; hold 1,977 endpoints;
                  3,251 slew and 32 capacitance violations
   repair_design 1,391 s: 872 slew and 4 capacitance violations; 1,697 buffers, 356 resized
   incremental route after it: no overflow
   setup: 1,214 endpoints, -183.9 ps -> -51.0 ps (u_dispatch.pair_ready_copy[4]) after
          3,800 moves, then -78.0 ps (_259270_/ENA) at the end of the pass, 248 endpoints,
          TNS -6.0 ns; 259 buffers, 1,594 resized; about 23 minutes
   hold:  2,804 endpoints, -168.1 ps, TNS -46.9 ns -> -64.2 ps (a scan input of
          g_lane[0].u_lane.u_scale.entry[3][78]), TNS -0.2 ns; "Inserted 454 hold buffers"
   Took 9221 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
   [ERROR GRT-0116] Global routing finished with congestion.    (incremental route after it)
   Global route: routing every net again, 100 congestion iterations

The corner that overflowed in ``meam_tile7`` and ``corridor`` routed without
overflow both in the first route and in the incremental route after the
electrical repair. Setup at the end of its repair is -78 ps on the enable of
a clock gate of the dispatch's coefficient and place atoms (``coef_atom[0]``
and ``place_atom[0]``, 14 registers, enabled by the fetch decision on the pair
port), against -211 ps on the queue's gates in ``meam_tile7``. The gate holds
two groups of seven, so ``-min_net_size 9`` left it in place. A first trial
that kept these registers out of ``clockgate`` by a Yosys selection left the
whole dispatch ungated, since ``clockgate`` skips a module that is only partly
selected. ``dffunmap -ce-only`` on the registers alone, ahead of
``clockgate``, turns their enable into a multiplexer and leaves every other
gate of the dispatch as it was (synthesis only, checked in the netlist); it
is in ``flow/synth.tcl`` and has not yet been through placement.

The hold repair took 2 h 10 min (the setup repair before it about 23
minutes). For at least its first half hour its worst endpoint did not move: that
endpoint's clock runs through ``clknet_1_0__leaf__087350_``, which global
routing takes 364 um round the first density bank for a span of 78 um (386
ps of slew, 129 ps of wire delay at the far buffer), so the hold miss comes
from the clock, not from the data path (Clock-tree runs, Tree nets at the
bank row's south edge). The incremental route after the hold repair then
ended in overflow again, and the stage began a full route of every net and a
second repair round, which was stopped before it ended. The stage wrote no
congestion report for the incremental route, so where the overflow stood is
not known; the stage should print it before routing again.


Bank row's south edge kept free (run meam_tile10)
-------------------------------------------------

Run ``meam_tile10`` takes the RTL of 7a28690 with the synthesis of 38b098a
(the dispatch's coefficient and place atoms ungated) and one flow change:
the soft placement blockage runs along the whole south edge of the
density-bank row, 12 um tall from 14 um west of the first bank to 14 um east
of the third (127.7 to 233.9 um), in place of the 34 um at the first bank's
corner. Global placement left 11.4 um2 of cells in its 1,274 um2. The run went
to the tree, and the scratch session of the Clock-tree runs then ran
``pin_access`` and ``global_route`` on its tree database, as it had on
``meam_tile9``'s (which reproduced that stage's figures before repair
exactly):

.. list-table:: Global route before repair, SS setup and FF hold
   :header-rows: 1

   * - figure
     - ``meam_tile9`` (corner only)
     - ``meam_tile10`` (whole south edge)
   * - longest clock net against its span
     - 364.2 um for 77.8 um
     - 230.3 um for 126.1 um (``clknet_2_2_0_clk_commit_regs``)
   * - clock pins over 60 ps, worst
     - 24, 256.0 ps
     - 17, 106.1 ps (``u_atom.group_buffer[0][21]``)
   * - hold: worst, TNS, endpoints
     - -163.2 ps, -39.3 ns, 1,977
     - -55.9 ps, -3.4 ns, 396
   * - setup: worst, TNS, endpoints
     - -339.8 ps, -112.5 ns, 1,614
     - -133.5 ps, -52.4 ns, 1,190

So the clock nets at the bank row now cross below the banks, and most of the
hold misses at global route are gone. The tree stage itself came out worse
on setup and took more hold buffers (placement estimate): -97.8 ps
(``u_screen.p1_scaled[16]``, the screening unit's pair load), TNS -11.7 ns,
against -25.5 ps, and hold met with 2,780 hold buffers against -21.1 ps with
254. The probe routed with ``-allow_congestion`` and did not print the
overflow, so whether this placement routes without overflow is not known
yet, and the global-route stage has not run on it.

The global-route stage of ``meam_tile10`` then ran on its tree database
(flow of 4783260, 12 threads), 74 minutes in all against about 3 h 30 min for
``meam_tile9``. Figures from the stage's log and its two reports:

- ``pin_access`` 490 s; global route 263 s, no overflow, 30.30% of the
  resources (33.79% in ``meam_tile9``), 1,526,840 um of wire.
- Before repair: setup -133.5 ps, TNS -52.4 ns, 1,190 endpoints; hold -55.9
  ps on 396 endpoints (the same as the scratch route above).
- ``repair_design``: 205 slew violations on 205 nets, 367 buffers and 55
  resized, 295 s (1,391 s for 872 in ``meam_tile9``). The incremental
  route after it had no overflow.
- ``repair_timing``: setup from -130.0 ps, endpoint TNS -39.9 ns on 1,117
  endpoints to -111.2 ps, -9.4 ns on 402 (1,184 resized, 91 buffers, 5
  clones); the worst stayed on the screening unit's gate ``_276844_/ENA``,
  whose enable (``scr_pair_load``) comes from the triplet port's tag compare
  and which sizing cannot reach. Hold: 1,001 endpoints at -16.5 ps, 1,411
  hold buffers. 2,610 s for both. The incremental route after it had no
  overflow either, so the stage needed one round.
- After repair: setup -112.1 ps, TNS -10.0 ns, 423 endpoints; hold -0.16 ps
  at one endpoint (a density bank's data input); 18 pins over the slew limit
  (worst 104 ps over 320 ps, the stage's last report, after the hold
  buffers), no capacitance violation; 67% of the core.

The stage wrote ``5_1_grt.odb`` and its SDC and then stopped with ``invalid
command name "sign"``: the flow's global-route script had been edited while
the stage ran, and OpenROAD reads its script as it goes, so after the last
command of the old text it read a line of the new one. Every repair command
in the log is from the old text, and the commands logged after the last
repair (estimate, report, write) are the script's closing block, the same in
both texts. Scripts are no longer edited while a stage that reads them runs.

The setup misses are the screening unit's late enables and capture
registers clocked before the clock's mean (Clock-tree runs, Port budgets'
reference and early leaves), so detailed routing was not started on this
database: the RTL change of 0e0c5c3 and the flow changes of 1745f9a and
1e3a93e go into run ``meam_tile11`` instead.


Global route of meam_tile11 and meam_tile12: the tree moves at global route
-------------------------------------------------------------------------------

``meam_tile11`` (RTL of 0e0c5c3, flow of 1e3a93e: early leaves delayed, port
budgets read on each stage's parasitics) ended the tree's repair at -57.5 ps,
TNS -0.96 ns, hold met with 8,089 hold buffers (placement estimate).
``meam_tile12`` (same RTL and synthesis, flow of 4585f33: input buffers beside
their pins) met timing after the placement repair (+0.03 ps, against -38.7 ps
in ``meam_tile11``) and ended the tree's repair at -15.0 ps, TNS -0.17 ns,
hold met with 2,829 hold buffers; 861 leaf buffers, no early port register,
136 port registers more than 15 ps after the mean, clock-pin slew at most 60.8
ps at SS (one SRAM clock pin).

Both routed globally without overflow (32.98% and 33.02% of the resources), but the
global-route estimate read far worse than the tree's:

.. list-table:: Global route before repair, SS setup and FF hold (stage reports)
   :header-rows: 1

   * - figure
     - ``meam_tile10``
     - ``meam_tile11``
     - ``meam_tile12``
   * - setup: worst, TNS, endpoints
     - -133.5 ps, -52.4 ns, 1,190
     - -332.5 ps, -98.6 ns, 1,531
     - -384.2 ps, -84.4 ns, 1,424
   * - hold endpoints
     - 396
     - 1,804
     - 2,427
   * - pins over the slew limit, capacitance
     - 956, 0
     - 2,729, 8
     - 2,893, 14

Two scratch sessions read each tree database, took every ``clk_core``
register's clock arrival at SS on the tree's estimate, routed globally as the
stage does and took it again:

.. list-table:: Arrival on global-route parasitics minus the tree's estimate (22,799 registers)
   :header-rows: 1

   * - run
     - 5th percentile
     - median
     - 95th percentile
     - largest
     - registers over +100 ps
   * - ``meam_tile10``
     - +10.8 ps
     - +19.6 ps
     - +77.8 ps
     - +131.0 ps
     - 107 (105 in ``u_atom``)
   * - ``meam_tile11``
     - +12.6 ps
     - +59.7 ps
     - +273.5 ps
     - +384.6 ps
     - 3,574 (2,233 in ``u_commit``, 1,218 in the lane)
   * - ``meam_tile11``, clock nets on M5 to M7 only
     - +7.2 ps
     - +64.8 ps
     - +223.2 ps
     - +344.3 ps
     - not counted

The latest registers sit below the commit unit's gated subtrees, whose
buffers stand in the channels between the density banks and on both sides of
the first bank (a delay chain of the builder runs 160.6, 138.7, 160.6 and
138.7 um in x at y 133 to 143 um, across the first bank). Keeping clock nets
on M5 to M7, where the banks do not block them and whose RC the tree's
estimate uses, routed without overflow (33.79%) but left the spread almost as
it was, so the routing layers are not the cause.

A third scratch session followed the clock path of one of the latest
registers (``u_commit.g_bank[1].u_bank.rdata[0]``, FF) on both estimates. The
commit unit's root gate ``u_gate_commit.u_cell`` (an ``ICGx1``) stands at
169.3 um in the channel between the first two banks and drives
``clk_commit`` to the tree's first buffer at 191.3 um, across the second bank
(172.5 to 189.2 um). On the tree's estimate that net carries 7.4 fF; on
global-route parasitics 29.6 fF, so the gate's output slew goes from 48.8 to
199.1 ps and the gate and the next buffer take 149.1 ps instead of 57.6 ps.
``clkbuf_1_0__f_clk_commit`` drives 27.2 fF instead of 11.0 fF (its leaf
buffer then takes 59.4 ps instead of 22.4 ps), and ``clkbuf_far_8`` 42.3
instead of 24.6 ps. The register is clocked 159 ps later at FF on global-route
parasitics; the long nets are those that cross a density bank, where the
tree's estimate counts the straight distance. Not fixed yet: a net of the
tree must not cross a bank (or must be driven to take the crossing). The
tree stage now counts and lists such nets in its report
(``clock_nets_across_macros``, commit of this record); on the tree databases
it finds 112 in ``meam_tile10`` and 264 in ``meam_tile11``. The repairs at global route
work against this tree: ``meam_tile11``'s setup repair stopped at -149.4 ps
(``pair_data`` to ``pair_ready``, 682 endpoints, TNS -28.5 ns) and its hold
repair started from 2,553 endpoints at -148.6 ps in the commit unit.
``meam_tile12``'s electrical repair took 1,063 s (1,204 buffers on 669 nets)
and its setup repair stopped at -121.8 ps (``pair_ready_copy[4]``, 331
endpoints, TNS -14.7 ns); its hold repair started from 2,892 endpoints and
was stopped at the landing (worst -56.4 ps at ``u_commit.stage_data[221]``,
TNS -6.5 ns), so that stage wrote no database.

``meam_tile11``'s stage ran to its end in 3 h 46 min (repair_timing alone 9,452
s, 885 hold buffers) and wrote its database; the incremental route after the
repair had no overflow. Its report after repair: setup -149.4 ps, TNS -36.2
ns, 829 endpoints (``pair_data[75]`` to ``u_dispatch.pair_ready_copy[2]``);
hold 20 endpoints, worst -40.2 ps (``u_atom.au_addr[1]`` to
``u_commit.sum_q[511]``); 229 pins over the slew limit, none over
capacitance; 69% of the core. Detailed routing was not started on it.


Detailed route of meam_tile11's global-route database (run meam_tile13)
------------------------------------------------------------------------

``meam_tile11``'s global-route stage ended at -149.4 ps setup and -40.2 ps
hold (estimate), far from the 20 ps from which detailed routing should
start. It was routed anyway, as ``meam_tile13``, for the first routed layout
of the present RTL: to measure every sign-off class on it and to try the
router's memory (Router memory above). The flow's own ``do-5_2_route`` ran on
the copied database with 12 threads and jemalloc preloaded, then
``do-5_3_fillcell``, ``do-5_route`` (the routed database taken as the final
one: the ECO stage did not run), the final report and the GDS.

.. code-block:: text

   pin access 4 min 42 s; detailed_route 2 h 47 min 58 s (iterations 0 to 12)
   violations after iterations 0 to 12: 64,032  10,816  8,215  540  149  105  48  32  26  26  22  22  0
   iteration times (min): 33.2 47.9 38.9 19.9 6.6 4.1 2.8 3.4 1.9 2.0 1.4 1.1 4.5
   Total wire length = 1373760 um; Total number of vias = 2080661
   Elapsed time: 2:55:08; Peak memory: 46726812KB

The router ended clean after its twelfth iteration (the first of the
"stubborn tiles" passes), with no overflow left from global routing.


ECO stage on meam_tile13's routed database (run meam_tile15)
-------------------------------------------------------------

``flow/eco.tcl`` ran on ``meam_tile13``'s routed and filled database
(``5_3_fillcell.odb``) as the Makefile's ``5_route.odb`` recipe runs it, with
12 threads. The stage now first resizes tree buffers and gates whose loads see
more than 60 ps of slew at SS on the extraction (commit c9cf36d). The first
attempt ended at the close of its repair, when ``eco.tcl`` was edited on disk
during the run; the flow's OpenROAD reads a script as it goes. Its last lines
also showed a fault of the stage itself:

.. code-block:: text

   ECO: 191232 nets get new wires

``port_clock.tcl``, which the stage sources at the top level, set a variable
named ``before``, the stage's own wiring snapshot, so every net looked
touched and the detailed route would have been a full one. The snapshot now
has a name of its own, and the stage prints the first touched nets and stops
when more than a fifth of the block would get new wires (commit 4dd54cd).
The second attempt, on that commit:

.. list-table:: ECO stage of ``meam_tile15``, slow corner unless noted (stage's own reports)
   :header-rows: 1

   * - step
     - result
   * - extraction, before repair
     - setup -152.0 ps (TNS -33.1 ns), hold -25.3 ps (TNS -0.44 ns), worst
       slew 557 ps, as sign-off read ``meam_tile13``
   * - clock drivers
     - 190 resized in four rounds; worst load slew 300.0 to 246.7 ps, six
       drivers at the end of their list
   * - port registers
     - 756 more than 15 ps early, 1,809 BUFx2 on their clock pins, none still
       early, none late
   * - electrical
     - 202 slew violations: 30 cells resized, 136 buffers
   * - setup
     - 776 endpoints from -138.9 ps to -71.9 ps (120 left, TNS -2.3 ns), the
       enable of a clock gate in the force unit (``_259811_/ENA``); 746 cells
       resized (556 of them to a faster Vt), 188 pin swaps, 7 clones
   * - hold (5 ps margin)
     - 572 endpoints to +5.0 ps, 777 buffers
   * - detailed placement
     - 3,463 cells moved, at most 28.7 um
   * - nets given new wires
     - 5,791 of 191,232

Its detailed route did not end. Pin access took 7 min 44 s, and the router
stood at 39.2 GB three minutes into its first iteration, when the kernel's
out-of-memory killer stopped it at 45.2 GB (the tree stage of
``meam_tile16``, 7 GB, and a sign-off test run were on the machine beside it).
So the ECO's detailed route holds the whole routed layout, as the full route
does, and needs the machine alone (Router memory above). The stage writes no
database before its detailed route, so a rerun starts again from the
extraction; the repair up to the route took about 50 minutes. The figures
above are the stage's own, on the extraction with new nets unannotated (the
resizer warns EST-0027 and uses no wire for them), and were not confirmed
by a route or by sign-off. Each early port register took one timing update
for each buffer in this run. That step now adds the buffers in two rounds
(commit 2d3544a): on the same extraction it took 52 s for 732 registers and
2,450 buffers.

Detailed route of meam_tile18
-----------------------------

The global-route database of ``meam_tile18`` (setup -23.9 ps, hold met, no
overflow; Clock-tree runs) went to the flow's detailed route by ``make`` at
12 threads, from 15:06 on the day of the run. Violations after iterations 0
to 8: 54,687, 9,437, 6,586, 622, 230, 206, 114, 99, 76. The router held up to
48.5 GB resident and 60.1 GB with its pages in swap (sampled each minute); a
second swap file was added by hand while it ran, and the Makefile now asks
for 80 GB of memory and swap before routing. The last part of the run shared
the machine with a CI dry run. It was stopped in its ninth iteration at the
end of the working stretch, so it left no routed database; the next route
starts again from ``5_1_grt.odb``.

Detailed route of meam_tile19
-----------------------------

The global-route database of ``meam_tile19`` (present RTL, setup -2.5 ps,
hold met, no overflow; Clock-tree runs) went to the flow's detailed route and
fill by ``make`` at 15 threads (``DRT_CORES``), alone on the machine but for
a CI dry run in its first minutes. It ended clean after iteration 7.

.. list-table:: Detailed route of ``meam_tile19`` against ``meam_tile18``
   :header-rows: 1

   * - iteration
     - violations, ``meam_tile19`` (15 threads)
     - time
     - violations, ``meam_tile18`` (12 threads)
     - time
   * - 0
     - 52,525
     - 27 min 25 s
     - 54,687
     - 36 min 23 s
   * - 1
     - 7,857
     - 47 min 45 s
     - 9,437
     - 54 min 13 s
   * - 2
     - 5,219
     - 29 min 44 s
     - 6,586
     - 31 min 27 s
   * - 3
     - 215
     - 13 min 5 s
     - 622
     - 27 min 59 s
   * - 4 to 7
     - 9, 3, 3, 0
     - 7 min 19 s
     - 230, 206, 114, 99
     - 38 min 49 s

Pin access took 6 min 10 s. The whole step took 2 h 14 min 48 s (2 h 5 min
28 s in the router's iterations) for 1.23 m of wire and 1.99 million vias,
with a peak of 47.8 GB by the router's own count. Sampled each minute, the
router held up to 48.5 GB resident and 59.6 GB with its pages in swap
(47 GB of memory and 34 GB of swap on the machine). The fill step followed in
29 s.

Extracted timing of the routed ``meam_tile19``, before the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first reading of this layout was wrong, and its figures stood in this
record and the README at 2e987d9 and 0f510ec. A scratch session loaded the
filled database, ran the extraction and timed it without writing the
parasitics out and reading them back, which the ECO stage and the final
report do. The extraction is not annotated to the timer by itself, so that
session timed the layout without any wire: setup +55.0 ps, hold -117.0 ps
(TNS -51.7 ns) and register clock arrivals of 355.5 to 518.8 ps at SS. A
session that times the same database with no parasitics at all gives the
same figures to the tenth of a picosecond:

.. code-block:: text

   worst slack max 55.0
   worst slack min -117.0
   tns min -51668.8
   NOPAR clk_core 22838 min 355.5 5th 378.6 median 404.6 95th 490.5 max 518.8

Extracted and read back (``read_spef``), as the ECO stage reads it, the
layout gives setup -42.9 ps (83 endpoints, TNS -0.86 ns, the radial table's
sum into the quadratic unit's multiplier), hold -5.7 ps (TNS -0.04 ns, the
commit unit's sum into a density bank's write data), and one pin over the
slew limit (``_171588_/A1``, 401 ps against 320). The register clock
arrivals at SS, measured with the tree stage's own procedure:

.. code-block:: text

   SPEFT clk_core slow 22838 min 550.5 5th 557.7 median 572.5 95th 603.9 max 655.7
   SPEFT clk_fab slow 95 min 198.2 5th 198.5 median 201.5 95th 203.5 max 203.7

The tree stage had balanced the tree on its global-route parasitics to
575.7 / 581.2 / 595.4 / 622.0 / 673.5 ps. The routed tree arrives 18 to 25 ps
earlier along the whole distribution, and its 5th to 95th percentile spread
is 46.2 ps against 40.8. The routed tree is the tree that was balanced,
within 25 ps of insertion delay and 5.4 ps of spread.

The platform's per-layer resistance and capacitance, applied to the routed
wires of the clock nets and of every fiftieth signal net (lengths per layer
and vias read from the routed database; 4,311 of 5,060 clock nets and 3,212
of 3,527 sampled signal nets matched by name in the SPEF), were set against
the extraction of the same nets: clock nets 8,962 fF estimated against 8,544
fF extracted and 2,688 against 2,601 kohm; signal nets 3,410 fF against
3,527 fF and 1,182 against 1,076 kohm. The global-route estimate uses those
per-layer values, and the clock nets' wire capacitance is about 5% lower
extracted, which is in the direction of the 20 ps; the routes' shapes
(global routing's gcell paths against the router's wires) were not compared.

The ECO stage's detailed route on meam_tile19
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of 0f510ec extracted the routed layout in its own session
before its repair. Its repair then took setup from -42.9 to +0.007 ps on the
session's parasitics (48 cells resized, 1 cloned, 6 pin swaps) after 117
buffers for slew, sized 2 clock drivers, gave 32
early port registers a buffer each, and inserted 396 hold buffers; 1,235 of
182,046 nets were to get new wires. Its router then counted 2,422,911
violations after 30% of its first pass and 3,858,255 after 70% (41 min), with
58 GB of memory and swap in use, and the run was stopped. The router's own
rule check (``drt::check_drc``) on a window of 20 by 20 um at (40, 40) um
read:

.. list-table::
   :header-rows: 1

   * - database
     - violations in the window
   * - the routed, filled database (``5_3_fillcell.odb``)
     - 32
   * - the same, extracted in memory
     - 44,673 (shorts, non-rectangular shapes and minimum area at the check's
       cap of 10,000 each, then spacing)
   * - the ECO's repaired database before its router
     - 43,555

Extraction rewrites each net's routed wire in memory, and a router in the
same session reads the rewritten wires as broken. The net ``_000651_``, whose
pins the ECO did not touch, had 120 wire shapes in the routed database and
122, in another order, in the repaired one. The stock final report writes its
database before it extracts. Since d8ebc76 the ECO stage reads the
extraction of a session of its own (``flow/extract.tcl``) and extracts the
repaired layout only after writing its database.

The ECO stage of d8ebc76 on meam_tile19
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the extraction in a session of its own the repair was the same as
before (117 slew buffers, setup -42.9 to +0.007 ps, 32 port-register buffers,
396 hold buffers, 1,235 nets to reroute), and the router's first pass no
longer saw millions of violations:

.. list-table::
   :header-rows: 1

   * - step
     - violations
     - time
   * - first pass, attempt 1
     - 3,515 after 60%, then DRT-1231 on
       ``u_dispatch.wait_d[0][209]/D``
     - 20 min
   * - first pass, attempt 2 (5 nets on that cell's pins destroyed)
     - 9,548
     - 30 min
   * - iteration 1
     - 6,419 after 90%
     - 35 min when stopped

The recovery from DRT-1231 worked as written. The router, however, walks the
whole layout in each of its first iterations, 30 to 40 minutes each at 15
threads with 42 to 47 GB resident and up to 21 GB in swap, and removed only a
third of the violations in its second. Most of them are not the ECO's. The
router's own check finds 32 in the 20 by 20 um window at (40, 40) um of the
database that the full detailed route wrote and called clean (``5_2_route.odb``,
before fill), and the same 32 in the ECO's repaired database before its
router: end-of-line keep-out and spacing, corner spacing and one minimum
width, most of them between shapes of one net and many on gcell boundaries
(55.848 to 55.872 um). Spread over the die that is several thousand. The
sign-off routing check passed the detailed route of ``meam_tile13``, which
was routed in the same way.

The run was stopped after 1 h 56 min, since at that rate the
router would have needed about two more hours, and the remaining time of the
working stretch went to sign-off of the layout without the ECO stage (run
``meam_tile20``, below). Not yet tried: routing the ECO in the session of the
full detailed route, where the router's own view of the wires is still in
memory, or bounding the router's first passes to the regions that the ECO
touched.

The ECO stage of 1f336cf on meam_tile19's route (run meam_tile21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``meam_tile21`` took the detailed route and fill of ``meam_tile19``
(copied into its own build folder) through the ECO stage by
``make WORK=build/meam_tile21 route``, with one change: setup is repaired to
a margin of 5 ps (1f336cf), since the nets that the repair creates or
changes have no wire parasitics in the session until the router gives them
wires. The repair read, on the extraction of its own session (one corner's
parasitics for both of the flow's corners):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before repair
     - setup -42.9 ps (TNS -0.86 ns), hold -5.7 ps (TNS -0.04 ns), one pin
       over the slew limit at the slow corner (``_171588_/A1``, 401 ps)
   * - clock drivers, port registers
     - 2 drivers resized; 32 early port registers given a buffer each
   * - repair_design
     - 101 nets over the slew limit, 117 buffers, 7 cells resized
   * - setup, margin 5 ps
     - 152 endpoints; +5.000 ps after 84 cells resized (56 of them a Vt
       swap), 2 cloned and 8 pin swaps
   * - hold, margin 5 ps
     - 405 endpoints; +5.0 ps after 397 hold buffers
   * - nets to reroute
     - 1,341 of 182,048

The router, keeping every other wire:

.. list-table::
   :header-rows: 1

   * - step
     - violations
     - time
   * - pin access, attempt 1
     - 
     - 7 min
   * - first pass, attempt 1
     - 2,254 after 50%, then DRT-1231 on ``u_dispatch.wait_d[0][209]/D`` (as
       in the run before)
     - 17 min
   * - pin access, attempt 2 (5 nets on that cell's pins destroyed)
     - 
     - 8 min
   * - first pass, attempt 2
     - 10,379
     - 37 min
   * - iteration 1
     - 5,844
     - 44 min
   * - iteration 2
     - DRT-1231 on ``g_lane[0].u_lane.u_scale.g_mul[1].entry_pick[2]/D``
       after 2 min
     - 

The recovery destroyed the 10 nets on that cell's pins and started a third
attempt, which begins again with pin access and the first pass. The run was
stopped there, 2 h 10 min after the repair. Neither stop was on a net of the
ECO's. The router kept the ECO's repaired wiring no faster than a full
route (the routing stage's first three passes took 27, 48 and 30 min on the
same layout), since each of its passes works over the whole layout, and
each DRT-1231 cost every pass before it. The ECO stage therefore routes
every net from its guides since e8b5af0: the guides of the nets it did not
change stay those of the global route, and the router starts as the routing
stage's does, which routed this layout to 0 violations in 2 h 5 min with no
DRT-1231 (run ``meam_tile19``).

The ECO stage of e8b5af0 on meam_tile19's route (run meam_tile22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``meam_tile22`` took the same detailed route through the ECO stage of
e8b5af0, which destroys every signal net's wire after the repair and routes
the repaired layout in full from the guides. The repair was that of
``meam_tile21`` to the cell (152 setup endpoints, 84 cells resized, 2
cloned, 397 hold buffers, 1,341 nets changed). The router then ran as the
routing stage's had on this layout:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations, ``meam_tile22`` (ECO)
     - time
     - violations, ``meam_tile19`` (routing stage)
   * - 0
     - 52,874
     - 32 min
     - 52,525
   * - 1
     - 7,388
     - 50 min
     - 7,857
   * - 2
     - 5,181
     - 27 min
     - 5,219
   * - 3
     - 171
     - 13 min
     - 215
   * - 4 to 7
     - 3, 2, 2, 0
     - 5 min
     - 9, 3, 3, 0

The router took 2 h 7 min with a peak of 47.7 GB (up to 18 GB in swap), no
DRT-1231, and the antenna check found no violation. The whole stage took 2 h
33 min. Its extraction of the routed result read, with that one extraction
for both of the flow's corners:

.. code-block:: text

   ECO after repair
   worst slack max -10.3
   tns max -69.8
   worst slack min -7.5
   tns min -9.4
   u_radial.mem_rdata[23]$_DFFE_PP_/D    320.00  386.84  -66.84 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (``meam_tile19`` route)
     - after the repair, on the old wires
     - after the full route
   * - setup (ps)
     - -42.9 (TNS -858)
     - +5.0
     - -10.3 (TNS -69.8)
   * - hold (ps)
     - -5.7 (TNS -40.9)
     - +5.0
     - -7.5 (TNS -9.4)
   * - worst slew (ps, limit 320)
     - 401.4
     - 101 nets repaired (117 buffers)
     - 386.8

The final report (``make finish``, the flow's own report on the same
extraction) gives the same figures and names the paths:

.. code-block:: text

   wns max -10.30
   tns max -69.80
   g_lane[0].u_lane.u_radial.s8_i_total[20] -> g_lane[0].u_lane.u_quadratic.g_mul[2].mcand_high[7]   -10.30 (setup)
     132.74 1195.45 ^ _165975_/Y (INVx1_ASAP7_75t_SL)
      97.90 1375.29 ^ _174803_/Y (AO21x1_ASAP7_75t_L)
   g_lane[0].u_lane.u_sets.acc_data[753] -> u_commit.stage_data[753]                               -7.47 (hold)
      47.60  351.08 ^ g_lane[0].u_lane.u_sets.acc_data[753]$_DFFE_PP_/QN
       6.05  357.13 v _145426_/Y (INVx1_ASAP7_75t_L)

The setup miss is on the same radial-to-quadratic path as before the ECO,
now through single-strength cells that drive long wires (the inverter above
takes 132.7 ps). The hold miss is a register-to-register path from the
lane's density sets into the commit unit through one inverter, whose
capture clock passes two gates. Routing every net again moved the slack of
paths that the repair had not touched by more than its 5 ps margin, in both
directions. The setup TNS fell
to a twelfth, but the stage did not close timing, and the slew of one
macro output net (``u_radial.mem_rdata[23]``) is still over the limit. Sign-off of
this layout had not run at the end of this working stretch. Next: read the paths of the new misses, then either a
second ECO round on this route or repair at global route with margins that
cover the drift to the extraction, so that the routing stage's own route
needs little ECO.


``meam_tile23``: the present RTL to global routing
--------------------------------------------------

``make WORK=build/meam_tile23 grt`` from an empty build folder, with the RTL
and flow of 5b51109: the Booth digit copies of 055988c, the held registers
of the AHB slave that no longer sample ``rst_fab_n`` (3fb2827), the core
reset closing both ready outputs (5b51109), and the placement hook of
9358068 that puts output buffers beside their pins. The run stopped at
global routing by plan, since a detailed route and the ECO stage take
longer than the rest of the working stretch.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 158,171 cells, 30,161 um2 with the macros
     - 63 min to the end of placement, beside the CI dry run
   * - placement
     - 383 port buffers moved beside their pins; setup -3.6 ps (1 endpoint)
       after the placement repair, -3.7 ps (TNS -29 ps) after detailed
       placement
     -
   * - tree stage
     - register arrivals 591.7 to 707.7 ps at SS (5th to 95th percentile
       602.6 to 651.2); no port register more than 15 ps early; setup -0.9
       ps and hold +2.7 ps after its repair, on the placement estimate
     - 1 h 23 min
   * - global route
     - no overflow, 1,530,636 um of wire on 181,930 nets; one repair round
       (362 slew buffers, 133 hold buffers), no full route again; setup
       -0.59 ps (1 endpoint, ``u_cubic.g_mul[1].low_carry[2]`` to
       ``u_cubic.p3_sum[2]``), hold +2.99 ps at FF, no slew violation
     - 1 h 3 min

Every output buffer stands within 4.7 um of its pin after detailed
placement (Manhattan distance from the pin's center to the cell's origin):

.. code-block:: text

   ahb_hrdata[20]       output1068   BUFx2_ASAP7_75t_L   4.7
   scan_out[0]          output1220   BUFx2_ASAP7_75t_L   4.6
   pair_ready           output1219   BUFx2_ASAP7_75t_L   3.7
   force_valid          output1218   BUFx2_ASAP7_75t_L   3.6
   trip_ready           output1224   BUFx2_ASAP7_75t_L   2.7

In ``meam_tile20`` the buffers of ``force_valid``, ``pair_ready`` and
``trip_ready`` stood 51.5, 69.7 and 44.8 um away and those of
``scan_out[3:0]`` 113 to 199 um. The new AND of the ready outputs with the
core reset did not lengthen their paths at placement (SS, ideal clocks,
placement estimate): synthesis put it as a NAND2 and an AND3 before the
output buffer, and the path from the reset synchronizer to ``pair_ready``
arrives at 219.6 ps against 507.0 ps required (+287.4 ps), the one from the
dispatch's ready register at 239.9 ps (+267.1 ps).

Idle power, with the two windows of ``make activity`` simulated on the tree
stage's netlist (``scripts/activity/activity.py`` on ``4_cts.odb``, every
pin annotated) and the placement estimate for the wires, so the figures are
estimates. The ``idle_power`` check, which now judges both corners, fails at
SS:

.. code-block:: text

   run       corner   cells_mw  macros_mw  annotated
   workload  TT        46.9409    21.6704     100.0%
   idle      TT         4.6752     1.2890     100.0%
   idle_power: standard-cell idle power is 10.0% of full load against at most 15% (ok), TT
   workload  SS        40.6636    21.6704     100.0%
   idle      SS         6.9225     1.2890     100.0%
   idle_power: standard-cell idle power is 17.0% of full load against at most 15% (MISS), SS

The same session per instance, with propagated clocks, gives 7.19 mW of idle
cell power at SS, of which 3.37 mW is leakage (2.33 mW in combinational
cells, 0.65 mW in registers, 0.39 mW in the tree), 2.67 mW the clock group
and 1.37 mW the registers' clock pins. By threshold voltage:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - leakage at SS (mW)
     - other idle power at SS (mW)
   * - LVT
     - 177,288
     - 3.136
     - 3.620
   * - SLVT
     - 1,735
     - 0.212
     - 0.140
   * - RVT
     - 11,393
     - 0.026
     - 0.063

The flow synthesizes in LVT (``ASAP7_USE_VT`` lists it first), and an LVT
cell leaks about eight times as much as an RVT cell here. About 0.85 mW less
idle power at SS would meet the limit, which non-critical logic in RVT could
give. A power-recovery pass on the global route database
(``repair_timing -recover_power 100``, placement estimate, in a scratch
session) had resized 1,516 cells after 20 minutes and 23,700 of its
iterations, about a hundred cells a minute against 177,288 LVT cells, and
was stopped there. No database of it was kept.

A scratch run then synthesized the logic in RVT (the flow's synthesis
script with LVT kept out of the logic map instead of RVT; flops, clock gates
and buffers stay LVT) and took it through the placement repair, from the same
commit. Synthesis gave the same 158,171 cells, 134,728 of them RVT, and the
combinational cells' leakage at SS on the unplaced netlist fell from 1.03 to
0.15 mW. Timing did not close:

.. list-table::
   :header-rows: 1

   * - placement, SS, ideal clocks
     - logic in LVT (``meam_tile23``)
     - logic in RVT (scratch)
   * - before the placement repair
     - -257.3 ps, 1,349 endpoints
     - -584.2 ps, 5,212 endpoints
   * - after it
     - -3.6 ps, 1 endpoint
     - -292.5 ps (TNS -437.8 ns), 4,597 endpoints; 1,499 cells swapped
       to another Vt
   * - cells after it
     - 93% LVT
     - 133,738 RVT, 38,057 LVT, 1,521 SLVT

RVT throughout the logic is therefore not a way to the idle limit at 889 ps.
A selective swap of cells with slack to spare has not been tried.

Not run: detailed routing, the ECO stage, the final report and sign-off.
