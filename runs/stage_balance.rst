Lane stage balance and register copies
======================================

The stage check and the fanout check on the layout of ``meam_tile4`` left the
lane stages ``s1``, ``s2``, ``s16`` and ``s17`` with far more than 150 ps of
slack, and 601 datapath registers over 16 sinks. We changed the RTL of the
lane, the screening unit and the atom unit without changing a latency, and
checked the result with unit synthesis and the flow's own synthesis step. No
layout has been run on the changed RTL, so every figure after the change below
is an estimate.

Stage slack
-----------

The check groups flops by their names in the netlist, and synthesis names a
flop after a wire on its output. ``s1_e`` was named ``e_next`` after the input
of the monomial multipliers, so ``s1`` was measured on the pair fields alone,
which are plain captures of the dispatch's registers. The same happened to the
squares of ``s3`` (named after the inputs of their rounding). Both now carry
``keep`` on their declarations. ``s1_e`` itself is unchanged and had 129 ps
after placement and 39 ps after routing in ``meam_tile4``.

Two pieces of logic moved into earlier stages.

- The six rows of the three squares are reduced to four in their multiply
  cycle (``s3_r2_rows``), where the squares have no rounding carry to resolve.
  The sums for ``r^2`` and ``t2`` in the next cycle take five rows instead of
  seven. Reducing them to two rows left ``s3`` at -44 ps in unit synthesis,
  and to three rows at 33 ps, so one level of counters stays (97 ps).
- ``B`` of z is resolved as it is held in ``s16_bz``, and ``B`` of x and y as
  it is loaded for the sum with ``A``, so ``V`` adds four rows instead of five.
  ``s16`` still stays far above the target.

``s2`` and ``s17`` hold only copies (the unit vector, the pair fields), and no
work can move into them at the fixed offsets. The plan's stage table gives the
reasons, and ``s17`` belongs to the lane's sequencing, which this change leaves
alone. The screening stages are reported by the check and not held to the
target.

The unit figures are from ``tests/unit/synthesize density_lane`` (no wires, no
buffers), whose stage rows group the registers as the check does. Across the
arithmetic stages ``s4`` to ``s15`` the placed slack of ``meam_tile4`` was 116
to 369 ps below the unit figure (median about 220 ps), and the routed slack,
with no repair after global routing, 191 to 533 ps below it. The estimate
after the change adds the change in the unit figure to the ``meam_tile4``
figure of the same stage.

.. list-table:: Worst slack per stage (ps)
   :header-rows: 1

   * - stage
     - unit before
     - placed, ``meam_tile4``
     - routed, ``meam_tile4``
     - unit after
     - placed estimate
     - routed estimate
   * - ``s1``
     - 696 (pair fields)
     - 626
     - 579
     - 287 (``s1_e``)
     - 129
     - 39
   * - ``s2``
     - 760
     - 437
     - 292
     - 760
     - 437
     - 292
   * - ``s3``
     - not listed (squares 177)
     - not listed (squares 215)
     - not listed (squares 155)
     - 97
     - 80 to 135
     - 30 to 75
   * - ``s4``
     - 156
     - 40
     - -35 (``s4_e_temp``)
     - 229
     - 113
     - -35
   * - ``s5`` to ``s13``, ``s15``
     - unchanged
     - 5 to 167
     - -291 to 127
     - unchanged
     - unchanged
     - unchanged
   * - ``s14``
     - 268
     - 54
     - 31
     - 264
     - 54
     - 31
   * - ``s16``
     - 773
     - 737
     - 669
     - 522
     - 485
     - 417
   * - ``s17``
     - 773
     - 469
     - 409
     - 773
     - 469
     - 409

The paths of the third cycle that load the quadratic multipliers' digit
registers from ``t2``, which were the worst of the lane after routing (-132 ps),
gain 80 ps in unit synthesis. The ``s3`` estimate spans the two offsets seen on
the multiply cycle in ``meam_tile4``: the other products' rounding registers
(-15 ps placed against unit) and the squares (+39 ps). The routed misses of
``s4`` to ``s12`` come from the missing repair after global routing and are
not changed here.

The placed figures of ``meam_tile4`` come from the stage check's script on
``3_place.odb`` (placement parasitics, ideal clocks), and the same script on
``4_cts.odb`` gave figures within 60 ps of them. The routed figures are the
check's own output on ``6_final.odb``.

Register copies
---------------

The fanout check's full list on the routed ``meam_tile4`` had 578 lane
registers over 16 sinks, all multiplicands of Booth multipliers with eight
digits (``mcand`` of the monomial, quadratic and cubic multipliers and
``s14_gs``): two partial-product cells per digit and the scan link, 17 sinks.
The other 23 were in the screening unit (table indices, the factor shift, the
first flag of the sum, the multipliers of two Booth products, the saturation
bits of ``R``) and the atom unit's weight.

In ``3_place.odb`` the sinks of one half of the digits sit closer together
than all of them: over the 579 multiplicand bits, the median half-perimeter of
the sinks' box is 20.8 um for all sinks, 12.0 um for digits 0 to 3 and 13.7 um
for digits 4 to 7, with the two centres 7.5 um apart. Each such register now
has two copies, ``mcand_low`` and ``mcand_high`` (``s14_gs_low`` and
``s14_gs_high``), one per half of the digits. The screening unit's registers
have one copy per third or half of the table, shifter or partial products that
they select, and the weight's sign one for the upper operand bits.

Every copy is in a ``keep`` process of its own. Yosys merges equal registers
otherwise, including a plain register into a kept one (``s2_e`` is merged in
this way into a copy of the monomial multipliers' sign digits). A one-bit wire
that aliases a flop's output names the flop after the wire, so the partial
products are written without one.

The flow's synthesis step (``make synth``) was run on the changed RTL. Its
netlist counts the loads of each flop before scan, and the prediction is a
datapath register with 16 to 23 loads, since scan adds one sink and nets of
more than 24 loads get buffer trees after placement. On the ``meam_tile4``
netlist this gives 624 registers against the 601 that the layout check found.

.. list-table:: Flow synthesis, datapath registers
   :header-rows: 1

   * - netlist
     - flops
     - 16 to 23 loads
     - 12 to 15 loads
   * - ``meam_tile4``
     - 18,193
     - 624
     - see the check's list
   * - this change
     - 18,926
     - 15
     - 17, at most 14 loads

Every lane copy drives 8 or 9 loads. The 15 registers left in the band are the
sign digits 0 and 7 of the quadratic multipliers (23 loads, 13 to 14 sinks
after repair in ``meam_tile4``) and bit 111 of ``s4_quad`` (21 loads, not over
16 sinks in ``meam_tile4``), all as before the change. The 17 registers with 12
to 15 loads are in the screening unit (index, slope and step registers), the
atom unit and the force bank.

.. list-table:: Flip-flops added (flow synthesis)
   :header-rows: 1

   * - unit
     - before
     - after
     - what
   * - lane
     - 8,721
     - 9,354
     - 584 multiplicand and ``Gs`` copies, 125 ``s3_r2_rows``; ``s16_bz`` and
       ``b_part`` each 40 fewer
   * - screening unit
     - 1,224
     - 1,323
     - 99 copies of index, shift, multiplier and flag registers
   * - atom unit
     - 1,442
     - 1,443
     - the weight's sign

Tests
-----

The lane, screening-unit and peripheral unit tests, the latency test (24 and
28 cycles), the four-state reset simulation, and ``signoff run`` with bench,
coverage and mutants pass on the changed RTL:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 195 s
   PASS  coverage     4 of 4 items passed, 205 s
   PASS  mutants      2 of 2 items passed, 543 s
   figures: bench_pass_rate_pct=92.93 bench_cycles=54352

The mutants caught are 29 of 30 and 20 of 20. The survivor inverts a recoding
term of the screening unit's cmin multiplier (``u_screen.u_cmin``), whose
operand was not changed here.

Not run
-------

- No placement or routing of the changed RTL, so the stage and fanout checks
  have not run on it.
- The formal comparison of the copies with the RTL (it is open on the whole
  design, see the pending list).
- The screening unit's load counts depend on how ABC maps its tables. Four
  splits of the screening table's index were tried before this one, and a
  two-level read of the table (entries by bits 5:2, then bits 1:0) gave more
  loads, not fewer.

Second pass on ``meam_tile13``
------------------------------

The stage check on the routed layout of ``meam_tile13`` left ``s1`` at
580.0 ps over 17 registers and ``s11`` at 224.0 ps over 24 registers. We read
the routed netlist (``6_final.v``) for the registers that the check counted,
and timed the routed database with the check's corner, constraints and
extracted parasitics (SS, ``constraints/func.sdc``, ``6_final.spef``) for the
registers that it missed.

``s1`` was measured on the pair fields of the lane control alone:
``s1_entry[1:0]``, ``s1_home[6:0]`` and ``s1_nbr[7:0]``, plain captures of the
dispatch's registers. The 48 flops of ``s1_e`` were there, but named after the
front end's output, and an inverter on their ``QN`` drove the net ``s1_e``:

.. code-block:: text

   SDFHx1_ASAP7_75t_L \g_lane[0].u_lane.u_front.e_next[0]$_SDFFCE_PP1P_
   Startpoint: u_dispatch.prep_d[36]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_front.e_next[17]$_SDFFCE_PN1P_
           108.4   slack (MET)

The ``keep`` on ``s1_e`` held in unit synthesis, which flattens before it
names flops, but not in the flow's synthesis. The 580.0 ps is real for the
pair fields, but the stage's own arithmetic had 108.4 ps, inside the target.
The unit vector now has the name ``s1_e`` on every net between the front end
and the monomial multipliers, and the flow's synthesis (``make synth``) names
all 48 flops ``u_front.s1_e``, so the check will count 65 registers in ``s1``.
The cell count does not change (157,551).

``s11`` holds ``s11_h1[23:0]`` of the radial unit and nothing else. It is
loaded from the saturation of ``s8_i_total`` at offset 10, and its worst path
is the 33-bit range test and the select of ``h``. That logic also feeds ``h2``
to the quadratic multipliers, ``s9_h3`` and ``s12_h0``, so it cannot grow:

.. code-block:: text

   from s8_i_total to u_quadratic.g_mul.mcand_high   -52.2
   from s8_i_total to u_quadratic.g_mul.mcand_low    -44.1
   from s8_i_total to u_scale.g_mul.mcand            137.1
   from s8_i_total to u_radial.s12_h0                148.9
   from s8_i_total to u_radial.s9_h3                 210.5
   from s8_i_total to u_radial.s11_h1                224.0

The plan's stage table gives the reason in full. ``s11`` stays over the target.

The radial multiply cycle held the worst path of the tile (-152.0 ps, from
the table's output register ``u_radial.u_ram.rdata`` through a range gate and
five counter levels to ``s7_i_sum``). The top Booth row, the slope times digit
8 of the fraction, is now registered apart (``s7_i_top``) and added in the
rounding cycle. The nine rows left need one counter level fewer, and a pair
outside the table has its fraction cleared, so the gate on the slope is gone.
The top row joins the kept bits beside the 16-bit carry of the dropped bits,
so the rounding cycle does not lengthen.

.. list-table:: Worst slack per stage, before and after (ps)
   :header-rows: 1

   * - stage
     - unit before
     - unit after
     - routed, ``meam_tile13``
     - routed estimate
   * - ``s1``
     - 287.0
     - 287.0
     - 580.0 (pair fields), 108.4 (``s1_e``)
     - 108.4
   * - ``s2``
     - 760.4
     - 760.4
     - 331.1
     - 331.1
   * - ``s3``
     - 97.1
     - 97.1
     - -90.2
     - -90.2
   * - ``s4``
     - 228.8
     - 228.8
     - 46.4
     - 46.4
   * - ``s5``
     - 246.6
     - 246.6
     - 17.0
     - 17.0
   * - ``s6``
     - 313.5
     - 315.5
     - -23.4
     - -23.4
   * - ``s7``
     - 195.5 (``s7_i_sum`` under wire names)
     - 248.1
     - -152.0
     - -99.4
   * - ``s8``
     - 259.6 (``s8_i_total`` 263.3)
     - 259.6 (``s8_i_total`` 292.3)
     - -33.0 (``s8_i_total`` 59.7)
     - -33.0 (``s8_i_total`` 88.7)
   * - ``s9`` to ``s10``
     - 188.1 to 259.6
     - unchanged
     - -38.9 to -22.6
     - unchanged
   * - ``s11``
     - 487.2
     - 487.2
     - 224.0
     - 224.0
   * - ``s12`` to ``s15``
     - 264.0 to 395.9
     - unchanged
     - -30.8 to 2.1
     - unchanged
   * - ``s16``
     - 521.5
     - 521.5
     - 387.3
     - 387.3
   * - ``s17``
     - 728.6
     - 728.6
     - 643.4
     - 643.4

The unit figures come from ``tests/unit/synthesize density_lane``. The
estimate adds the change of the unit figure to the routed one, and keeps the
routed figure where the logic did not change (the 2 ps of ``s6`` is mapping
noise). ``s7`` then stays below zero, set by the same path, with
``u_quadratic.s7_p2_total`` next at -45.9 ps. The lane grows by 50 cells and
32 flops in unit synthesis (87,301 cells), and the tile by 15 cells and 30
flops in the flow's synthesis (157,566 cells, 22,964 flops), where the two
digit registers of digit 8 that no longer have loads are dropped.

Two other findings were left as they are:

- ``s3`` ends at -90.2 ps on ``s3_r2_rows``, and the rounding registers of the
  monomial multipliers in the same cycle at -102.8 ps. On the worst of them
  the launch clock arrives at 791.1 ps and the capture clock at 615.1 ps, so
  the miss is the tree's skew, not the logic.
- The ``h2`` multiplicand paths of the quadratic multipliers (-52.2 ps above)
  end in registers without an ``s<N>_`` name, so the stage check does not
  report them.

The lane unit test (three lanes, three seeds), the screening-unit test, the
latency test (24 and 28 cycles), the model's tests (14 of 14) and
``signoff run`` with design, bench, coverage and mutants pass on the changed
RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 284 s
   PASS  coverage     4 of 4 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 804 s
   figures: bench_pass_rate_pct=99.42 bench_cycles=52299

The mutants caught are 30 of 30 and 20 of 20. With the top row selected by
digit 7 instead of digit 8, or with the fraction of an outside pair not
cleared, the lane unit test fails on lane 0, seed 1 (274 and 159 errors).

No layout was run on these changes. Every figure after the change is an
estimate from unit synthesis, and the stage check has not counted the renamed
``s1_e`` on a placed or routed database. The formal comparison of the netlist
with the RTL was not run.



Sign bits of the scaled displacement (run meam_tile13)
------------------------------------------------------

The fanout check on the routed layout of ``meam_tile13`` left three datapath
registers over 16 sinks, all in the screening unit:

.. code-block:: text

   u_screen.p1_scaled[15]$_SDFF_PN0_                                19
   u_screen.p1_scaled[31]$_SDFF_PN0_                                19
   u_screen.p1_scaled[47]$_SDFF_PN0_                                17
   fanout: 16058 datapath registers, worst 19 sinks, 3 over the limit of 16

These are the sign bits of the three axes. Each squares its axis through the
one's complement, so the sign drives the fold of all 15 magnitude bits and
the ``2v + 1`` row. ``screen_square`` now takes the sign a second time
(``negative_copy``) for the upper half of the fold and for that row, and the
screening unit gives it a kept register copy of each axis's sign
(``p1_negative``); the other two squares pass their own sign bit or zero. In
the flow's synthesis step the three sign registers now have 9 loads each and
the copies 12 to 13, against 18, 18 and 16 loads for the sign registers in
the synthesis of ``meam_tile13``. No layout has been run on it. The screening unit test, the
latency test and ``signoff run --only design,bench,coverage,mutants`` pass on
the change.


Recoded digits of the unit vector (run meam_tile20)
---------------------------------------------------

The fanout check on the routed layout of ``meam_tile20`` left one datapath
register over 16 sinks, and three more at 16:

.. code-block:: text

   g_lane[0].u_lane.u_monomial.negative[4]$_DFFE_PP_                17
   g_lane[0].u_lane.u_monomial.one[16]$_DFFE_PP_                    16
   g_lane[0].u_lane.u_monomial.one[17]$_DFFE_PP_                    16
   g_lane[0].u_lane.u_monomial.one[32]$_DFFE_PP_                    16
   fanout: 16088 datapath registers, worst 17 sinks, 1 over the limit of 16

These are the Booth digits of the unit vector (``one``, ``two``,
``negative``), which the monomial unit registered twice per axis, one copy
for each pair of its four multipliers on that axis. Each multiplier now has
its own kept copy (``one[m]``, ``two[m]``, ``negative[m]`` for multiplier
``m``): 288 digit registers in place of 144. In the flow's synthesis step
(``make synth`` into a scratch build folder) the most loads on one of them
fell from 50, 48 and 54 (``one``, ``two``, ``negative``, synthesis of
``meam_tile19``) to 25, 24 and 27, and the design from 157,997 to 158,163
cells. The lane unit test passes (9 runs). No layout has been run on it, so
the fanout check after routing has not seen it.


Both checks on the layout of ``meam_tile24``
--------------------------------------------

The routed and extracted layout of ``meam_tile24`` (RTL of 9a78c38, with the
digit copies above; routed without the ECO stage, Sign-off runs) is the first
with the copies. The fanout check passes there:

.. code-block:: text

   g_lane[0].u_lane.u_control.s13_entry[0]$_DFFE_PP_                15
   g_lane[0].u_lane.u_control.s13_entry[1]$_DFFE_PP_                15
   u_screen.s9_g_index_middle[3]$_DFFE_PP_                          15
   fanout: 16232 datapath registers, worst 15 sinks, 0 over the limit of 16

The stage check at SS, on the extraction of the final report: ``s1`` 103.6 ps
(182.2 on ``meam_tile20``) and ``s11`` 47.2 ps (192.2) are now within 150 ps,
and ``s3`` to ``s15`` lie between -19.0 and +47.2 ps. ``s2`` (303.3 ps),
``s16`` (219.4 ps) and ``s17`` (561.0 ps) stay over, for the reasons above.
This layout also differs from ``meam_tile20`` in its global-route stage, which
moved cells with setup slack to spare to RVT, so the change in ``s1`` and
``s11`` is not the copies' alone.
