Runs
====

Each row is one run that decided something. Slack is at the slow corner with
ideal clocks and estimated parasitics unless noted; area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis, L = 2
     - before commit 425febc
     - synthesis
     -
     -
     -
     -
     -
     - 44,668 of cells and macros
     - First synthesis and the lane count
   * - placement, L = 2
     - before commit 425febc
     - detailed placement
     - -1,944
     - -9,533
     - not repaired
     - not routed
     - not routed
     - 88,670 (363.7 x 243.8)
     - Placement runs
   * - placement, L = 1
     - 6c48844 with the lane's second round in progress
     - detailed placement
     - -1,130
     - -1,432
     - -10.6 at FF
     - not routed
     - not routed
     - 54,912 (286.0 x 192.0)
     - Placement runs
   * - timing repair, L = 1
     - as above
     - placement with repair_timing, stopped
     - -209
     - not recorded
     - not repaired
     - not routed
     - not routed
     - as above
     - Placement runs
   * - CI, L = 1
     - b14fdb4
     - global placement
     - not judged (flow constraints, scan enable free)
     -
     -
     - not routed
     - not routed
     - core 52,379 (280.4 x 186.8)
     - Placement runs
   * - placement, L = 1
     - b14fdb4
     - resizing after global placement, stopped
     - not measured
     -
     -
     - not routed
     - not routed
     - as above
     - Placement runs
   * - placement ``meam_tile``, buffer trees
     - b14fdb4 (flow of 9803fd7)
     - detailed placement, before timing repair
     - -688
     - -639
     - not repaired
     - not routed
     - not routed
     - core 280.4 x 186.8
     - Placement runs
   * - placement ``meam_tile2``
     - 1b00de3
     - resizing, before timing repair
     - -357
     - -55
     - not repaired
     - not routed
     - not routed
     - core 52,379 (280.4 x 186.8) at about 55%
     - Placement runs
   * - timing repair trial on ``meam_tile2``
     - 1b00de3
     - placement with ``repair_timing -setup`` (816 s)
     - -158
     - -7.6
     - not repaired
     - not routed
     - not routed
     - as above
     - Placement runs
   * - placement ``meam_tile3``, repair in the flow
     - b16cde2
     - detailed placement
     - -2.5
     - -0.006
     - -3.8 (ideal clocks, not repaired)
     - not routed
     - not routed
     - die 53,904 (283.3 x 190.2)
     - Placement runs
   * - clock tree ``meam_tile2``
     - 1b00de3
     - clock tree with repair
     - -276 (propagated clocks)
     - -64.9
     - -68 (TNS -5.8 ns)
     - not routed
     - not routed
     - as ``meam_tile2``
     - Clock-tree runs
   * - clock tree ``meam_tile3``
     - b16cde2
     - clock tree with repair
     - -181 (propagated clocks)
     - -2.5
     - -207 (TNS -10.9 ns)
     - not routed
     - not routed
     - as ``meam_tile3``
     - Clock-tree runs
   * - routing and sign-off ``meam_tile3``
     - b16cde2
     - GDS after three router iterations; full sign-off run
     - -1,151 (sign-off, SS)
     - -129.6
     - -240 (sign-off, every corner)
     - 0 (global route)
     - 6,175 router markers
     - as ``meam_tile3``
     - Routing runs; Sign-off runs
   * - clock tree ``meam_tile4``
     - b16cde2, flow of ff3906a
     - clock tree with repair
     - -221 (propagated clocks; all from ``force_ready``)
     - -11.4
     - -1.6 (7,850 hold buffers)
     - not routed
     - not routed
     - as ``meam_tile3``
     - Clock-tree runs
   * - routing and sign-off ``meam_tile4``
     - b16cde2, flow of 12b2158, clean rebuild
     - DRC-clean GDS; full sign-off run (SIGNOFF OPEN with the rewritten pending list)
     - -1,101 (sign-off, SS)
     - -409.1
     - -251 (sign-off, SS)
     - 0 (global route)
     - 0 router violations; drc and lvs pass
     - die 53,904 (283.3 x 190.2)
     - Routing runs; Sign-off runs
   * - stage balance and register copies
     - 8178461 with the lane, screening and atom copies
     - flow synthesis and unit synthesis of the lane
     - 13 (lane alone, no wires)
     -
     -
     - not placed
     - not placed
     - not placed
     - Lane stage balance and register copies
   * - synthesis for the RTL comparison
     - 8178461
     - synthesis; sign-off's ``rtl`` check on its netlist
     -
     -
     -
     -
     -
     - 27,174 of cells and macros (138,207 cells)
     - Sign-off runs (RTL comparison)
   * - lane dispatch payload and last-triplet copies
     - 62d8dc6 with the dispatch change
     - unit synthesis of ``lane_dispatch``
     - -1,675 (-6,319 before; dispatch alone, no wires)
     -
     -
     - not placed
     - not placed
     - 9,354 cells (10,327 before)
     - Lane dispatch timing
   * - lane dispatch commit terms from the registers
     - 3b5732e with the rule rework
     - unit synthesis of ``lane_dispatch``
     - -144 (dispatch alone, no wires; -81 at ``pair_ready``)
     -
     -
     - not placed
     - not placed
     - 9,342 cells
     - Lane dispatch timing
   * - clock tree ``cts_firm``
     - b16cde2 (placement of meam_tile4)
     - clock tree, stopped in its last detailed placement
     - -203
     - -130.5
     - -108.7
     - not routed
     - not routed
     - 53,904
     - Clock-tree runs
   * - clock tree ``cts_free``, global route
     - b16cde2 (placement of meam_tile4)
     - global route with repair, stopped in setup repair
     - -218 (tree)
     - -11.6 (tree)
     - -34.8 (tree)
     - 0
     - not routed
     - 53,904
     - Clock-tree runs
   * - placement ``place_td``
     - b16cde2 (floorplan of meam_tile4)
     - global placement, stopped after 43 min in its first timing-driven pass
     -
     -
     -
     - not routed
     - not routed
     - 53,904
     - Clock-tree runs
   * - floorplan ``corridor``
     - b16cde2 (synthesis of meam_tile4)
     - global route with repair; hold repaired to +5.0 ps, then GRT-0116
       (congestion) in the incremental route
     - -128 (tree)
     - -4.4 (tree)
     - -27.5 (tree)
     - 0
     - not routed
     - 53,904
     - Clock-tree runs
   * - ``meam_tile5``
     - 8c12bc9 (throughput change, dispatch rework)
     - clock tree with its repair
     - -1,066 (tree, ``u_dispatch.pair_ready``)
     - -212.7 (tree)
     - -1.4 (tree, 4,546 hold buffers)
     - not routed
     - not routed
     - 53,904 (synthesis 57.6% of the core, placed 62.1%)
     - Dispatch timing
   * - hand-off views on ``meam_tile4``
     - b16cde2, flow of 12b2158 (routed database of ``meam_tile4``)
     - ``make views``: LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC;
       LEF and Liberty checks pass
     -
     -
     -
     -
     -
     - die 53,904
     - Hand-off views trial
   * - ``meam_tile5``, global route (trial of the stage's own script)
     - 8c12bc9 (tree of ``meam_tile5``)
     - global route (no overflow, 29.6% of the capacity used); setup repair
       held at -1,102 ps (``u_dispatch.pair_ready``) for about 80 minutes,
       hold repair at -68.7 ps with 4,362 buffers when stopped by hand
     - -1,102 (global route)
     - -338.6 (global route)
     - -68.7 (in repair)
     - 0
     - not routed
     - 53,904
     - this table; the stage did not finish
   * - tree trial ``cts6``
     - 8c12bc9 (placement of ``meam_tile5``)
     - clock tree with macro and far-register buffers (commit 1d26625) and
       its repair
     - -1,058 (tree)
     - -205.7 (tree)
     - -71.3 (tree, 35 hold buffers; hold repair stopped on the dispatch's
       late port registers)
     - not routed
     - not routed
     - 53,904
     - Clock-tree runs
   * - ``meam_tile6``
     - 3004b2e (dispatch's second rework), flow of cfc2df0
     - placement, clock tree with the slew, chain-balance and port-register
       steps, then global route with repair (see below)
     - -125 (placement), -130.6 (tree), -275 (global route, after setup
       repair; ``u_dispatch`` clock-gate enable)
     - -49.3 (placement), -33.8 (tree), -49.0 (global route)
     - +0.09 (tree, 4,470 hold buffers); global route found 3,573 hold
       endpoints, worst -92 ps, repaired to -9.7 ps (TNS -12 ps; setup and
       hold repair 2 h 0 min); stopped by hand in the incremental route
       after it
     - 0 (33.1% of the capacity used)
     - not routed
     - 53,904 (synthesis 58.0% of the core, 67% before the repair at global
       route)
     - Clock-tree runs; Lane dispatch timing
   * - ``meam_tile7``
     - 4071d43 (dispatch's third rework), flow of 02efd03
     - clock tree with its repair; global route with repair (resumed from
       the tree, 3 h 38 min), then a full route after the incremental one
       ended on one cell of overflow
     - -16.2 (placement), -102.2 (tree), -211.1 (global route after setup
       repair; a clock-gate enable of the dispatch), -376.6 (after the full
       route)
     - -39.3 (placement), -4.6 (tree), -66.1 (global route, endpoints),
       -91.4 (after the full route)
     - +3.09 (tree, 10,485 hold buffers); global route 2,894 endpoints,
       -99.3 ps, repaired to +5.0 ps; -77.6 ps (595 endpoints) after the full
       route
     - 0 after the full route (33.6%); 1 cell over by 1 after the
       incremental route
     - not routed
     - 53,904 (synthesis 58.0% of the core, 68% after the repair)
     - Clock-tree runs; Routing runs
   * - ``meam_tile8``
     - 4071d43, flow of 267948b with the dispatch's port-fed enables kept
       out of the clock gates in synthesis (not committed)
     - placement; stopped in the tree's repair
     - -147.2 (placement), -220.6 (tree, before repair)
     - -63.0 (placement)
     - not repaired
     - not routed
     - not routed
     - 53,904 (160,739 cells)
     - Clock-tree runs
   * - ``meam_tile9``
     - 7a28690 (queue payload in slots, small groups ungated), flow of
       44441da (corner blockage, repair rounds)
     - clock tree with its repair; global route with its repair, then a
       full route after the incremental one ended in overflow; stopped in it
     - -50.2 (placement), -25.5 (tree), -78.0 (global route after setup
       repair; the gate of the dispatch's coefficient and place atoms)
     - -6.1 (placement), -0.4 (tree), -6.0 (global route, endpoints)
     - -21.1 (tree, 254 hold buffers); global route 2,804 endpoints,
       -168.1 ps, repaired to -64.2 ps (454 hold buffers)
     - 0 (33.8%), also after the electrical repair; overflow after the
       timing repair (not located)
     - not routed
     - 53,904 (157,519 cells, 58% of the core from synthesis)
     - Clock-tree runs; Routing runs; Lane dispatch timing
   * - ``meam_tile10``
     - 7a28690, synthesis of 38b098a, flow with the soft blockage along the
       bank row's south edge (b26812f)
     - global route with its repair (the stage wrote its database, then
       stopped on a script edited while it ran)
     - -97.8 (tree), -133.5 (global route before repair), -112.1 (after
       repair; the screening unit's gate enable from the triplet port)
     - -11.7 (tree), -52.4 and -10.0 (global route before and after repair)
     - met (tree, 2,780 hold buffers); global route -55.9 on 396 endpoints
       before repair, -0.16 at 1 after it (1,411 hold buffers)
     - 0 (30.3%), none after the repairs
     - not routed
     - 53,904
     - Routing runs
   * - ``meam_tile11``
     - 0e0c5c3 (screening registers loaded in every cycle), flow of 1e3a93e
       (early leaves delayed, port budgets read on each stage's parasitics)
     - global route with its repair (3 h 46 min)
     - -38.7 (placement), -57.5 (tree), -332.5 (global route before repair),
       -149.4 (after its repair)
     - -2.2 (placement), -0.96 (tree), -98.6 and -36.2 (global route before
       and after repair)
     - met (tree, 8,089 hold buffers); global route 2,553 endpoints from
       -148.6 ps (commit unit), 20 after repair, worst -40.2 (885 hold
       buffers)
     - 0 (33.0%), none after the repairs
     - not routed
     - 53,904
     - Routing runs; Clock-tree runs
   * - ``meam_tile12``
     - 0e0c5c3, synthesis and floorplan of ``meam_tile11``, flow of 4585f33
       (input buffers beside their pins)
     - clock tree with its repair; global route with its electrical and
       setup repair, stopped in its hold repair
     - +0.03 (placement), -15.0 (tree), -384.2 (global route before repair),
       -121.8 (after its setup repair)
     - 0.0 (placement), -0.17 (tree), -84.4 (global route before repair),
       -14.7 (endpoints, after its setup repair)
     - met (tree, 2,829 hold buffers); 2,892 endpoints at global route
       when its hold repair began
     - 0 (33.0%)
     - not routed
     - 53,904
     - Routing runs
   * - ``meam_tile13``
     - 0e0c5c3: the global-route database of ``meam_tile11``
     - detailed route (12 threads, jemalloc preloaded), fill, final report
       and GDS without the ECO stage; sign-off run
     - see Sign-off runs
     - see Sign-off runs
     - see Sign-off runs
     - 0 (global route of ``meam_tile11``)
     - 0 (router, after iteration 12); sign-off routing, drc and lvs pass
     - 53,904
     - Routing runs (Router memory); Sign-off runs
   * - ``meam_tile14``
     - 0e0c5c3, synthesis, floorplan and placement of ``meam_tile12``, flow
       of e41f0b8 (tree balanced on its own global route)
     - clock tree, balanced; setup repair on global-route parasitics; stopped
       in its hold repair
     - -465.9 (tree stage's global route before repair), -73.7 (after its
       setup repair, 189 endpoints, ``pair_ready_copy[4]``)
     - -163.6 (endpoints) before repair, -2.8 after
     - 3,440 endpoints from -117.2 (TNS -61.0 ns); -86.3, TNS -37.4 ns
       when stopped (2,157 hold buffers in 37 minutes)
     - not judged (the tree stage routes with overflow allowed)
     - not routed
     - 53,904
     - Clock-tree runs
   * - ``meam_tile15``
     - 0e0c5c3: the routed and filled database of ``meam_tile13``
     - ECO stage (flow of 4dd54cd, 12 threads) to its detailed route, which
       was killed for memory at 45.2 GB
     - -152.0 (extraction) to -71.9 (stage's repair, unrouted)
     - -33.1 to -2.3 (endpoints)
     - -25.3 to +5.0 (777 buffers)
     - not judged
     - not routed
     - 53,904
     - Routing runs (ECO stage)
   * - ``meam_tile16``
     - 0e0c5c3, placement of ``meam_tile14``, flow of 8a29996
       (resistance-aware global routes)
     - clock tree, balanced on its global route, repaired; the stage then
       stopped (incremental route with overflow) without a database
     - -107.3 (tree stage's global route before repair), -54.7 after it
       (33 endpoints, ``pair_ready_copy[4]``)
     - -1.5 (endpoints) after repair
     - 3,003 endpoints from -65.0; +5.0 after about 7,000 buffers
     - overflow after the repair's incremental route
     - not routed
     - 53,904
     - Clock-tree runs
   * - ``meam_tile17``
     - 7481158 (sign copies, ``s1_e``, the radial top row), flow of 7481158,
       six threads
     - synthesis to the tree stage's hold repair on global-route
       parasitics, stopped there
     - -25.5 after the tree stage's setup repair (6 endpoints,
       ``u_dispatch.pair_ready``)
     - -0.14 (endpoints)
     - 2,580 endpoints, -53.6 when stopped
     - not judged
     - not routed
     - 53,904
     - Clock-tree runs
   * - ``meam_tile18``
     - 7481158 (as ``meam_tile17``), flow of ac1289b
     - placement and balanced tree of ``meam_tile17``; tree-stage repair on
       the estimate (scratch script running the stage's text); global-route
       stage by ``make``
     - -23.9 at global route (14 endpoints, ``u_dispatch.pair_ready``)
     - -0.14
     - met at global route
     - 0
     - 76 after the detailed route's iteration 8, stopped there
     - 53,904
     - Clock-tree runs, Routing runs
   * - ``meam_tile19``
     - caa1027, flow of 825a25c (detailed route by the Makefile of 89826ae)
     - global route by ``make grt`` from an empty build folder; detailed
       route and fill by ``make``; the ECO stage stopped twice in its
       router (0f510ec: wires rewritten by extraction in the same session;
       d8ebc76: 6,419 violations in iteration 1 after 1 h 56 min)
     - -2.5 at global route (2 endpoints, a monomial-to-quadratic path);
       -42.9 extracted before the ECO stage (83 endpoints)
     - -0.004; -0.86 extracted
     - met at global route; -5.7 extracted
     - 0
     - 0 after the detailed route's iteration 7
     - 53,904
     - Clock-tree runs, Routing runs
   * - ``meam_tile20``
     - caa1027, flow of 825a25c
     - the detailed route of ``meam_tile19`` taken to the final report and
       GDS without the ECO stage; ``make signoff`` (6f5e799)
     - -42.9 at SS, extracted (95 endpoints)
     - -0.858
     - -3.2 at FF (8 endpoints)
     - 0
     - sign-off drc and routing pass
     - 53,904
     - Sign-off runs, Routing runs
   * - ``meam_tile21``
     - caa1027, flow of 825a25c with the ECO stage of 1f336cf
     - the detailed route of ``meam_tile19`` through the ECO stage (setup
       repaired to a 5 ps margin); its router stopped twice with DRT-1231 on
       untouched pins and the run was stopped in its third attempt
     - -42.9 extracted before the ECO; +5.0 after its repair, on the
       session's parasitics (not routed)
     - -0.86 before
     - -5.7 before; +5.0 after its repair (397 hold buffers)
     - 0
     - 5,844 after the router's iteration 1 (attempt 2)
     - 53,904
     - Routing runs
   * - ``meam_tile22``
     - caa1027, flow of 825a25c with the ECO stage of e8b5af0
     - the detailed route of ``meam_tile19`` through the ECO stage, which
       routed every net again from its guides (0 violations after
       iteration 7, 2 h 7 min) and the final report; sign-off not yet run
     - -42.9 before the ECO; -10.3 after it (the stage's own extraction)
     - -0.86 before; -0.070 after
     - -5.7 before; -7.5 after
     - 0
     - 0 after the ECO's router
     - 53,904
     - Routing runs
   * - ``meam_tile23``
     - 5b51109 (RTL and flow)
     - global route, from an empty build folder; stopped there by plan
     - -0.59 at global route (1 endpoint)
     - -0.0006
     - +2.99 at FF, global route
     - 0
     - not routed
     - 53,904
     - Routing runs
   * - ``meam_tile24``
     - 9a78c38 (RTL), 87693ba (flow)
     - detailed route and fill, from an empty build folder (global route
       from ``4_cts.odb`` at its fourth attempt); the ECO stage stopped in
       its router; the route taken to the final report and GDS without it;
       ``make signoff`` (8146670)
     - -97.7 at SS, extracted (187 endpoints); -0.27 at global route
     - -4.437
     - -3.4 at FF (3 endpoints)
     - 0
     - sign-off drc and routing pass
     - 53,904
     - Sign-off runs, Routing runs
   * - ``meam_tile25``
     - 878c855 (RTL), 514a7e5 and b39bba9 (flow of the global-route stage)
     - tree stage, from an empty build folder; the global-route stage
       stopped twice in its electrical repair with GRT-0183 (20% slew
       margin), the second time after a retry whose full route aborted
     - -132.2 before the global-route repair (first attempt); -30.6 after
       the tree stage, placement estimate
     - -1.64 after placement
     - +1.3 after the tree stage
     - 0 (first attempt)
     - not routed
     - 53,904
     - Routing runs
   * - ``make signoff`` of 2b9ea0e, clean checkout
     - 878c855 (RTL), 2b9ea0e (flow, with the ECO stage and no hold stage)
     - the whole flow and the sign-off run
     - not recorded here
     - not recorded here
     - -12.0 at SS and -16.7 at TT (1 endpoint, a scan link); FF not
       recorded here
     - not recorded here
     - not recorded here
     - 53,904
     - Sign-off runs
   * - ``meam_tile26``
     - 878c855 (RTL), da86d6f (flow up to the tree stage; the same as
       2b9ea0e), c38903b (global-route stage)
     - tree stage from an empty build folder; a first global route stopped
       for time in its setup repair; the second ran to its end (2 h 27 min)
     - -30.6 after the tree stage, placement estimate; -16.2 at global
       route (58 endpoints below 0, 1,137 below 50 ps)
     - -0.315 at global route
     - +1.3 after the tree stage (stage's log); +4.0 at fast at global
       route; SS / TT / FF readings of both in Routing runs
     - 0
     - detailed route stopped in iteration 2 (4,688 violations)
     - 53,904
     - Routing runs (``meam_tile26``: the global route with the repair
       margins); Sign-off runs (2b9ea0e from a clean checkout)
