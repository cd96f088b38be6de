# MEAM tile

`meam_tile` computes the angular partial densities, embedding terms and angular
forces of one interaction tile of an alloy molecular-dynamics chip. It is one
flat block on ASAP7 at 1.125 GHz (889 ps), with ten SRAM macros, placed 32
times on the die. Pairs and triplets arrive from the neighbor-list engine on
the west edge, forces leave east toward the reduction ring, and an AHB-Lite
slave on the fabric clock loads the tables and runs the control.

![placed layout](runs/layout_placed.png)

Global placement of commit b14fdb4 (CI run), drawn by `scripts/layout_picture.py`: macros dark grey, flops of the lane blue, screening orange, dispatch red, density commit green, per-atom unit purple, force bank teal; grey cells are combinational logic, whose unit names synthesis does not keep.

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
| results bit-exact against the reference model | all ten runs of the main bench and both runs of the reset bench pass; the saturation case reaches the rb clamp and both P_3 bounds | `signoff run --only design,bench,coverage` PASS, f3c765c |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28 | `tests/latency/run`, b16cde2 |
| L pairs every 4 cycles (pass rate at least 99%) | 92.93% at L = 1 | bench workload run, b16cde2 (open, DR-25) |
| about 50,000 cells | 136,216 synthesized at L = 1 (first synthesis 147,978; L = 2 gave 300,323) | placement run `meam_tile3`, b16cde2; runs/first_synthesis.rst (open, DR-24) |
| 1.5:1 outline at 52% starting utilization | die 283.348 x 190.241 um (53,904 um2), 52.1% from synthesis, 57% placed; now fixed in the flow | run `meam_tile3`, b16cde2, runs/placement.rst |
| setup met at SS with 5% OCV (placement) | ideal clocks, after the flow's placement repair: WNS -2.5 ps, TNS -6.5 ps | run `meam_tile3`, b16cde2, runs/placement.rst |
| setup and hold met at SS and FF (layout) | after the clock tree and its repair, placement parasitics: setup -181 ps (TNS -2.5 ns), hold -207 ps (TNS -10.9 ns); insertion 195 to 744 ps at SS | run `meam_tile3`, b16cde2, runs/clock_tree.rst (open) |
| clock-pin slew within the sign-off's 60 ps | 234 pins over 60 ps at SS, worst 215 ps | run `meam_tile3`, runs/clock_tree.rst (open) |
| each lane stage under 150 ps of slack after routing | after the clock tree (estimate): s4 to s15 within, s1, s2, s11, s16, s17 over | run `meam_tile3`, runs/clock_tree.rst (open) |
| no datapath register drives more than 16 sinks after routing | after the clock tree (estimate): 569 of 12,112 over, worst 24 | run `meam_tile3`, runs/clock_tree.rst (open) |
| SLVT at most 25% of cells | 0.8% after the clock tree and its repair | run `meam_tile3`, runs/clock_tree.rst |
| scan chains shift every flop | 4 chains, 18,184 flops, 128 bits each, no mismatch (netlist of the clock-tree database, Icarus) | run `meam_tile3`, runs/clock_tree.rst |
| routing on M1 to M7 without overflow | global route: no overflow, 1.45 m of wire, M2 47% | run `meam_tile3`, runs/routing.rst |
| idle standard-cell power at most 15% of full load | not measured: the activity harness runs, but its dump annotates 0.1% of pins | (open) |
| static IR drop within 3% per rail | not measured on a routed layout | (open) |
| mutants caught (sign-off bars) | passed: 27 of 30 and 18 of 20 in control logic, survivors listed in the review notes | `signoff run --only mutants` in CI dry run, b16cde2 |
| 90% of lines and branches covered | lines 99.85%, branches 99.77% (the main bench alone 99.6% and 99.4%) | `signoff run --only coverage`, f3c765c |
| CI through global placement | passes in 24.5 min: model, unit, latency and reset tests, bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan check | `.ci/run` on a clean clone with an empty HOME, b16cde2 |

## Closed and open

Closed: the specification with its arithmetic, beats and unit contracts; the
bit-exact reference model and test cases; the full-size RTL of every unit at
L = 1; the main bench written from the specification (ten runs) and a reset
bench (two runs); the latency test; coverage of lines and branches in CI;
constraints by mode with a reason for every exception; the flow with the
project's own synthesis, floorplan, macro, pin, power-grid, scan, fanout-tree,
placement-repair and clock-tree scripts; placed timing at SS within 2.5 ps of
the period; CI.

RTL freeze: the RTL is frozen at commit b16cde2, and the outline with it
(die 283.348 x 190.241 um, 53,904 um2, from run `meam_tile3`; Plan, section
RTL freeze). From then on an RTL change needs a reason from a report, a
review or a failing test.

Open: the clock tree (the root gates' enable paths, about 300 ps of spread on
the register tree, clock-pin slew, hold on scan links between branches; see
runs/clock_tree.rst); detailed routing and everything that follows it (fill,
GDS, the full sign-off run, the own checks on the routed layout; see
runs/routing.rst); idle power (activity not yet annotated); the workload pass
rate (92.93% against 99%, DR-25); the cell count (about 2.7 times the plan,
DR-24). The design is one flat block, so the flat timing across a hierarchy
that the requirements ask of partitioned designs does not apply.

The design is not signed off: `signoff run` has not given SIGNOFF PASS. Every
miss stands in `signoff/pending` with its figure.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; required),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. `.ci/run` checks for them
and installs the few Debian packages it needs.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, unit tests, latency test, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make test` | the tests without the flow |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage; a stage reruns only when the digest of its inputs changes |
| `make early`, `make check-floorplan` | constraint and tap checks, and the floorplan and scan-target check, on the placed database |
| `make cts`, `make route`, `make finish` | the clock tree with its repair, routing, fill, the final report and the GDS |
| `make signoff` | rebuilds to the GDS, then runs `signoff run` in full, the netlist activity and the project's own checks on the routed layout; each leaves its report even when another fails |
| `make activity` | the netlist simulations whose dumps the idle-power check reads |

Build output goes to `build/`. Flow runs use eight threads (`NUM_CORES=8`)
and the detailed router twelve (`ROUTE_CORES=12`), since results repeat
exactly only at a fixed thread count. The router needs about 46 GB at any
thread count; on a 48 GB machine give it swap and run nothing else beside it.
`make signoff` writes its figures to `runs/signoff.csv` (`--record`).
