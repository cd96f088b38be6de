# MEAM tile

`meam_tile` computes the angular partial densities, embedding terms and angular
forces of one interaction tile of an alloy molecular-dynamics chip. It is one
flat block on ASAP7 at 1.125 GHz (889 ps), with ten SRAM macros, placed 32
times on the die. Pairs and triplets arrive from the neighbor-list engine on
the west edge, forces leave east toward the reduction ring, and an AHB-Lite
slave on the fabric clock loads the tables and runs the control.

![routed layout](runs/layout_routed.png)

Routed layout of run `meam_tile4` (RTL b16cde2, flow of commit 12b2158), from the flow's final report, scaled down: the ten SRAM macros (pale), standard-cell area and routing on M2 to M7. The placed picture of an earlier run with cells coloured by unit is `runs/layout_placed.png`.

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
| results bit-exact against the reference model | all runs of the main bench, the probe bench and the reset bench pass, on the RTL and on the routed netlist | sign-off run on `meam_tile4` (bench, gatesim), 12b2158 |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28 | `tests/latency/run`, this commit |
| L pairs every 4 cycles (pass rate at least 99%) | 99.42% at L = 1 in the lowest pass (99.42% to 99.71%) | bench workload run of `signoff run --only design,bench,coverage,mutants`, this commit |
| about 136,000 to 140,000 cells at L = 1 (planned size corrected from 50,000 for the force kernel's products, DR-24; ceiling 280,000) | 157,333 cells synthesized at L = 1 with the throughput change (size check 1.572e+05, buffers and ties aside), above the planned size and the review's estimate of 148,000 | `make synth` and `signoff run --only rtl,size` on its netlist, 62d8dc6, before the dispatch's payload rework (open, DR-38) |
| 1.5:1 outline at 52% starting utilization | die 283.348 x 190.241 um (53,904 um2), 52.1% from synthesis | runs `meam_tile3` (set) and `meam_tile4` (utilization check), runs/placement.rst |
| routing on M1 to M7 without overflow, DRC-clean | global route: no overflow; detailed route: 0 violations after nine iterations; sign-off drc and lvs pass | `meam_tile4`, 12b2158, runs/routing.rst |
| setup and hold met at SS, TT and FF (layout) | extracted: setup -1,101 ps at SS (2,098 endpoints), -669 at TT, -428 at FF; hold -251 ps at SS (1,466 endpoints) | sign-off run on `meam_tile4`, 12b2158, runs/signoff.rst (open) |
| clock-pin slew within the sign-off's 60 ps; port registers within 5% of the period | slew up to 1,036 ps at TT (168 pins over); port-register skew 193 ps at SS (180 of 476) | sign-off run on `meam_tile4` (open) |
| slew and capacitance within Liberty | 3,725 pins over the slew limit at SS, 89 over capacitance | sign-off run on `meam_tile4` (open) |
| each lane stage under 150 ps of slack after routing | s4 to s15 within; s1 (579), s2 (292), s16 (669), s17 (409) over | `scripts/checks/run.py stage_slack` on `meam_tile4` (open) |
| no datapath register drives more than 16 sinks after routing | 601 of 12,112 over, worst 24 (screening unit) | `fanout` check on `meam_tile4` (open) |
| SLVT at most 25% of cells | 0.8% | `slvt_share` on `meam_tile4` |
| idle standard-cell power at most 15% of full load | 6.7% at TT (2.82 of 42.17 mW), every pin annotated; SRAM power an estimate | `make activity` and `idle_power` on `meam_tile4` |
| static IR drop within 3% per rail | VDD 0.68% (4.73 mV), VSS 0.63% (4.44 mV), an estimate: SRAM currents from the abstract models | sign-off run on `meam_tile4` |
| scan chains shift every flop | 4 chains, 18,184 flops, no mismatch (routed netlist, Icarus, 32 min) | `scan_shift` on `meam_tile4` |
| mutants caught (sign-off bars) | 30 of 30 and 20 of 20 in control logic | sign-off run on `meam_tile4` |
| 90% of lines and branches covered | lines 99.85%, branches 99.77% | sign-off run on `meam_tile4` |
| CI through global placement | passes: model, unit, latency and reset tests, bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan check | `.ci/run` on a clean clone of 12b2158 with the east-stage RTL change applied, empty HOME, 40 min on three cores |

## Closed and open

Figures above come from run `meam_tile4`: RTL b16cde2 and the flow of commit
12b2158, rebuilt from synthesis to the GDS by the Makefile, then
`signoff run signoff/meam_tile.toml --record -j 10` and the own checks on that
layout (runs/signoff.rst). The commits after 12b2158 change only records,
the README, the pending list, the RTL change below and the synthesis script,
which now keeps every register of the RTL under its own name (Sign-off runs,
RTL comparison: 138,207 cells against 136,209, not yet through the layout).

Closed: the specification with its arithmetic, beats and unit contracts; the
bit-exact reference model and test cases; the full-size RTL of every unit at
L = 1; the main bench written from the specification, the probe bench (root
gates stop when idle, the radial macro only for real accesses) and the reset
bench; the latency test; coverage of lines and branches in CI; constraints by
mode with a reason for every exception; the flow with the project's own
synthesis, floorplan, macro, pin, power-grid, scan, fanout-tree,
placement-repair and clock-tree scripts, to a DRC-clean routed GDS with no
global-route overflow; the full sign-off run on that GDS in both modes and at
every corner; the project's own checks on the routed layout (scan shift,
SLVT share, utilization, idle power 6.7%, clock-pin slew, stage slack, fanout;
the four-state reset simulation and latency on the RTL); CI.

RTL freeze: the RTL was frozen at commit b16cde2, and the outline with it
(die 283.348 x 190.241 um, 53,904 um2, from run `meam_tile3`; Plan, section
RTL freeze). Since then an RTL change needs a reason from a report, a review
or a failing test. The first change since, in the east output stage
(`force_ready` now reaches only registers beside its pin), has its reason in
the clock-tree report of `meam_tile4` (runs/clock_tree.rst: all 47 setup
misses after the tree started at `force_ready`); it has passed the bench,
coverage, mutants, latency and unit tests and CI, and has not yet been
through the layout. The second balances the lane stages and copies the
datapath registers that drove more than 16 sinks, with its reason in the stage
and fanout checks on `meam_tile4` (run record Lane stage balance and register
copies); it has passed the unit, latency and reset tests, the bench, coverage
and mutants (29 of 30 and 20 of 20), and has not yet been through the layout.
The third is the throughput design of design review DR-25, with the review's
findings DR-27 to DR-41 (MEAM tile design review), which lifts the workload
pass rate from 92.93% to 99.42%. On this commit it passes the bench, coverage
and mutants (29 of 30 and 20 of 20), the latency test (24 and 28 cycles), the
model and the lane, screening, peripheral and reset tests, and the control
unit test at L = 1 and 2. The control unit test fails at L = 3, since the
dispatch serves L = 1 only and the atom-change rule for more lanes is not
built. The dispatch misses the clock by 1,675 ps unplaced (6,319 ps before
its displacements were kept apart from its control terms), and the change
has not been through the layout.

Open, each with its figure in `signoff/pending`: setup and hold on the routed
layout (no repair after global routing; hold mostly on scan links and SRAM
inputs), clock-pin slew and port-register skew of the routed tree, slew and
capacitance, the formal comparison of the layout with the RTL (synthesis now
keeps every register under its RTL name and its netlist passes, but the layout
is not yet rebuilt), the stage balance and fanout limits, the timing of the
lane dispatch of the throughput change (-1,675 ps unplaced, design review
DR-37) and the cell count
(about 2.7 times the plan, DR-24). The design is one flat block, so the flat
timing across a hierarchy that the requirements ask of partitioned designs
does not apply.

The design is not signed off: `signoff run` has not given SIGNOFF PASS.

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
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree with its repair; global routing with electrical, setup and hold repair; detailed routing, fill and the ECO stage on the routed database (`flow/eco.tcl`); the final report and the GDS |
| `make signoff` | rebuilds to the GDS, then runs `signoff run` in full, the netlist activity and the project's own checks on the routed layout; each leaves its report even when another fails |
| `make activity` | the netlist simulations whose dumps the idle-power check reads |

Build output goes to `build/`. Flow runs use eight threads (`NUM_CORES=8`)
and global and detailed routing twelve (`ROUTE_CORES=12`), since results
repeat exactly only at a fixed thread count. `make signoff` needs about 50 GB
of memory: the detailed router holds 45 to 49 GB once the design is routed
(runs/routing.rst, Router memory). Before each routing step the Makefile runs
`scripts/memory.sh`, which adds a swap file under `build/` where memory and
swap together are under 56 GB (`ROUTE_MEMORY_GB`), and stops with the reason
where it cannot (it needs root and the swap size plus 10 GB free on disk).
One rebuild with its sign-off writes about 8 GB under `build/`. By the stage
times of meam_tile4 and the trials since, it takes about seven hours on 15
cores, most of it in detailed routing and the ECO stage (an estimate: the ECO
stage has not yet run to its end).
`make signoff` writes its figures to `runs/signoff.csv` (`--record`).
