Placement runs
==============

Three placement runs decided the lane count, the synthesis script and the next
RTL work. All are at the slow corner with the functional constraints
(``constraints/func.sdc``), ideal clocks, 5% derates and parasitics estimated
from placement, and with every flop already swapped to its SDFH scan twin.

First placement at L = 2
------------------------

The first full synthesis gave 300,323 cells, and placement at 52% utilization
needed a die of 363.7 x 243.8 um. Timing-driven global placement ran for over
25 minutes in its rebuffering pass without progress, so it is off
(``GPL_TIMING_DRIVEN = 0``). After detailed placement:

.. code-block:: text

   wns max -1943.57
   tns max -9532605.00
   Startpoint: g_lane[1].u_lane.u_monomial.pick_quad$_DFF_P_
   Endpoint: g_lane[1].u_lane.s11_h0[22]$_DFF_P_
                               -1943.6   slack (VIOLATED)

Flat synthesis had merged the slot and select registers of all multiplier
groups into one flop each, and the resizer drove their loads through long
buffer chains. This run, with the cell count of the first synthesis, set
L = 1.

L = 1, before timing repair
---------------------------

RTL of commit 6c48844 with the lane's second round in progress (not a commit
of its own). Synthesis 147,978 cells, die 286.0 x 192.0 um (core 281.9 x
187.7 um), utilization 51.8% from synthesis and 55.5% after placement. Run
times at eight threads: synthesis 6 min, floorplan 5.5, global placement 7.5,
resizing 5, detailed placement about 9.

.. code-block:: text

   wns max -1129.97
   tns max -1432128.88
   worst slack min -10.63
   u_commit.sum_q[237]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.72 1968.69 -1129.97 (VIOLATED)
   u_atom.u_embedding.u_macro/addr_in[0] (fakeram7_128x64)   58.00   47.37  -10.63 (VIOLATED)

About 3,600 endpoints failed: the density commit 1,302, screening 432,
dispatch 325, lane monomials 315, force bank 306, the rest spread over the
lane. The worst path is the commit's ``sum_valid`` through the target compare
and the take select into the enable of 768 sum flops, behind a chain of about
20 buffers. The hold misses at the embedding table's address pins are before
any hold repair.

L = 1 with timing repair
------------------------

To see how much of this the resizer can take, ``repair_timing -setup`` ran
on the database of the previous run (script in the run folder, not part of
the flow). It was stopped after about 4,000 moves in 35 minutes, when the worst
slack had gone from -1,130 to -209 ps, with the commit's sum path and the
lane's accumulator chain still at the top. The remaining paths need RTL work: the commit path must be
split over a register stage, and the lane needs the synthesis change below.

Synthesis script
----------------

Measured on the lane alone (placement of the lane, same corner and derates,
timing repair allowed SLVT), the flow's ABC speed script turned wide adders
into ripple-like chains of about 30 logic levels. A plain structural mapping
(``strash; &get -n; &nf; &put``, LVT only) gave:

.. list-table::
   :header-rows: 1

   * - lane RTL
     - speed script
     - plain mapping
   * - before the second round
     - -361 ps, 108,931 cells
     - -23.5 ps, 79,228 cells
   * - after the second round (commit e329283)
     - -152 ps, 84,853 cells
     - 0 ps, 81,140 cells

Commit 36778a9 puts the plain mapping into ``flow/synth.tcl``.

Commit b14fdb4
--------------

Commit b14fdb4 has the plain mapping, the lane's second round and the density
commit's registered target and staged adder. Synthesis gave 139,841 cells
(27,104 um2 with the macros), and the CI run placed it globally in a core of
280.4 x 186.8 um at 51.7% (55.0% after global placement), with ``signoff run
--early`` passing. The same commit then went on to detailed placement, but
the resizer's ``repair_design`` stayed on one net for over 20 minutes at
22,806 nets remaining, and it was stopped. Timing after global placement, before
any buffering, is not a useful figure (a valid flop of the commit drives 787
bank data pins unbuffered). So the whole tile's placed timing for this commit
is not measured yet. The next run should find the net that stalls the resizer
(most likely ``scan_en`` or a bank-write valid with several hundred loads) and
buffer it in the RTL or before ``repair_design``.

Buffer trees and the first RTL timing round
-------------------------------------------

The stall of the b14fdb4 run was the resizer's repair of ``scan_en``, which
reaches about 18,000 scan flops and clock-gate test pins (a debugger showed
``RepairDesign::repairNet`` recomputing delays on that net for over 20
minutes). The same repair strung other wide selects into chains of buffers
(up to 30 in a row, about 850 ps, on a lane select of 1,147 loads), because
the loads lie spread over the die. ``flow/fanout_tree.tcl`` now builds a
tree by location for every signal net of more than 24 loads right after
global placement (1,416 nets, 5,250 buffers), and the resizer then sizes it.
The flow's own constraints also stopped timing ``scan_en`` and ``test_mode``
against the core period (they are static, and each sign-off mode holds them by
case analysis); a quarter of the shift period bounds them instead.

On the database of the b14fdb4 run, before timing repair:

.. list-table::
   :header-rows: 1

   * - resizer input
     - repair_design
     - worst slack
     - total slack
     - failing endpoints
   * - as placed (scan enable timed at 889 ps)
     - 211 s
     - -990 ps
     - -3,248 ns
     - 20,704
   * - with the trees and the scan bound
     - 58 s
     - -731 ps
     - -439 ns
     - 2,233

The worst paths then lay in the dispatch's ready logic (about 25 gate levels
behind the queue's read pointer), the atom unit's issue select, the screening
load from the dispatch queue, the lane's set logic and the force bank's base
select. Commits 8ee1ac3, bd8856f and 1b00de3 rework them (one-hot selects,
registered queue head, terms precomputed for both outcomes, a registered atom
change in the lane). Placement of the RTL before and after, with the same flow
(commit 1836009's flow files; run folders ``meam_tile`` and ``meam_tile2``),
after resizing, before timing repair, at SS with ideal clocks:

.. code-block:: text

   RTL of b14fdb4:  worst slack max -687.71   tns max -639437.81
   RTL of 1b00de3:  worst slack max -357.11   tns max  -55463.27
   u_atom.issue_weight[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  818.16 1175.26 -357.11 (VIOLATED)
   u_dispatch.wait_full$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  826.23 1163.25 -337.01 (VIOLATED)
   u_screen.s0_entry[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.89 1131.26 -292.37 (VIOLATED)

A setup repair of that last placement (``repair_timing -setup`` with sizing,
buffering and cloning, 816 s, the script that ``flow/place_repair.tcl`` now
runs in the flow) gave:

.. code-block:: text

   worst slack max -157.92
   tns max -7575.51
   u_dispatch.coef_newest$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)  833.29  991.21 -157.92 (VIOLATED)
   u_dispatch.coef_due[0][2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  833.81  991.47 -157.67 (VIOLATED)
   u_screen.s0_entry[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.81  919.44  -80.63 (VIOLATED)

All endpoints under -80 ps were then in the dispatch and the screening entry,
on paths from the west pair and triplet ports (355 ps of the period already
spent outside), which commit 6cf22b7 moves onto registers.

Second RTL round and placement repair in the flow
-------------------------------------------------

Commits 42f264d, 6cf22b7 and b16cde2 took the remaining long paths: the atom
unit's next slot as a register, the control's enables clear of
``force_ready``, the dispatch reading a pass's pair beat from registers loaded
while it waits at the port, and the lane's selects registered a cycle early
with the V multipliers recoding the factor. ``flow/place_repair.tcl`` now runs
the setup repair of the trial above inside the flow, after resizing and
before detailed placement.

Run ``meam_tile3``, RTL of b16cde2 with the flow files of commit 21f3b04: synthesis 136,216 cells (26,878 um2 with the macros),
die 283.3 x 190.2 um (53,904 um2), core 279.3 x 186.0 um, 52% from synthesis
and 57% after placement, 150,162 instances placed. The placement repair took
379 s (474 failing endpoints at its start, 142 buffers, 518 cells resized, 171
of them to another Vt, 7 clones). After detailed placement, at SS with ideal
clocks, 5% derates and scan flops:

.. code-block:: text

   worst slack max -2.54
   tns max -6.49
   worst slack min -3.77
   g_lane[0].u_lane.acc_data[758]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.16  835.71   -2.54 (VIOLATED)
   g_lane[0].u_lane.acc_data[756]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.13  835.03   -1.90 (VIOLATED)

Four endpoints fail, by at most 2.5 ps, against the aim of about -45 ps
(5% of the period). Hold is not repaired before the clock tree.

Not run here: clock tree, routing and hold repair.
