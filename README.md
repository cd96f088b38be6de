# MEAM tile

`meam_tile` computes the angular partial densities, embedding terms and angular
forces of one interaction tile of an alloy molecular-dynamics chip. It is one
flat block on ASAP7 at 1.125 GHz (889 ps), with ten SRAM macros, placed 32
times on the die. Pairs and triplets arrive from the neighbor-list engine on
the west edge, forces leave east toward the reduction ring, and an AHB-Lite
slave on the fabric clock loads the tables and runs the control.

![routed layout](runs/layout.png)

Routed layout of run `meam_tile24` (RTL of 9a78c38, rebuilt by make from an empty build folder with the flow of 87693ba; detailed route, final report and GDS without the ECO stage), drawn by `make picture`: cells coloured by unit, the ten SRAM macros outlined and named. It is not signed off (section Closed and open).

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
| results bit-exact against the reference model | all runs of the main bench (twelve with `reset_ports`), the probe bench and the reset bench pass on the RTL, among them the energy_ties case (ties of `Fs * nf` with both parities of `Fv`), which fails on the energy rounding before 878c855; gatesim passes on the routed netlist of 9a78c38 (24 of 24 items), which lacks that mend | `signoff run --only lock,design,bench,coverage,mutants` on 4b836ec and CI dry run of 514a7e5; sign-off run on `meam_tile24` |
| last triplet to accumulator at most 24 cycles, to force bank at most 28 | 24 and 28; a lone pair without triplets taken 1 cycle after it is offered (density pass) and 5 (force pass, where the specification allows 1 to 8 because its fetch may wait for a prefetch in flight) | `tests/latency/run` on 8ae4439 |
| L pairs every 4 cycles (pass rate at least 99%) | 99.42% at L = 1 in the lowest pass (99.42% to 99.71%). By the specification the force pass keeps the rate only for home atoms of about three pairs or more (DR-20), with one-pair atoms at one pair every 8 cycles and two-pair atoms at about 80% | bench workload run of `signoff run --only design,bench,coverage,mutants` on 8ae4439 |
| about 136,000 to 140,000 cells at L = 1 (planned size corrected from 50,000 for the force kernel's products, DR-24; ceiling 280,000) | 158,179 cells synthesized for the layout of `meam_tile24` (RTL of 9a78c38, with the digit copies of 055988c, the reset repairs of 5b51109 and the AHB capture; 157,997 for `meam_tile19` and `meam_tile20` on caa1027), above the corrected size and the review's estimate of 148,000; sign-off's size check passes | synthesis of `meam_tile24`; sign-off run on `meam_tile24` (open, DR-38) |
| 1.5:1 outline at 52% starting utilization | die 283.348 x 190.241 um (53,904 um2), set at 52% by `meam_tile3` and frozen; 58.0% from synthesis since the throughput change (58.4% on `meam_tile24`), a listed miss of the floorplan check (DR-38) | `meam_tile3`; floorplan check in the CI dry run of caa1027; `utilization` on `meam_tile24` |
| routing on M1 to M7 without overflow, DRC-clean | global route without overflow, detailed route 0 violations after iteration 9 (3 h 25 min at 15 threads, 1.22 m of wire, 2.01 million vias); sign-off drc, routing and lvs pass | `meam_tile24` (flow of 87693ba); sign-off run on `meam_tile24` (no ECO stage); runs/routing.rst, runs/signoff.rst |
| setup and hold met at SS, TT and FF (layout) | routed and extracted without the ECO stage: setup -97.7 ps at SS (187 of 47,134 endpoints, TNS -4.44 ns), met at TT (+135.3 ps) and FF (+198.8 ps); hold -3.4 ps at FF (3 endpoints, TNS -0.006 ns), met at SS and TT; the same in shift mode. Global route had read setup -0.27 ps and hold met. The ECO stage's repair on this layout's extraction reached +5.0 ps for setup and hold before its router was stopped. On `meam_tile20` (RTL of caa1027, no swap to RVT) sign-off read setup -42.9 ps and hold -3.2 ps (runs/signoff.rst, runs/routing.rst). `make signoff` of 2b9ea0e from a clean checkout (RTL of 878c855, with the ECO stage) missed hold at SS (-12.0 ps) and TT (-16.7 ps) at one scan link (SS in func and shift mode, TT in func mode; one more failing slack item unnamed); its other figures are not recorded here. The hold stage of fad609b repairs hold at SS, TT and FF on the routed layout and has not run on this design | sign-off run on `meam_tile24` (open); ECO stage on `meam_tile24`, stopped; `make signoff` of 2b9ea0e (open) |
| clock-pin slew within the sign-off's 60 ps; port registers within 5% of the period | sign-off's clocks check passes on the routed layout (16 of 16 items). Register arrivals 596.1 to 701.1 ps at SS on the tree stage's estimate (5th to 95th percentile 605.9 to 646.5) | sign-off run on `meam_tile24`; tree stage of `meam_tile24`; runs/routing.rst |
| slew and capacitance within Liberty | 647 pins over the slew limit at SS (worst 391.1 ps against 320), none at TT and FF; capacitance within the limit at every corner | sign-off run on `meam_tile24` (open) |
| each lane stage under 150 ps of slack after routing | extracted at SS: s1 and s3 to s15 within (-19.0 to +103.6 ps); s2 303.3, s16 219.4 and s17 561.0 ps over; s2, s16 and s17 cannot take work at their fixed offsets (plan, section Pipeline and latency) | `stage_slack` on `meam_tile24`; runs/stage_balance.rst (open) |
| no datapath register drives more than 16 sinks after routing | none of 16,232 over; the most is 15 (since the Booth-digit copies of 055988c; on `meam_tile20` one register drove 17) | `fanout` check on `meam_tile24` |
| SLVT at most 25% of cells | 1.1% (2,049 of 184,128); 59.5% RVT and 39.4% LVT since the swap | `slvt_share` on `meam_tile24` |
| idle standard-cell power at most 15% of full load, at TT and at SS | 9.9% at TT (4.74 of 47.74 mW) and 14.4% at SS (5.76 of 39.84 mW), every pin annotated; SRAM power an estimate (21.67 mW at full load, 1.29 mW idle). The global-route stage moves cells with at least 200 ps of setup slack to RVT (87693ba); without it `meam_tile20` read 17.0% at SS. The margin at SS is 0.6 points | `idle_power` in `make signoff` on `meam_tile24` |
| static IR drop within 3% per rail | fed at the chip's M8 crossings (MEAM tile integration notes, Power feed): VDD 0.86% (6.00 mV), VSS 0.79% (5.54 mV), an estimate: SRAM currents from the abstract models | sign-off run on `meam_tile24` |
| scan chains shift every flop | 4 chains, 23,070 flops, no mismatch (routed netlist, Icarus, 52 min) | `scan_shift` on `meam_tile24` |
| hand-off views and their checks | every view written; LEF check passes; Liberty check passes at SS, TT and FF (1,174 arcs each; clock to output within 0.75 ps of the block, setup and hold within 0.001 ps). The `force_valid` miss of `meam_tile20` (9.2 to 11.2 ps, its output buffer 51.5 um from the pin) is closed by placing output buffers beside their pins (9358068; 2.8 um on this layout) (runs/views.rst) | `make views` on `meam_tile24` |
| mutants caught (sign-off bars) | 30 of 30 (28 by the main bench alone; the bar is 85%) and 20 of 20 in control logic. The draw of 8ae4439 left one survivor in the screening unit's square of y (29 of 30); the `screen_square` case now catches it (MEAM tile verification, section Mutants) | CI dry run of fc33fba; 29 of 30 on 8ae4439 |
| 90% of lines and branches covered | lines 100% and branches 100% (99.9% and 99.7% by the main bench alone, which binds at a release); 12 of 1,596 points left out with a written reason (10 of them branches for a second lane, which L = 1 never takes) | CI dry run of 89826ae (RTL of caa1027) |
| CI through global placement | passes: model, unit (control unit test at L = 3 as a listed miss, reset pin check with its bus input rules), latency and reset tests, the picture script's test, the hold stage's test (since fad609b), bench, coverage and mutants, the flow to global placement, `signoff --early` and the floorplan check (starting utilization 58.1% as a listed miss, DR-38) | `.ci/run` on a clean clone of da86d6f (with the hold stage's test), empty HOME, EXIT 0 in 35 min 58 s beside the placement and tree stage of `meam_tile26`; on a clean clone of 26a3693 (RTL of 878c855), EXIT 0 in 18 min 42 s with no other run on the machine (15 min 46 s on 514a7e5 beside the placement of `meam_tile25`); 158,330 cells synthesized; mutants 100% (93.3% by the main bench alone), lines and branches 100% (99.9% and 99.7% by the main bench alone). On e7f713d it took 31 min 56 s with no other run on the machine; the cause of that slower run has not been analysed |

## Closed and open

The last finished layout is `meam_tile24`, of the RTL of 9a78c38. It lacks
the mend of the energy rounding (878c855), by which `E` was one LSB off
whenever `Fs * nf` ended exactly on a half and `Fv` was odd, and the
global-route stage's repair margins (d9cfbec). Of the layouts of the present
RTL, `meam_tile25` stopped in its global route with a router fault, and
`meam_tile26` has a global route with the repair margins (global-route stage
of c38903b) and no finished detailed route (runs/routing.rst). `make signoff` of
2b9ea0e from a clean checkout built a layout of the present RTL and ran
sign-off on it (SIGNOFF FAIL): of its figures only the hold misses at SS and
TT, which no pending row covered, are recorded here (runs/signoff.rst), so
the layout figures below are still those of `meam_tile24`.

The routed layout figures come from run `meam_tile24`: the RTL of 9a78c38
rebuilt by make from an empty build folder with the flow of 87693ba through
synthesis, placement, the tree stage, global routing and detailed routing,
then taken to the final report and the GDS without the ECO stage, which was
stopped in its router for time, and `make signoff` on that layout (commit
8146670 of the project; runs/signoff.rst, runs/routing.rst). Its RTL has
every change since the last layout that went through sign-off (`meam_tile20`, RTL of
caa1027): each monomial multiplier's own copy of the Booth digits (055988c),
the AHB slave's held registers that no longer sample `rst_fab_n` (3fb2827),
the core reset that closes `pair_ready` and `trip_ready` after their
registers (5b51109), and the AHB slave's capture of each transfer without the
pin, with the request started an edge later and only the crossing's request
flop sampling the pin (9a78c38). Its flow puts output buffers beside their
pins (9358068) and moves cells with setup slack to spare to RVT at global
route (87693ba). The sign-off run gave SIGNOFF FAIL (not signed off): 26
checks pass, among them drc, lvs, routing, rtl, equiv, gatesim, clocks, IR
and the workload goal; setup at SS, hold at FF and slew at SS stay open
(pending rows), and electrical failed also on the pending rows for slew at
TT and FF, which no longer covered a failure and are removed. The figures
are recorded in `runs/signoff.csv`. Rows marked with 8ae4439 or f4ced25 were
measured on that commit, whose RTL the commits after it leave unchanged
(f4ced25 adds a test case, merged as 2f4c58b).

Closed: the specification with its arithmetic, beats, unit contracts and the
acceptance rule of the throughput change; the bit-exact reference model, the
schedule model and the test cases; the full-size RTL of every unit at L = 1,
with the workload at 99.42% of the rate; the main bench written from the
specification, the probe bench and the reset bench; the latency test; the
burst run with its fetch case; coverage and mutants (every mutant of both
draws caught); constraints by mode with a reason for every exception;
synthesis that keeps every register of the RTL under its own name, and the
formal comparison of the routed netlist with its RTL (sign-off's rtl and
equiv pass on `meam_tile24`, RTL of 9a78c38); the clock tree, whose routed clock-pin slew and
port-register skew pass sign-off's clocks check on `meam_tile24`; a DRC- and
LVS-clean routed GDS of the RTL of 9a78c38 with no global-route overflow; IR,
grid, power and placement; the project's scan-shift, SLVT, fanout and
floorplan checks on that layout, and its idle-power check at TT and SS; the
integration notes' tables and the power
report from it; the hand-off views, whose LEF and Liberty checks pass on
that layout; the layout picture; CI. The cell count is closed
as DR-24 (planned size corrected). The IR analysis is fed where the chip's
M8 straps cross the M7 pins.

Open:

- Hold at SS and TT. `make signoff` of 2b9ea0e from a clean checkout missed
  hold by 12.0 ps at SS (func and shift mode) and 16.7 ps at TT (func
  mode; its summary named one more failing slack item without a figure), at
  one endpoint: the QN of `g_lane[0].u_lane.u_front.s1_e[37]` into the scan
  input of `s1_e[0]`. No stage of that flow loaded TT, and the ECO stage's
  hold repair preceded its full reroute. On `meam_tile26` (the same inputs
  up to the global route) the link held +55.8 ps at SS and +27.5 ps at TT at
  the tree stage and +86.0 and +54.4 ps at global route, so it lost about
  98 ps at SS after the global route, in the detailed route or the ECO
  stage; which of the two is not shown yet (runs/signoff.rst,
  runs/routing.rst). The ECO stage now loads SS, TT and FF (84adaa7). The
  flow ends with a hold stage
  (`flow/hold_eco.tcl`, fad609b) that repairs hold at SS, TT and FF on the
  extraction of the layout as routed and reroutes only the nets it touched;
  it passes its test on the flow's example design (`tests/hold_stage`) but
  has not run on this design, so `hold/*/SS` and `hold/*/TT` are pending
  rows with the figures of that run (MEAM tile plan, section Hold on the
  routed layout).
- Layout of the present RTL. `meam_tile24` lacks the energy mend of 878c855,
  so its gatesim and equiv results are of the RTL before it. `meam_tile25`
  carries it. Its global-route stage, with a repair margin of 20% of the
  slew limit, stopped twice in its electrical repair with GRT-0183 (heap
  underflow in the router's 3D maze routing, on the same net of the
  repair's own buffers), and a full route after legalizing aborted inside
  the router. `meam_tile26` carries it too, and its global route, with the
  setup and hold margins of 50 and 10 ps and no slew margin, ran to its end
  in 2 h 27 min: no overflow, setup -16.2 ps (58 endpoints below 0, 1,137
  below the 50 ps margin; TNS -0.315 ns), hold +4.0 ps at fast, one pin
  4.8 ps over the slew limit (runs/routing.rst). Its detailed route was
  stopped in its third iteration for time, so no routed layout of the present RTL exists, and whether the
  margins close the loss from the global route to the extraction is not
  shown. The cause of the 97 ps lost on `meam_tile24` is not analysed across
  its failing endpoints: its database was lost with the machine, and the
  path reports that the global-route and ECO stages write
  (`scripts/timing_drift.py`, which now also compares hold paths) are for
  the first routed layout of `meam_tile26`.
- Timing at layout. The tree stage repairs on the placement estimate and the
  global-route stage on its own route: in `meam_tile24` setup -0.27 ps and
  hold met at global route, with no overflow. Routed and extracted, sign-off
  reads setup -97.7 ps at SS (187 endpoints; the worst in the cubic unit,
  through an RVT cell that drives 20.6 fF at a 321 ps slew) and hold -3.4 ps
  at FF (3 endpoints, the worst into a scan input), and 647 pins over the slew limit at
  SS. Setup lost 97 ps from the global route to the extraction, against
  40 ps in `meam_tile19` and `meam_tile20`, whose global-route stage moved no
  cell to RVT; the other failing endpoints have not been analysed
  (runs/signoff.rst).
- ECO stage. It ran to its end once (`meam_tile22`, stage of e8b5af0, 2 h
  33 min): repair on the extraction of the routed layout, then a detailed
  route of every net from its guides, 0 violations after 2 h 7 min. Setup
  went from -42.9 to -10.3 ps and hold from -5.7 to -7.5 ps on the stage's
  own extraction, so the repair's 5 ps margin did not cover the change of a
  full route. On `meam_tile24` its repair took setup from -97.7 to +5.0 ps
  (123 cells resized, 106 of them to a faster Vt) and hold to +5.0 ps (160
  buffers), and its router was stopped in its second iteration, since at the
  pace of the full route the stage would have left no time for the sign-off
  run (runs/routing.rst). The runs before `meam_tile22` kept the untouched
  wires: the router walked the whole layout in every pass all the same, and
  stopped with DRT-1231 on untouched pins (`meam_tile19`, `meam_tile21`).
- Run time and memory. A rebuild to the GDS takes longer than one working
  stretch on this machine: synthesis to placement 49 minutes, the tree stage
  1 h 9 min, global routing 58 minutes (2 h 27 min with the repair
  margins, `meam_tile26`) and detailed routing 2 h 15 min at 15
  threads (`meam_tile19`; 3 h 25 min in `meam_tile24`), the ECO stage 2 h 33
  min (`meam_tile22`; in `meam_tile24` its router's first iteration alone
  took 52 minutes), the final report and GDS about 20 minutes and the
  sign-off run 95 minutes (`meam_tile24`). The detailed route and the ECO's
  router hold 45 to 48 GB resident with up to 21 GB in swap; the Makefile
  asks for 80 GB of memory and swap. `meam_tile24` was built by make from an
  empty build folder over three working stretches, with its ECO stage
  skipped. `make signoff` of 2b9ea0e from a clean checkout ran to its end;
  its run time is not recorded here. The hold stage adds an extraction, an
  incremental global route (30 to 35 minutes on one thread in the ECO stage
  trial) and a detailed route of the nets it touches, not yet timed on this
  design.
- Starting utilization 58.0% against 52% at the frozen outline (DR-38), a
  listed miss of the floorplan check (58.4% on `meam_tile24`).
- The dispatch serves L = 1 only; the control unit test at L = 3 stays in as
  a listed miss.
- Stage balance: s2, s16 and s17 cannot take work at their fixed offsets
  and stay over 150 ps on `meam_tile24` (303.3, 219.4 and 561.0 ps); s1 and
  s11 are now within.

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
| `make ci` | the test command: model self-tests, unit tests, latency test, the picture script's test, the hold stage's test on the flow's example design gcd, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make test` | the tests without the flow |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage; a stage reruns only when the digest of its inputs changes |
| `make early`, `make check-floorplan` | constraint and tap checks, and the floorplan and scan-target check, on the placed database |
| `make cts`, `make grt`, `make route`, `make finish` | the clock tree with its repair; global routing with electrical, setup and hold repair (to 50 ps of setup and 10 ps of hold in hand); detailed routing, fill, the ECO stage on the routed database (`make eco`, `flow/eco.tcl`: repair on the extraction at SS, TT and FF, then every net routed again from its guides; a layout whose extraction meets setup, hold, slew and capacitance keeps its wires) and the hold stage (`flow/hold_eco.tcl`: hold at SS, TT and FF on the extraction, only the touched nets rerouted; a layout that holds 5 ps at every corner keeps its wires); the final report and the GDS |
| `make signoff` | rebuilds to the GDS, then runs `signoff run` in full, the netlist activity, the project's own checks on the routed layout, `make views`, `make integration` and `make power`; each leaves its report even when another fails |
| `make views` | the hand-off views in `build/meam_tile/views`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode, then the LEF and Liberty checks (reads sign-off's extraction; MEAM tile integration notes, section Views) |
| `make activity` | the netlist simulations whose dumps the idle-power check reads |
| `make integration`, `make power` | the pin table, clock latency and port-register skew at each corner, and the idle and full-load power at TT and SS, from an existing final layout, for the integration notes |
| `make picture` | `runs/layout.png` from an existing final layout: cells coloured by unit, macros named, a legend, a scale bar and the die size, with the run named by `RUN` in its caption |

Build output goes to `build/`. Flow runs use eight threads (`NUM_CORES=8`),
global routing twelve (`ROUTE_CORES=12`), and the detailed route, the ECO
stage and the hold stage, which run alone, fifteen (`DRT_CORES=15`), since results repeat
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
routing three, the ECO stage two and a half (`meam_tile22`) or more, sign-off
78 to 95 minutes), an estimate. The ECO stage's detailed route needs as much memory as
the full route (47.7 GB peak in `meam_tile22`).
`make signoff` writes its figures to `runs/signoff.csv` (`--record`).
