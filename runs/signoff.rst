Sign-off runs
=============

``meam_tile3``: first full run on a routed layout
-------------------------------------------------

``signoff run signoff/meam_tile.toml -D results=<meam_tile3 results> -j 4``
on the layout of run ``meam_tile3`` (RTL b16cde2; flow of commit b45203f,
which fixed the outline from this very run, with the detailed router ended
after its third iteration; Routing runs). The run took 72 minutes. It is not
from a rebuild of the current commit: the flow's scan order, clock-tree
scripts and router settings changed after it (commit ff3906a). Its
``signoff/pending`` still held the rows of the placed design, so every check
whose only failure was a stale pending row is listed as passing here.

Verdict: SIGNOFF FAIL (not signed off).

.. list-table::
   :header-rows: 1

   * - check
     - result on ``meam_tile3``
   * - lock, design, bench, coverage, mutants, size, gatesim, equiv, crossings,
       placement, macros, grid, antenna, power, ir, corners, parasitics, sdc,
       constrained, exceptions
     - pass (apart from the stale pending rows)
   * - ir
     - VDD 1.33% (9.29 mV), VSS 0.77% (5.39 mV) against 3%, static, over the
       26 M7 pin shapes of each rail
   * - power
     - 53.73 mW at TT on the workload run, every pin annotated (the SRAM
       figures are estimates)
   * - structure
     - 109 unread inputs: the unused bits of the pair and triplet beats and
       HTRANS[0]; now listed under ``[[allow]]`` with the specification's reasons
   * - rtl
     - 2,686 of 18,447 registers and 64 of 1,415 macro inputs not proved equal
       to the RTL: 50 registers differ (``u_atom.group_buffer[0]``), 2,636 are
       unmatched; 64 inputs of ``u_commit.g_bank[2]`` (``wd_in[127:64]``)
       unmatched. Not yet diagnosed; the gate-level runs of every bench case on
       the same netlist (gatesim) pass, and equiv (synthesis against layout)
       passes.
   * - routing, drc, lvs
     - the router's 6,175 markers; 682 shorts in the routing check, 358 in
       LVS; KLayout deck on 116 of 580 windows: 264 markers in 10 judged rules
       (M4.S.2 118, M4.AUX.3 68, M4.S.1 56, V4 17, M5 14, others 9)
   * - slack
     - setup SS -1,151 ps (887 endpoints, u_atom.issue_pick to u_atom.s1_two),
       TT -621 ps, FF -386 ps; hold -240 ps at every corner
       (u_atom.word_store[5][25] to u_atom.word_store[0][25]/SI, 560 to 1,676
       endpoints); minimum pulse width -262 ps at 52 clock pins
   * - clocks
     - clock-pin slew 685 ps at TT against 60 (282 pins), port-register skew
       66 ps at SS against 44 (42 of 476)
   * - electrical
     - slew: 2,685 pins over at SS, worst 1.25 ns on fanout-tree buffer
       inputs; capacitance: 75 pins over, worst 80 fF on
       ``u_atom.issue_pick[18]`` against 46 fF
   * - goals
     - workload pass rate 92.93% against 99% (DR-25)
   * - record
     - no ``runs/signoff.csv`` row yet (written by a run with ``--record``)

Read from the paths: the routed layout had no incremental repair after global
routing (it was skipped for that run), so the slew, capacitance and the
``u_atom.issue_pick`` setup misses had not been repaired on wires; most hold
misses are scan links across clock branches; the largest slews sit on nets
that the router left shorted.
