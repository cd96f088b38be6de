# MEAM tile

`meam_tile` computes the angular partial densities, embedding terms and angular
forces of one interaction tile of an alloy molecular-dynamics chip. It is one
flat block on ASAP7 at 1.125 GHz (889 ps), with ten SRAM macros, placed 32
times on the die. Pairs and triplets arrive from the neighbor-list engine on
the west edge, forces leave east toward the reduction ring, and an AHB-Lite
slave on the fabric clock loads the tables and runs the control.

![routed layout](runs/layout.png)

Routed layout of run `meam_tile13` (RTL of 0e0c5c3; the tree and global route of run `meam_tile11`, flow of 1e3a93e; detailed route, final report and GDS without the ECO stage), drawn by `make picture`: cells coloured by unit, the ten SRAM macros outlined and named. It is not signed off (section Closed and open).

The design is described in `doc/`: the specification (arithmetic, beats,
sequencing), the plan (floorplan, clocking, budgets), the unit contracts, the
interface with every collision case, the integration notes, the design review
and the verification plan.

## Targets and results

Each row names the run and commit its figure comes from. The run
records are in `runs/`. SRAM figures rest on the kit's abstract macro models
and are estimates.

| target (specification) | measured | run, commit |
|---|---|---|
| results bit-exact against the reference model | all runs of the main bench, the probe bench and the reset bench pass on the RTL; on the synthesized netlist of caa1027 (gatesim, 11 runs) and the routed netlist of 0e0c5c3 | CI dry run of fc33fba and `signoff run --only coverage` after it; gatesim on the synthesis of `meam_tile19` and in the sign-off run on `meam_tile13` |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28; a lone pair without triplets taken 1 cycle after it is offered (density pass) and 5 (force pass) | `tests/latency/run` on 8ae4439 |
| L pairs every 4 cycles (pass rate at least 99%) | 99.42% at L = 1 in the lowest pass (99.42% to 99.71%) | bench workload run of `signoff run --only design,bench,coverage,mutants` on 8ae4439 |
| about 136,000 to 140,000 cells at L = 1 (planned size corrected from 50,000 for the force kernel's products, DR-24; ceiling 280,000) | 157,997 cells synthesized (157,603 on 8ae4439; since then two dispatch groups keep their enables in multiplexers and the dispatch's ready logic was restructured), above the corrected size and the review's estimate of 148,000; sign-off's size check passes (1.5786e+05 cells without buffers and ties) | synthesis in the CI dry run of caa1027; size check on the synthesis of `meam_tile19` (open, DR-38) |
| 1.5:1 outline at 52% starting utilization | die 283.348 x 190.241 um (53,904 um2), set at 52% by `meam_tile3` and frozen; 58.0% from synthesis since the throughput change, a listed miss of the floorplan check (DR-38) | `meam_tile3`; floorplan check in the CI dry run of caa1027 |
| routing on M1 to M7 without overflow, DRC-clean | RTL of 0e0c5c3: global route without overflow, detailed route 0 violations after its twelfth iteration (2 h 48 min, 1.37 m of wire, 2.08 million vias), sign-off routing, drc and lvs pass. Present RTL: global route without overflow, detailed route 0 violations after its seventh iteration (2 h 15 min at 15 threads, 1.23 m of wire, 1.99 million vias), not yet judged by sign-off | `meam_tile13` (global route of `meam_tile11`, flow of 1e3a93e; no ECO stage); `meam_tile19` (flow of 825a25c, route by the Makefile of 89826ae); runs/routing.rst |
| setup and hold met at SS, TT and FF (layout) | routed and extracted, RTL of 0e0c5c3, without the ECO stage: setup -152 ps at SS (920 endpoints), met at TT and FF; hold -17.2 ps at SS, -13.8 at TT, -22.7 at FF. The ECO stage's repair on that layout reached setup -71.9 ps and hold +5.0 ps by its own reports, but its detailed route was stopped for memory. Present RTL (caa1027), rebuilt by make: setup -2.5 ps at global route (2 endpoints, TNS -0.004 ns), hold met, no overflow; detailed-routed and extracted before the ECO stage, setup -42.9 ps (83 endpoints) and hold -5.7 ps, one pin over the slew limit (the figures of +55.0 and -117.0 ps given at 0f510ec were timed without wire parasitics, runs/routing.rst); not yet repaired or judged by sign-off | sign-off run on `meam_tile13`; ECO stage of `meam_tile15` (2d4ed23 records it); `meam_tile19`, flow of 825a25c (open) |
| clock-pin slew within the sign-off's 60 ps; port registers within 5% of the period | routed, RTL of 0e0c5c3: clock-pin slew 140.4 ps at TT (46 of 22,884 pins); port-register skew 81.2 ps at SS, 65.4 at TT, 57.0 at FF against 44.45 (607, 524 and 107 of 785 registers over, all early). Present RTL, balanced tree on the tree stage's global route: no clock pin over 60 ps (worst 38.9 ps at SS, 27.9 at FF), register arrivals 575.7 to 673.5 ps at SS (5th to 95th percentile 581.2 to 622.0); detailed-routed and extracted, 550.5 to 655.7 ps (557.7 to 603.9) | sign-off run on `meam_tile13`; tree stage of `meam_tile19` (open) |
| slew and capacitance within Liberty | RTL of 0e0c5c3: 904 pins over the slew limit at SS (worst 557 ps), 125 at TT, 111 at FF; capacitance within the limit at every corner | sign-off run on `meam_tile13` (open) |
| each lane stage under 150 ps of slack after routing | RTL of 0e0c5c3, extracted at SS: s3 to s10 and s12 to s15 within; s1 measured on its 17 pair fields (580 ps) while its unit vector had 108.4 ps; s2 (331), s11 (224), s16 (387) and s17 (643) over, and those four cannot take work at their fixed offsets (plan, section Pipeline and latency). Since 8ae4439 the unit vector is named `s1_e` and the radial top row is registered apart (s7 estimated -152 to -99 ps) | `stage_slack` on `meam_tile13`; runs/stage_balance.rst (open) |
| no datapath register drives more than 16 sinks after routing | RTL of 0e0c5c3: 3 of 16,058 over, worst 19 (`u_screen.p1_scaled[15]`, `[31]`; 17 on `[47]`). With the sign copies of 682ad0c, synthesis gives those registers 9 loads and the copies 12 to 13 | `fanout` check on `meam_tile13`; `make synth` of 8ae4439 (open until a routed layout) |
| SLVT at most 25% of cells | 1.9% (3,593 of 189,228) | `slvt_share` on `meam_tile13` |
| idle standard-cell power at most 15% of full load | 9.5% at TT (4.73 of 49.68 mW), every pin annotated; SRAM power an estimate (21.67 mW at full load) | `make activity` and `idle_power` on `meam_tile13`; `make power` (doc/integration_power.inc) |
| static IR drop within 3% per rail | fed at the chip's M8 crossings (MEAM tile integration notes, Power feed): VDD 0.86% (6.00 mV), VSS 0.79% (5.54 mV), an estimate: SRAM currents from the abstract models | sign-off run on `meam_tile13` |
| scan chains shift every flop | RTL of 0e0c5c3: 4 chains, 22,884 flops, no mismatch (routed netlist, Icarus, 50 min) | `scan_shift` on `meam_tile13` |
| hand-off views and their checks | every view written; LEF check and Liberty check pass (1,174 arcs at each corner) | `make views` on `meam_tile13` (runs/views.rst) |
| mutants caught (sign-off bars) | 30 of 30 (28 by the main bench alone; the bar is 85%) and 20 of 20 in control logic. The draw of 8ae4439 left one survivor in the screening unit's square of y (29 of 30); the `screen_square` case now catches it (MEAM tile verification, section Mutants) | CI dry run of fc33fba; 29 of 30 on 8ae4439 |
| 90% of lines and branches covered | lines 100% and branches 100% (99.9% and 99.7% by the main bench alone, which binds at a release); 12 of 1,596 points left out with a written reason (10 of them branches for a second lane, which L = 1 never takes) | CI dry run of 89826ae (RTL of caa1027) |
| CI through global placement | passes: model, unit (control unit test at L = 3 as a listed miss), latency and reset tests, the picture script's test, bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan check (starting utilization 58.0% as a listed miss, DR-38) | `.ci/run` on a clean clone of 89826ae, empty HOME, EXIT 0 in 24 min 28 s beside the end of a global-route stage and the start of a detailed route at 15 threads (22 min 50 s on fc33fba beside a tree stage; 20 min 18 s on 63b8bb7, alone but for a tree stage in its first minutes) |

## Closed and open

The routed layout figures come from run `meam_tile13`: RTL of 0e0c5c3, the
global-route database of run `meam_tile11` (flow of 1e3a93e),
detailed-routed by the flow's own step, filled and taken to the final report
and the GDS without the ECO stage, then `signoff run` and the project's own
checks on that layout (runs/signoff.rst, runs/routing.rst). Its sign-off run
gave SIGNOFF FAIL: drc, lvs, rtl, power, IR, routing and the workload goal
pass, and setup (SS only), hold, slew and clocks do not. The RTL has changed
since in the lane (the unit vector's name, the radial top row), the screening
unit (sign copies) and the dispatch (ready and select logic, caa1027), each
with its reason in its commit, and synthesis keeps the enables of two
dispatch groups in multiplexers (c3469b6). Run `meam_tile19` rebuilds the
present RTL by make from an empty build folder: it has passed synthesis,
placement, the tree stage, global routing (figures above) and detailed
routing, clean after iteration 7 in 2 h 15 min at 15 threads. Its ECO stage,
final report and sign-off run had not run at this commit. Rows marked with 8ae4439 or
f4ced25 were measured on that commit, whose RTL the commits after it leave
unchanged (f4ced25 adds a test case, merged as 2f4c58b).

Closed: the specification with its arithmetic, beats, unit contracts and the
acceptance rule of the throughput change; the bit-exact reference model, the
schedule model and the test cases; the full-size RTL of every unit at L = 1,
with the workload at 99.42% of the rate; the main bench written from the
specification, the probe bench and the reset bench; the latency test; the
burst run with its fetch case; coverage and mutants (every mutant of both draws caught); constraints by mode with a reason for
every exception; synthesis that keeps every register of the RTL under its own
name; a DRC- and LVS-clean routed GDS of the present RTL's predecessor with no
global-route overflow (`meam_tile13`) and the full sign-off run on it; the
project's own checks on that layout; the hand-off views with their checks, the
integration notes' tables and the power report from that layout; the layout
picture; CI. The cell count is closed as DR-24 (planned size corrected). The
IR analysis is fed where the chip's M8 straps cross the M7 pins.

Open:

- Clock tree. Every global route of the flow weighs layer resistance
  (8a29996), so that leaf clock nets no longer go round the density banks on
  M2 and M3. In `meam_tile19` the tree stage balanced the tree on its own
  global route: register arrivals 575.7 to 673.5 ps at SS, no clock pin over
  60 ps. It has not been extracted, so the routed clock-pin slew and
  port-register skew stay open (runs/clock_tree.rst).
- Timing at layout. The tree stage repairs on the placement estimate and the
  global-route stage on its own route. In `meam_tile19` the first took 15
  minutes (setup -154.9 to -1.1 ps, hold -84.4 to +0.7 ps, 9,274 hold
  buffers, about half of them at SRAM inputs) and the global-route stage 58
  minutes in all, leaving setup at -2.5 ps (2 endpoints in the lane, TNS
  -0.004 ns) and hold met with no overflow. The west port's miss into
  `u_dispatch.pair_ready` (-23.9 ps in `meam_tile18`) is gone with the
  dispatch restructure of caa1027. 17 pins of the lane's reset net stay over
  the slew limit at global route (343 ps against 320). Detailed-routed and
  extracted, setup reads -42.9 ps (83 endpoints) and hold -5.7 ps, with one
  pin over the slew limit; the register clock arrivals are 550.5 to 655.7 ps
  (5th to 95th percentile 557.7 to 603.9), 18 to 25 ps earlier than on the
  global-route parasitics that the tree was balanced on and with a spread
  5.4 ps wider, so the routed tree is the tree that was balanced. The
  figures given at 0f510ec (setup +55.0 ps, hold -117.0 ps, arrivals 355.5 to
  518.8 ps) came from a scratch session that timed the layout without its
  wire parasitics, and are withdrawn (runs/routing.rst). The ECO stage's
  first run on this layout stopped with millions of router violations,
  since it extracted in the session that then routed; it extracts in a
  session of its own since d8ebc76. The ECO stage has repaired a routed
  layout once (`meam_tile13`: setup -152.0 to -71.9 ps, hold to +5.0 ps) but
  its detailed route was killed for memory with a tree stage beside it; it
  now writes its repaired database before routing (6019dd6) and has not yet
  run to its end.
- Run time and memory. A rebuild to the GDS takes longer than one working
  stretch on this machine: synthesis to placement 49 minutes, the tree stage
  1 h 9 min, global routing 58 minutes and detailed routing 2 h 15 min at 15
  threads (`meam_tile19`), the ECO stage about two hours (an estimate, since it has
  not run to its end) and sign-off 78 minutes. The detailed route of
  `meam_tile18` held 46 to 48 GB resident with up to 16 GB in swap, more than
  the 64 GB of memory and swap that the Makefile then asked for, and a second
  swap file was added by hand during the run; the Makefile now asks for 80 GB. No `make signoff` from a clean build
  has run.
- Starting utilization 58.0% against 52% at the frozen outline (DR-38), a
  listed miss of the floorplan check.
- The dispatch serves L = 1 only; the control unit test at L = 3 stays in as
  a listed miss.
- Stage balance: s2, s11, s16 and s17 cannot take work at their fixed offsets
  and stay over 150 ps; s1, s7 and the fanout change await a routed layout.
- `runs/signoff.csv` still holds the figures of `meam_tile4`, since no recorded
  sign-off run has been made since (the record check fails until one is).

The design is one flat block, so the flat timing across a hierarchy that the
requirements ask of partitioned designs does not apply. The design is not
signed off: `signoff run` has not given SIGNOFF PASS.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; required),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. `.ci/run` checks for them
and installs the few Debian packages it needs.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, unit tests, latency test, the picture script's test, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make test` | the tests without the flow |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage; a stage reruns only when the digest of its inputs changes |
| `make early`, `make check-floorplan` | constraint and tap checks, and the floorplan and scan-target check, on the placed database |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree with its repair; global routing with electrical, setup and hold repair; detailed routing, fill and the ECO stage on the routed database (`flow/eco.tcl`); the final report and the GDS |
| `make signoff` | rebuilds to the GDS, then runs `signoff run` in full, the netlist activity, the project's own checks on the routed layout, `make views`, `make integration` and `make power`; each leaves its report even when another fails |
| `make views` | the hand-off views in `build/meam_tile/views`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode, then the LEF and Liberty checks (reads sign-off's extraction; MEAM tile integration notes, section Views) |
| `make activity` | the netlist simulations whose dumps the idle-power check reads |
| `make integration`, `make power` | the pin table, clock latency and port-register skew at each corner, and the idle and full-load power at TT and SS, from an existing final layout, for the integration notes |
| `make picture` | `runs/layout.png` from an existing final layout: cells coloured by unit, macros named, a legend, a scale bar and the die size, with the run named by `RUN` in its caption |

Build output goes to `build/`. Flow runs use eight threads (`NUM_CORES=8`),
global routing twelve (`ROUTE_CORES=12`), and the detailed route and the ECO
stage, which run alone, fifteen (`DRT_CORES=15`), since results repeat
exactly only at a fixed thread count. `make signoff` needs about 60 GB
of memory and swap for the router alone: it held 45 to 49 GB once the design
was routed (runs/routing.rst, Router memory), and in `meam_tile18` 48.5 GB
resident with 60.1 GB in all, so nothing else should run beside
it. Before each routing step the Makefile runs
`scripts/memory.sh`, which adds a swap file under `build/` where memory and
swap together are under 80 GB (`ROUTE_MEMORY_GB`), and stops with the reason
where it cannot (it needs root and the swap size plus 10 GB free on disk).
One rebuild with its sign-off writes about 8 GB under `build/`. By the stage
times of `meam_tile11` to `meam_tile16` it takes ten hours or more on 15 cores
(the tree stage one to three hours, global routing one to four, detailed
routing three, the ECO stage about two, sign-off 78 minutes), an estimate,
since the ECO stage has not yet run to its end. The ECO stage's detailed route needs as
much memory as the full route.
`make signoff` writes its figures to `runs/signoff.csv` (`--record`).
