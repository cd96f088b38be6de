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
| results bit-exact against the reference model | all runs of the main bench, the probe bench and the reset bench pass on the RTL; on the routed netlist of the earlier RTL too | `signoff run --only design,bench,coverage,mutants`, this commit; gatesim on `meam_tile4`, 12b2158 |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28; a lone pair without triplets taken 1 cycle after it is offered (density pass) and 5 (force pass) | `tests/latency/run`, this commit |
| L pairs every 4 cycles (pass rate at least 99%) | 99.42% at L = 1 in the lowest pass (99.42% to 99.71%) | bench workload run of `signoff run --only design,bench,coverage,mutants`, this commit |
| about 136,000 to 140,000 cells at L = 1 (planned size corrected from 50,000 for the force kernel's products, DR-24; ceiling 280,000) | 157,561 cells synthesized with the throughput change (DR-25), the dispatch reworks, the queue slots and the screening registers loaded in every cycle, above the corrected size and the review's estimate of 148,000 | synthesis of run `meam_tile11`, RTL of 0e0c5c3 (open, DR-38) |
| 1.5:1 outline at 52% starting utilization | die 283.348 x 190.241 um (53,904 um2), set at 52% by `meam_tile3` and frozen; with the throughput change 57.9% from synthesis, a listed miss of the floorplan check (DR-38) | `meam_tile3`; floorplan check in the CI dry run of cfb8c71 |
| routing on M1 to M7 without overflow, DRC-clean | present RTL: global route no overflow (33.0%), detailed route 0 violations after its twelfth iteration (2 h 48 min, 1.37 m of wire, 2.08 million vias), sign-off routing, drc and lvs pass | `meam_tile13` (global route of `meam_tile11`, RTL of 0e0c5c3, flow of 1e3a93e; no ECO stage), runs/routing.rst |
| setup and hold met at SS, TT and FF (layout) | extracted, present RTL, routed without the ECO stage: setup -152 ps at SS (920 endpoints, TNS -32.9 ns, `u_radial.u_ram.rdata` to the lane's `s7_i_sum`), met at TT and FF; hold -17.2 ps at SS (6 endpoints), -13.8 at TT (8), -22.7 at FF (74, `u_cubic`), the same in shift mode. Old RTL (`meam_tile4`): setup -1,101 ps at SS, hold -251 ps. The tree balanced on its own global route (e41f0b8, `meam_tile14`, estimate): setup -73.7 ps after the tree stage's repair; its hold repair was stopped | sign-off run on `meam_tile13` (runs/signoff.rst); `meam_tile4`, 12b2158; `meam_tile14`, runs/clock_tree.rst (open) |
| clock-pin slew within the sign-off's 60 ps; port registers within 5% of the period | present RTL, routed: clock-pin slew 140.4 ps at TT (46 of 22,884 pins, the lane's `u_scale.entry` registers); port-register skew 81.2 ps at SS, 65.4 at TT, 57.0 at FF against 44.45 (607, 524 and 107 of 785 port registers over). Old RTL: slew up to 1,036 ps at TT, skew 193 ps at SS | sign-off run on `meam_tile13`; `meam_tile4` (open) |
| slew and capacitance within Liberty | present RTL: 904 pins over the slew limit at SS (worst 557 ps), 125 at TT, 111 at FF; capacitance within the limit at every corner | sign-off run on `meam_tile13` (open) |
| each lane stage under 150 ps of slack after routing | present RTL, extracted at SS: s3 to s10 and s12 to s15 within; s1 (580 ps, 17 registers), s2 (331), s11 (224), s16 (387), s17 (643, 2 registers) over | `scripts/checks/run.py stage_slack` on `meam_tile13` (open) |
| no datapath register drives more than 16 sinks after routing | present RTL: 3 of 16,058 over, worst 19 (`u_screen.p1_scaled[15]`, `[31]`; 17 on `[47]`) | `fanout` check on `meam_tile13` (open) |
| SLVT at most 25% of cells | 1.9% (3,593 of 189,228) | `slvt_share` on `meam_tile13` |
| idle standard-cell power at most 15% of full load | 9.5% at TT (4.73 of 49.68 mW), every pin annotated; SRAM power an estimate (21.67 mW at full load) | `make activity` and `idle_power` on `meam_tile13`; `make power` (doc/integration_power.inc) |
| static IR drop within 3% per rail | fed at the chip's M8 crossings (MEAM tile integration notes, Power feed): VDD 0.86% (6.00 mV), VSS 0.79% (5.54 mV), an estimate: SRAM currents from the abstract models | sign-off run on `meam_tile13` |
| scan chains shift every flop | present RTL: 4 chains, 22,884 flops, no mismatch (routed netlist, Icarus, 50 min) | `scan_shift` on `meam_tile13` |
| mutants caught (sign-off bars) | 30 of 30 and 20 of 20 in control logic (28 of the 30 by the main bench alone); the dispatch's queue-head mutant is caught by the fetch case's screening bound | `signoff run --only design,bench,coverage,mutants`, this commit |
| 90% of lines and branches covered | lines 99.8%, branches 99.2% by the main bench alone; 2 of 1,624 points left out with a written reason; the five uncovered branches are lane compares of the dispatch that cannot fail at L = 1 | `signoff run --only design,bench,coverage,mutants`, this commit |
| CI through global placement | passes: model, unit (control unit test at L = 3 as a listed miss), latency and reset tests, the picture script's test, bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan check (starting utilization 57.9% as a listed miss, DR-38); each test is a make target of its own, run four at a time beside the flow, and the two checks on the placed database run side by side | `.ci/run` on a clean clone of 8a8681d, empty HOME, 23 min 23 s beside a sign-off run and a scan simulation; on cfb8c71 18 min 33 s beside two global-route runs and a scratch routing session (21 min 25 s on 34a14a6; 27 min 23 s on b26812f with the tests one after another) |

## Closed and open

The routed layout figures of the present RTL (0e0c5c3, screening registers
loaded in every cycle) come from run `meam_tile13`: the global-route database
of run `meam_tile11` (flow of 1e3a93e: early tree leaves delayed, port
budgets read on each stage's own parasitics), detailed-routed by the flow's
own step, filled and taken to the final report and the GDS without the ECO
stage, then `signoff run signoff/meam_tile.toml -D results=... -j 10` and the
project's own checks on that layout (runs/signoff.rst, runs/routing.rst). It
was routed although its global-route stage had ended at -149.4 ps setup,
far from the 20 ps from which detailed routing should start, to measure
every class on a layout of the present RTL: drc, lvs, rtl, power, IR and
the idle share pass there, and routing and the workload goal too; setup (SS
only), hold, slew and clocks do not (SIGNOFF FAIL as run, with the rtl
check's stale pending row and the unrecorded figures the other two fails;
runs/signoff.rst). Figures of the old RTL come from run `meam_tile4` (RTL b16cde2, flow of
12b2158). Run `meam_tile14` tried the tree stage of e41f0b8, which balances
the tree on its own global route (runs/clock_tree.rst). Rows marked "this
commit" were measured on this commit (the bench, coverage and mutants on the
RTL of 0e0c5c3, which the commits after it leave unchanged).

Closed: the specification with its arithmetic, beats, unit contracts and the
acceptance rule of the throughput change; the bit-exact reference model, the
schedule model and the test cases; the full-size RTL of every unit at L = 1,
with the workload at 99.42% of the rate; the main bench written from the
specification, the probe bench and the reset bench; the latency test; the
burst run with its fetch case; coverage and mutants (every mutant of both
draws caught); constraints by mode with a reason for every exception;
synthesis that keeps every register of the RTL under its own name (sign-off's
rtl check proves all registers and macro inputs on the synthesized netlist);
the flow to a DRC-clean routed GDS with no global-route overflow (run
`meam_tile4`); the full sign-off run on that GDS; the project's own checks on
the routed layout; CI. The cell count is closed as DR-24 (planned size
corrected). The IR analysis is fed where the chip's M8 straps cross the M7
pins, as the plan states. Written and tried on the routed layout of
`meam_tile4`: the hand-off views with their LEF and Liberty checks, the
integration notes' tables and the power report (`make views`, `make
integration`, `make power`), and the layout picture (`make picture`).

RTL freeze: the RTL was frozen at commit b16cde2, and the outline with it
(die 283.348 x 190.241 um, 53,904 um2, run `meam_tile3`; Plan, section RTL
freeze). Each change since has its reason in its commit: the east output
stage (`force_ready` only beside its pin, from the clock-tree report of
`meam_tile4`), the lane stage balance and register copies (stage and fanout
checks of `meam_tile4`), the throughput change (DR-25 and its review, DR-27 to
DR-41), the dispatch timing (unit synthesis, DR-37) and the queue slots (the
gate enables of `meam_tile7`). None of them has been detailed-routed.

Open:

- The tree at global route. A tree balanced on the placement estimate moved
  at global route (`meam_tile11`: register arrivals 639 to 905 ps, 5th to
  95th percentile at SS, against 618 to 663 on the estimate), because pin
  access sends the tree's nets round the density banks (`clk_commit`: 7.5 fF
  on the estimate, 29.7 fF and 164 um of wire at global route). Since
  e41f0b8 the tree stage runs pin access and a global route itself, sizes
  the clock drivers and balances the tree on those parasitics: `meam_tile14`
  read 611 to 680 ps there, and 615 to 736 ps (largest 867) on a fresh
  global route of the balanced database, so the spread that the global-route
  stage starts from is about half, but the clock nets' routes round the banks
  change from one global route to the next (the median moved by 59 ps, and 23
  nets had more than 100 ps of slew at SS on the fresh route). The stage's
  timing repair now runs on global-route parasitics: setup from -465.9 to
  -73.7 ps (189 endpoints) in 44 minutes, then hold from 3,440 endpoints at
  -117.2 ps, 2.7 s a step: stopped after 37 minutes at -86.3 ps (2,157 hold
  buffers). Next: keep tree buffers and nets
  out of the bank channels, or off the banks, so that their routes are stable
  (runs/clock_tree.rst).
- Setup at the west port: `pair_data` to the dispatch's `pair_ready`
  registers is the worst path after global routing's setup repair (-149.4 ps
  in `meam_tile11`, -121.8 ps in `meam_tile12`, -73.7 ps after the tree
  stage of `meam_tile14`, where the 5% derates on about 630 ps of insertion
  cost some 60 ps). Input buffers
  now stand beside their pins, which took the placement repair of
  `meam_tile12` to +0.03 ps.
- Hold buffers: the tree's hold repair inserted 8,089 buffers in
  `meam_tile11` and 2,829 in `meam_tile12` (2,780 in `meam_tile10`).
- Starting utilization 57.9% against 52% at the frozen outline (DR-38), a
  listed miss of the floorplan check.
- The dispatch serves L = 1 only; the control unit test at L = 3 stays in as
  a listed miss.
- Layout, each with its figure of `meam_tile13` in `signoff/pending`: setup
  at SS (-152 ps) and hold at every corner (-13.8 to -22.7 ps), slew (904
  pins at SS), clock-pin slew and port-register skew. The ECO stage on the
  routed database (extraction, port-register delay, repair, incremental
  routing with a DRT-1231 recovery, antenna repair) has still not run to its
  end: `meam_tile13` was finished without it. A rebuild to the GDS takes
  longer than one working stretch on this machine (global route 74 minutes to
  almost 4 hours, detailed routing 2 h 55 min in `meam_tile13`).
- The tree's spread: insertion at SS from 570 to 774 ps at the registers of
  `meam_tile11` against the plan's aim of about 200 ps of insertion; the
  5% derates then cost about 60 ps on each path between registers.
- Stage balance and fanout on the routed layout of `meam_tile13`: lane stages
  s1, s2, s11, s16 and s17 end with more than 150 ps of slack, and 3 datapath
  registers of the screening unit drive 17 to 19 sinks.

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

Build output goes to `build/`. Flow runs use eight threads (`NUM_CORES=8`)
and global and detailed routing twelve (`ROUTE_CORES=12`), since results
repeat exactly only at a fixed thread count. `make signoff` needs about 50 GB
of memory for the router alone: it holds 45 to 49 GB once the design is
routed (runs/routing.rst, Router memory), so nothing else should run beside
it. Before each routing step the Makefile runs
`scripts/memory.sh`, which adds a swap file under `build/` where memory and
swap together are under 64 GB (`ROUTE_MEMORY_GB`), and stops with the reason
where it cannot (it needs root and the swap size plus 10 GB free on disk).
One rebuild with its sign-off writes about 8 GB under `build/`. By the stage
times of meam_tile4 and the trials since, it takes about seven hours on 15
cores, most of it in detailed routing and the ECO stage (an estimate: the ECO
stage has not yet run to its end).
`make signoff` writes its figures to `runs/signoff.csv` (`--record`).
