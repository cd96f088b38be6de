# MEAM tile

`meam_tile` computes the angular partial densities, embedding terms and angular
forces of one interaction tile of an alloy molecular-dynamics chip. It is one
flat block on ASAP7 at 1.125 GHz (889 ps), with ten SRAM macros, placed 32
times on the die. Pairs and triplets arrive from the neighbor-list engine on
the west edge, forces leave east toward the reduction ring, and an AHB-Lite
slave on the fabric clock loads the tables and runs the control.

![routed layout](runs/layout.png)

Routed layout of run `meam_tile20` (RTL of caa1027, rebuilt by make from an empty build folder with the flow of 825a25c; detailed route, final report and GDS without the ECO stage), drawn by `make picture`: cells coloured by unit, the ten SRAM macros outlined and named. It is not signed off (section Closed and open).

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
| results bit-exact against the reference model | all runs of the main bench (twelve with `reset_ports`), the probe bench and the reset bench pass on the RTL; gatesim passes on the routed netlist of caa1027 (22 of 22 items) | CI dry run of b9946f5; sign-off run on `meam_tile20` |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28; a lone pair without triplets taken 1 cycle after it is offered (density pass) and 5 (force pass, where the specification allows 1 to 8 because its fetch may wait for a prefetch in flight) | `tests/latency/run` on 8ae4439 |
| L pairs every 4 cycles (pass rate at least 99%) | 99.42% at L = 1 in the lowest pass (99.42% to 99.71%). By the specification the force pass keeps the rate only for home atoms of about three pairs or more (DR-20), with one-pair atoms at one pair every 8 cycles and two-pair atoms at about 80% | bench workload run of `signoff run --only design,bench,coverage,mutants` on 8ae4439 |
| about 136,000 to 140,000 cells at L = 1 (planned size corrected from 50,000 for the force kernel's products, DR-24; ceiling 280,000) | 157,997 cells synthesized for the layouts (158,179 with the digit copies of 055988c, the reset repairs of 5b51109 and the AHB capture of 9a78c38, in the synthesis of `meam_tile24`; 158,171 in `meam_tile23`; 158,163 in the CI dry run of 5db0b94; 157,603 on 8ae4439; since then two dispatch groups keep their enables in multiplexers and the dispatch's ready logic was restructured), above the corrected size and the review's estimate of 148,000; sign-off's size check passes (1.5786e+05 cells without buffers and ties) | synthesis in the CI dry run of caa1027; size check on the synthesis of `meam_tile19` (open, DR-38) |
| 1.5:1 outline at 52% starting utilization | die 283.348 x 190.241 um (53,904 um2), set at 52% by `meam_tile3` and frozen; 58.0% from synthesis since the throughput change, a listed miss of the floorplan check (DR-38) | `meam_tile3`; floorplan check in the CI dry run of caa1027 |
| routing on M1 to M7 without overflow, DRC-clean | global route without overflow, detailed route 0 violations after its seventh iteration (2 h 15 min at 15 threads, 1.23 m of wire, 1.99 million vias); sign-off drc and lvs pass (routing: see the sign-off row of Closed and open) | `meam_tile19` (flow of 825a25c, route by the Makefile of 89826ae); sign-off run on `meam_tile20` (no ECO stage); runs/routing.rst, runs/signoff.rst |
| setup and hold met at SS, TT and FF (layout) | routed and extracted without the ECO stage: setup -42.9 ps at SS (95 of 46,840 endpoints, TNS -0.86 ns), met at TT and FF; hold -3.2 ps at FF (8 endpoints, TNS -0.007 ns), met at SS and TT; the same in shift mode. Global route had read setup -2.5 ps and hold met. The ECO stage on this route (run `meam_tile22`, stage of e8b5af0) repaired setup and hold to +5.0 ps on the old wires and routed every net again: setup -10.3 ps (TNS -0.070 ns) and hold -7.5 ps on its own extraction (one extraction for both corners), the same in the final report; no sign-off of it yet (runs/routing.rst) | sign-off run on `meam_tile20` (open); ECO stage on `meam_tile22` |
| clock-pin slew within the sign-off's 60 ps; port registers within 5% of the period | sign-off's clocks check passes on the routed layout (every item but its stale pending row). Register arrivals 575.7 to 673.5 ps at SS on the tree stage's global route (5th to 95th percentile 581.2 to 622.0), 550.5 to 655.7 ps (557.7 to 603.9) detailed-routed and extracted | sign-off run on `meam_tile20`; tree stage of `meam_tile19`; runs/routing.rst |
| slew and capacitance within Liberty | 469 pins over the slew limit at SS (worst 401.4 ps against 320), 2 at TT and FF; capacitance within the limit at every corner. After the ECO stage (117 slew buffers) the worst is 386.8 ps on `u_radial.mem_rdata[23]` (the stage's own extraction; pins not counted) | sign-off run on `meam_tile20` (open); ECO stage on `meam_tile22` |
| each lane stage under 150 ps of slack after routing | extracted at SS: s3 to s15 within (-20.7 to +42.7 ps); s1 182.2 ps (65 registers), s2 411.6, s11 192.2, s16 341.1 and s17 518.8 over; s2, s11, s16 and s17 cannot take work at their fixed offsets (plan, section Pipeline and latency) | `stage_slack` on `meam_tile20`; runs/stage_balance.rst (open) |
| no datapath register drives more than 16 sinks after routing | 1 of 16,088 over: `u_monomial.negative[4]` drives 17 (the screening unit's registers, 19 on the layout of 0e0c5c3, are within since the sign copies of 682ad0c). Since 055988c each monomial multiplier has its own copy of the Booth digits (most loads in synthesis 54 to 27), not yet in a layout (runs/stage_balance.rst) | `fanout` check on `meam_tile20` (open) |
| SLVT at most 25% of cells | 1.3% (2,442 of 182,320) | `slvt_share` on `meam_tile20` |
| idle standard-cell power at most 15% of full load, at TT and at SS | 10.0% at TT (4.91 of 48.91 mW); 17.0% at SS (7.20 of 42.30 mW), a listed miss: leakage, about ten times higher at SS, is 3.37 of the 7.19 mW idle at SS on the tree stage of `meam_tile23` (17.0% there too, an estimate), 3.14 mW of it in the LVT cells that make up 93% of the cells; every pin annotated; SRAM power an estimate (21.67 mW at full load, 1.29 mW idle). The global-route stage now moves cells with at least 200 ps of setup slack to RVT (87693ba): 14.4% at SS and 9.8% at TT on a scratch copy of the global route of `meam_tile23` (placement estimate), not yet in a routed layout | `make activity` and `make power` on `meam_tile20` (doc/integration_power.inc); `idle_power` on the swapped scratch database (runs/routing.rst) |
| static IR drop within 3% per rail | fed at the chip's M8 crossings (MEAM tile integration notes, Power feed): VDD 0.86% (6.01 mV), VSS 0.79% (5.55 mV), an estimate: SRAM currents from the abstract models | sign-off run on `meam_tile20` |
| scan chains shift every flop | 4 chains, 22,923 flops, no mismatch (routed netlist, Icarus, 60 min) | `scan_shift` on `meam_tile20` |
| hand-off views and their checks | every view written; LEF check passes; Liberty check fails on `force_valid` alone (clock to output 9.2 to 11.2 ps under the block's own timing against 3 ps allowed; every other port within 2.1 ps), a listed miss. Cause: its output buffer stood 51.5 um from the pin, and the model carries the 32.3 ps wire only as pin capacitance; the flow puts output buffers beside their pins since 9358068, not yet in a layout (runs/views.rst). On `meam_tile13` both passed | `make views` in `make signoff` on `meam_tile20`; `make views` on `meam_tile13` (runs/views.rst) |
| mutants caught (sign-off bars) | 30 of 30 (28 by the main bench alone; the bar is 85%) and 20 of 20 in control logic. The draw of 8ae4439 left one survivor in the screening unit's square of y (29 of 30); the `screen_square` case now catches it (MEAM tile verification, section Mutants) | CI dry run of fc33fba; 29 of 30 on 8ae4439 |
| 90% of lines and branches covered | lines 100% and branches 100% (99.9% and 99.7% by the main bench alone, which binds at a release); 12 of 1,596 points left out with a written reason (10 of them branches for a second lane, which L = 1 never takes) | CI dry run of 89826ae (RTL of caa1027) |
| CI through global placement | passes: model, unit (control unit test at L = 3 as a listed miss, reset pin check with its bus input rules), latency and reset tests, the picture script's test, bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan check (starting utilization 58.1% as a listed miss, DR-38) | `.ci/run` on a clean clone of b9946f5 (RTL of 9a78c38), empty HOME, EXIT 0 in 29 min 42 s beside the tree stage of `meam_tile24` (26 min 49 s on 38c50fc beside a placement; 20 min 18 s on 63b8bb7, alone but for a tree stage in its first minutes); 158,179 cells synthesized; mutants 100% (93.3% by the main bench alone), lines and branches 100% (99.9% and 99.7% by the main bench alone); the 20-minute aim is met only on an idle machine |

## Closed and open

The routed layout figures come from run `meam_tile20`: the RTL of caa1027
rebuilt by make from an empty build folder with the flow of 825a25c through
synthesis, placement, the tree stage, global routing and detailed routing
(run `meam_tile19`), then taken to the final report and the GDS without the
ECO stage, and `make signoff` on that layout (commit 6f5e799 of the project;
runs/signoff.rst, runs/routing.rst). Run `meam_tile22` took the same route
through the ECO stage of e8b5af0 and the final report; its sign-off has not run.
Since those runs the RTL gives each monomial multiplier its own copy of the
Booth digits (055988c, fanout), the placement puts output buffers beside
their pins (9358068, Liberty views), the AHB slave's held registers no longer
sample `rst_fab_n` (3fb2827), the core reset closes `pair_ready` and
`trip_ready` after their registers (5b51109), the AHB slave captures each
transfer without the pin and starts its request an edge later, with only the
crossing's request flop sampling the pin (9a78c38), and the global-route
stage moves cells with setup slack to spare to RVT (87693ba). No extracted and
signed-off layout has them yet. Run `meam_tile24` (RTL of 9a78c38, flow of 87693ba,
from an empty build folder) is routed: the global-route stage ended at setup
-0.27 ps with no overflow (-110.9 ps before its repair, after the swap), and
detailed routing ended with 0 violations after 3 h 25 min. Its ECO stage,
final report and sign-off have not run (runs/routing.rst). The sign-off run of
`meam_tile20` gave SIGNOFF FAIL (not signed off): 24 checks pass, among them
drc, lvs, routing, rtl, equiv, gatesim, IR and the workload goal; setup,
hold and slew stay open (pending rows for setup at SS, hold at FF and slew at
each corner), and clocks failed only on its
pending row, which no longer covered a failure and is removed. The figures
are recorded in `runs/signoff.csv`. Rows marked with 8ae4439 or f4ced25 were measured on that
commit, whose RTL the commits after it leave unchanged (f4ced25 adds a test
case, merged as 2f4c58b).

Closed: the specification with its arithmetic, beats, unit contracts and the
acceptance rule of the throughput change; the bit-exact reference model, the
schedule model and the test cases; the full-size RTL of every unit at L = 1,
with the workload at 99.42% of the rate; the main bench written from the
specification, the probe bench and the reset bench; the latency test; the
burst run with its fetch case; coverage and mutants (every mutant of both
draws caught); constraints by mode with a reason for every exception;
synthesis that keeps every register of the RTL under its own name, and the
formal comparison of the routed netlist with the RTL (sign-off's rtl and
equiv pass on `meam_tile20`); the clock tree, whose routed clock-pin slew and
port-register skew pass sign-off's clocks check on `meam_tile20`; a DRC- and
LVS-clean routed GDS of the present RTL with no global-route overflow; IR,
grid, power and placement; the project's scan-shift, SLVT and floorplan
checks on that layout, and its idle-power check at TT; the integration notes' tables and the power
report from it; the layout picture; CI. The cell count is closed
as DR-24 (planned size corrected). The IR analysis is fed where the chip's
M8 straps cross the M7 pins.

Open:

- Timing at layout. The tree stage repairs on the placement estimate and the
  global-route stage on its own route: in `meam_tile19` setup -2.5 ps (2
  endpoints) and hold met at global route, with no overflow. Routed and
  extracted, sign-off reads setup -42.9 ps at SS (95 endpoints, a radial to
  quadratic path in the lane) and hold -3.2 ps at FF (8 endpoints, commit
  unit to a density bank's write data), and 469 pins over the slew limit at
  SS. The register clock arrivals moved by 18 to 25 ps from global route to
  the extraction, with the same spread within 5.4 ps, so the tree is the
  tree that was balanced. The figures given at 0f510ec (setup +55.0 ps,
  hold -117.0 ps, arrivals 355.5 to 518.8 ps) came from a scratch session
  that timed the layout without its wire parasitics, and are withdrawn
  (runs/routing.rst).
- ECO stage. It ran to its end once (`meam_tile22`, stage of e8b5af0, 2 h
  33 min): repair on the extraction of the routed layout, then a detailed
  route of every net from its guides, 0 violations after 2 h 7 min. Setup
  went from -42.9 to -10.3 ps and hold from -5.7 to -7.5 ps on the stage's
  own extraction, so the repair's 5 ps margin did not cover the change of a
  full route, and one macro output net is still over the slew limit. The
  runs before it kept the untouched wires: the router walked the whole layout
  in every pass all the same, and stopped with DRT-1231 on untouched pins
  (`meam_tile19`, `meam_tile21`; runs/routing.rst). Sign-off of
  `meam_tile22` has not run.
- Run time and memory. A rebuild to the GDS takes longer than one working
  stretch on this machine: synthesis to placement 49 minutes, the tree stage
  1 h 9 min, global routing 58 minutes and detailed routing 2 h 15 min at 15
  threads (`meam_tile19`; 3 h 25 min in `meam_tile24`), the ECO stage 2 h 33 min (`meam_tile22`), the final report
  and GDS 21 minutes and the sign-off run about 80 minutes (`meam_tile20`).
  The detailed route and the ECO's router hold 45 to 48 GB resident with up
  to 21 GB in swap; the Makefile asks for 80 GB of memory and swap. No
  `make signoff` from a clean build has run.
- Starting utilization 58.0% against 52% at the frozen outline (DR-38), a
  listed miss of the floorplan check (58.3% on `meam_tile20`).
- The dispatch serves L = 1 only; the control unit test at L = 3 stays in as
  a listed miss.
- Stage balance: s2, s11, s16 and s17 cannot take work at their fixed offsets
  and stay over 150 ps; s1 has 182.2 ps; one register drives 17 sinks
  (copies of 055988c, not yet in a layout).
- Idle power at SS: 17.0% of full load on `meam_tile20` against 15% (10.0%
  at TT, met). Leakage, which clock gating does not remove, is about half of
  the idle power at SS, most of it in LVT cells (runs/routing.rst,
  `meam_tile23`). A listed miss. All logic in RVT left setup at -292.5 ps
  after the placement repair (scratch run). The swap of cells with at least
  200 ps of setup slack, now in the global-route stage, read 14.4% at SS on
  a scratch copy of `meam_tile23`'s global route with setup unchanged
  (placement estimate); the margin is small and the routed figure is not
  known.
- Hand-off views of `meam_tile20`: the Liberty models give `force_valid`
  9.2 to 11.2 ps less clock to output than the block's own timing (3 ps
  allowed), a listed miss. Its output buffer stood 51.5 um from the pin and
  the model carries that 32.3 ps wire only as pin capacitance; the
  placement now puts output buffers beside their pins (9358068), not yet in
  a layout (runs/views.rst).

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
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree with its repair; global routing with electrical, setup and hold repair; detailed routing, fill and the ECO stage on the routed database (`flow/eco.tcl`: repair on the extraction, then every net routed again from its guides); the final report and the GDS |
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
routing three, the ECO stage two and a half (`meam_tile22`), sign-off 78
minutes), an estimate. The ECO stage's detailed route needs as much memory as
the full route (47.7 GB peak in `meam_tile22`).
`make signoff` writes its figures to `runs/signoff.csv` (`--record`).
