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
| results bit-exact against the reference model | all ten testbench runs pass; the four cases also at L = 2 and 3 | `signoff run --only design,bench` PASS, e329283 |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28 | `tests/latency/run`, e329283 |
| L pairs every 4 cycles (pass rate at least 99%) | 92.93% at L = 1 | bench workload run, e329283 (open, DR-25) |
| about 50,000 cells | 136,216 synthesized at L = 1 (first synthesis 147,978; L = 2 gave 300,323) | placement run `meam_tile3`, b16cde2; runs/first_synthesis.rst (open, DR-24) |
| 1.5:1 outline at 52% starting utilization | die 283.3 x 190.2 um (53,904 um2), 52% from synthesis, 57% placed | placement run `meam_tile3`, b16cde2, runs/placement.rst |
| setup and hold met at SS with 5% OCV, hold also at FF | placed at SS with ideal clocks, after the flow's placement repair: WNS -2.5 ps, TNS -6.5 ps (aim for placement: about -45 ps); after the clock tree, routing and at FF: see the full run below | placement run `meam_tile3`, RTL of b16cde2, runs/placement.rst |
| each lane stage under 150 ps of slack after routing | not routed; the lane alone after placement has stages from 0 to +366 ps | runs/placement.rst (open) |
| no datapath register drives more than 16 sinks after routing | not routed; not measured | (open) |
| SLVT at most 25% of cells | synthesis maps no SLVT; repair not run on the tile | (open) |
| idle standard-cell power at most 15% of full load | not measured | (open) |
| static IR drop within 3% per rail | not measured | (open) |
| mutants caught (sign-off bars) | passed: 27 of 30 and 18 of 20 in control logic, five survivors listed in the review notes | `signoff run --only mutants` on each unit change of 8ee1ac3, bd8856f and 1b00de3 |
| 90% of lines and branches covered | lines 99.85%, branches 99.77% (the main bench alone 99.6% and 99.4%) | `signoff run --only coverage`, f3c765c |
| CI through global placement | passes in 27 min: model, unit, latency and reset tests, bench and mutants, 139,841 synthesized cells, core 280.4 x 186.8 um at 51.7% (55.0% after global placement), `signoff --early` PASS on sdc, constrained, exceptions and taps, floorplan check passed | `.ci/run` on a clean clone with an empty HOME, b14fdb4 |

## Closed and open

Closed: the specification with its arithmetic, beats and unit contracts; the
bit-exact reference model and test cases; the full-size RTL of every unit, at
L = 1 chosen from the first synthesis; the testbench, written from the
specification, with ten runs that all pass; the latency test; the constraints
by mode with a reason for every exception; the flow through detailed placement
with the project's own synthesis, floorplan, macro, pin, power-grid and scan
scripts; `signoff run --early` and the floorplan check on the placed database;
CI; coverage of lines and branches (99.85% and 99.77%, in CI); placed timing
at SS within 2.5 ps of the period (runs/placement.rst).

Open: the workload pass rate (92.93% against 99%); the cell
count (about three times the plan, because the force kernel needs about 100
products per pair); clock tree, routing and the full sign-off run;
the own checks that need a routed layout or netlist activity (stage slack,
fanout, SLVT share, idle power, scan shift). The four-state reset simulation
(Icarus) runs in `make test` and finds no unknown control output. The design is one flat block, so the
flat timing across a hierarchy that the requirements ask of partitioned
designs does not apply.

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
| `make signoff` | for now stops after placement and its checks; the clock tree, routing and the full sign-off run are not in the flow yet |

Build output goes to `build/`. Flow runs use eight threads (`NUM_CORES=8`),
since results repeat exactly only at a fixed thread count.
