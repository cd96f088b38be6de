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
| results bit-exact against the reference model | all runs of the main bench, the probe bench and the reset bench pass on the RTL; on the routed netlist of the earlier RTL too | `signoff run --only design,bench,coverage,mutants`, this commit; gatesim on `meam_tile4`, 12b2158 |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28; a lone pair without triplets taken 1 cycle after it is offered (density pass) and 5 (force pass) | `tests/latency/run`, this commit |
| L pairs every 4 cycles (pass rate at least 99%) | 99.42% at L = 1 in the lowest pass (99.42% to 99.71%) | bench workload run of `signoff run --only design,bench,coverage,mutants`, this commit |
| about 136,000 to 140,000 cells at L = 1 (planned size corrected from 50,000 for the force kernel's products, DR-24; ceiling 280,000) | 157,561 cells synthesized with the throughput change (DR-25), the dispatch reworks, the queue slots and the screening registers loaded in every cycle, above the corrected size and the review's estimate of 148,000 | synthesis of run `meam_tile11`, RTL of 0e0c5c3 (open, DR-38) |
| 1.5:1 outline at 52% starting utilization | die 283.348 x 190.241 um (53,904 um2), set at 52% by `meam_tile3` and frozen; with the throughput change 57.9% from synthesis, a listed miss of the floorplan check (DR-38) | `meam_tile3`; floorplan check in the CI dry run of cfb8c71 |
| routing on M1 to M7 without overflow, DRC-clean | old RTL: global route no overflow; detailed route 0 violations after nine iterations; sign-off drc and lvs pass. RTL of 7a28690: global route no overflow (30.3%), and none in the incremental routes after the electrical and timing repairs, with the bank row's south edge kept free of cells; not detailed-routed | `meam_tile4`, 12b2158; `meam_tile10`, RTL of 7a28690, flow of b26812f, runs/routing.rst (open) |
| setup and hold met at SS, TT and FF (layout) | extracted, old RTL: setup -1,101 ps at SS (2,098 endpoints), -669 at TT, -428 at FF; hold -251 ps at SS (1,466 endpoints). RTL of 7a28690, after the global-route stage and its repair (estimate): setup -112.1 ps at SS, TNS -10.0 ns, 423 endpoints (the screening unit's gate enable from the triplet port), hold -0.16 ps at one endpoint. This RTL (screening registers loaded in every cycle): after the tree and its repair (placement estimate) setup -15.0 ps, TNS -0.17 ns, hold met; at global route before repair -384.2 ps, TNS -84.4 ns, 2,427 hold endpoints, since the tree's arrivals move by up to 385 ps there (commit unit's subtrees among the density banks) | sign-off run on `meam_tile4`, 12b2158, runs/signoff.rst; `meam_tile10`, RTL of 7a28690, flow of b26812f; `meam_tile12`, RTL of 0e0c5c3, flow of 4585f33; runs/clock_tree.rst and runs/routing.rst (open) |
| clock-pin slew within the sign-off's 60 ps; port registers within 5% of the period | routed, old RTL: slew up to 1,036 ps at TT (168 pins over); port-register skew 193 ps at SS (180 of 476). This RTL after the tree (placement estimate): clock-pin slew at most 60.7 ps at SS (one SRAM clock pin) and 46.2 ps at FF; 24 port registers more than 15 ps before the clock's mean got delay buffers, 37 stand more than 15 ps after it (235 in `meam_tile10`); on the global-route parasitics of the RTL before, 17 clock pins over 60 ps at SS (worst 106 ps) with the bank row's south edge kept free, against 24 (256 ps) without | sign-off run on `meam_tile4`; trees of `meam_tile10` and `meam_tile11`, runs/clock_tree.rst and runs/routing.rst (open) |
| slew and capacitance within Liberty | 3,725 pins over the slew limit at SS, 89 over capacitance | sign-off run on `meam_tile4` (open) |
| each lane stage under 150 ps of slack after routing | s4 to s15 within; s1 (579), s2 (292), s16 (669), s17 (409) over | `scripts/checks/run.py stage_slack` on `meam_tile4` (open) |
| no datapath register drives more than 16 sinks after routing | 601 of 12,112 over, worst 24 (screening unit) | `fanout` check on `meam_tile4` (open) |
| SLVT at most 25% of cells | 0.8% | `slvt_share` on `meam_tile4` |
| idle standard-cell power at most 15% of full load | 6.7% at TT (2.82 of 42.17 mW), every pin annotated; SRAM power an estimate | `make activity` and `idle_power` on `meam_tile4` |
| static IR drop within 3% per rail | fed at the chip's M8 crossings every 20 um (MEAM tile integration notes, Power feed): VDD 0.87% (6.10 mV), VSS 0.79% (5.55 mV), an estimate: SRAM currents from the abstract models | `signoff run --only power,ir` on the layout of `meam_tile4` with this commit's feed points |
| scan chains shift every flop | 4 chains, 18,184 flops, no mismatch (routed netlist, Icarus, 32 min) | `scan_shift` on `meam_tile4` |
| mutants caught (sign-off bars) | 30 of 30 and 20 of 20 in control logic (28 of the 30 by the main bench alone); the dispatch's queue-head mutant is caught by the fetch case's screening bound | `signoff run --only design,bench,coverage,mutants`, this commit |
| 90% of lines and branches covered | lines 99.8%, branches 99.2% by the main bench alone; 2 of 1,624 points left out with a written reason; the five uncovered branches are lane compares of the dispatch that cannot fail at L = 1 | `signoff run --only design,bench,coverage,mutants`, this commit |
| CI through global placement | passes: model, unit (control unit test at L = 3 as a listed miss), latency and reset tests, the picture script's test, bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan check (starting utilization 57.9% as a listed miss, DR-38); each test is a make target of its own, run four at a time beside the flow, and the two checks on the placed database run side by side | `.ci/run` on a clean clone of cfb8c71, empty HOME, 18 min 33 s beside two global-route runs and a scratch routing session (21 min 25 s on 34a14a6; 27 min 23 s on b26812f with the tests one after another) |

## Closed and open

The routed layout figures above come from run `meam_tile4`: RTL b16cde2 and
the flow of commit 12b2158, rebuilt from synthesis to the GDS by the Makefile,
then `signoff run signoff/meam_tile.toml --record -j 10` and the own checks on
that layout (runs/signoff.rst). Run `meam_tile10` took the RTL of 7a28690
through the flow of b26812f to the end of the global-route stage with its
repair, without overflow. Runs `meam_tile11` and `meam_tile12` take the
present RTL (screening registers loaded in every cycle, 0e0c5c3) through the
flow of 1e3a93e (early tree leaves delayed, port budgets read on each stage's
own parasitics) and of 4585f33 (input buffers beside their pins): both met or
nearly met timing after the tree on the placement estimate and routed
globally without overflow, but on global-route parasitics the tree's
arrivals moved by up to 385 ps: `meam_tile11`'s global-route stage ended at
-149.4 ps setup (TNS -36.2 ns) and hold -40.2 ps on 20 endpoints, and
`meam_tile12`'s was stopped in its hold repair at this commit's landing
(runs/routing.rst). None of them has been
detailed-routed: setup at global route is far from the 20 ps that detailed
routing should start from. Rows marked "this commit" were measured on this
commit (the bench, coverage and mutants on the RTL of 0e0c5c3, which the
commits after it leave unchanged).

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

- The tree at global route. On the placement estimate the tree of
  `meam_tile12` ends its repair at -15.0 ps, but on global-route parasitics
  its registers' arrivals move by +7 to +385 ps (median +60 ps; +11 to +131
  ps in `meam_tile10`), latest below the commit unit's gated subtrees, whose
  buffers stand in the channels between the density banks and on both sides
  of the first bank. Clock nets kept on M5 to M7 left the spread almost as it
  was (scratch session). The cause found on one of the latest registers: the
  commit unit's root gate (an `ICGx1`) and two tree buffers drive nets that
  cross a density bank, which carry 7 to 11 fF on the tree's estimate and 27
  to 30 fF on global-route parasitics (gate output slew 49 to 199 ps, the
  register 159 ps later at FF). The tree stage now counts such nets in its
  report (264 in `meam_tile11`, 112 in `meam_tile10`) but does not yet keep
  them off the banks; until it does, hold and setup repair at global route
  work against a different tree than the one the tree stage balanced
  (runs/routing.rst).
- Setup at the west port: `pair_data` to the dispatch's `pair_ready`
  registers is the worst path after global routing's setup repair (-149.4 ps
  in `meam_tile11`, -121.8 ps in `meam_tile12`). Input buffers
  now stand beside their pins, which took the placement repair of
  `meam_tile12` to +0.03 ps.
- Hold buffers: the tree's hold repair inserted 8,089 buffers in
  `meam_tile11` and 2,829 in `meam_tile12` (2,780 in `meam_tile10`).
- Starting utilization 57.9% against 52% at the frozen outline (DR-38), a
  listed miss of the floorplan check.
- The dispatch serves L = 1 only; the control unit test at L = 3 stays in as
  a listed miss.
- Layout, each with its figure of `meam_tile4` in `signoff/pending`: setup and
  hold, clock-pin slew and port-register skew, slew and capacitance, and the
  rtl comparison on that layout. Since that run the flow buffers every macro
  clock pin and the registers far from their tree buffer, balances the tree's
  delay chains against the clock's mean, delays early tree leaves and early
  port registers, reads the port budgets on each stage's own parasitics,
  puts input buffers beside their pins, repairs after global routing (again
  after a full route, up to three rounds), keeps a 20 um corridor above the
  density banks and a soft placement blockage along the bank row's south
  edge, and has an ECO stage on the routed database (extraction,
  port-register delay, repair, incremental routing with a DRT-1231 recovery,
  antenna repair). None of these has yet been run to a detailed-routed
  layout, and the ECO stage has not run to its end. A rebuild to the GDS
  takes longer than one working stretch on this machine (global route alone
  74 minutes in `meam_tile10` and over 90 in `meam_tile11`, detailed routing
  about two hours).
- The tree's spread: insertion at SS from 570 to 774 ps at the registers of
  `meam_tile11` against the plan's aim of about 200 ps of insertion; the
  5% derates then cost about 60 ps on each path between registers.
- The own checks of stage balance and fanout on a routed layout of the
  current RTL (the RTL changes that address them are in; estimates only).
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
