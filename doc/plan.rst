MEAM tile plan
==============

The MEAM tile is one flat block, ``meam_tile``, that computes the angular
partial densities, the embedding terms and the angular forces of one
interaction tile. It is hardened once on ASAP7 for 1.125 GHz, and the die places
it 32 times. The neighbor-list engine abuts it on the west and the
force-reduction ring lies farther east. The plan was about 50,000 standard
cells and ten SRAM macros, with the lane count L (1 to 3) as the sizing
parameter. The first synthesis chose L = 1, at about 148,000 cells (run record
First synthesis and the lane count, and MEAM tile design review, DR-24).

A time step has a density pass, an atom phase and a force pass. In the density
pass the scheduler streams every pair of the tile, sorted by home atom, with
its triplets, and the lanes accumulate 24 partial-density words per home atom.
In the atom phase the per-atom unit turns each atom's densities into its
embedding energy and 24 force coefficients. In the force pass the scheduler
replays the pairs, the lanes scatter forces into the force bank, and a drain
sends all 256 force records east. The arithmetic and the sequencing are fixed
in the MEAM tile specification, the unit contracts in MEAM tile units, and the
ports and registers in MEAM tile interface.


Units and data flow
-------------------

Pairs and triplets enter on the west edge straight into the dispatch registers. The
dispatch gives pair k of a pass to lane ``k mod L`` when its beat is accepted,
and the lane prepares the table lookup, the monomials and their products while
the screening unit works through the pair's triplets. The screening factor
reaches the lane 14 cycles after the last triplet. In the density pass each
lane hands closed sets of 24 words to the commit, which adds the lanes' sets of
one atom and writes the atom once into the three density banks. In the force
pass each lane sends the force of every pair on its neighbor, and once per home
atom the summed opposite force, to the force bank.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - zone
     - root clock gate
   * - stream inputs
     - ``lane_dispatch`` input registers
     - west edge
     - none
   * - dispatch
     - ``lane_dispatch``
     - west
     - none
   * - screening
     - ``screen_unit``
     - west
     - own
   * - lanes
     - ``density_lane`` (L)
     - centre bands
     - one per lane
   * - radial table
     - ``radial_table``
     - centre, west end
     - own
   * - density commit and banks
     - ``density_commit``
     - north centre
     - own
   * - per-atom unit, embedding table, derivative bank
     - ``atom_unit``
     - north east
     - own
   * - force bank and output stage
     - ``force_bank``, ``force_out``
     - east
     - own
   * - control
     - ``tile_ctrl``
     - south centre, near the clock root
     - none
   * - host interface
     - ``ahb_slave``, ``cdc_ahb``
     - north west
     - own, on clk_fab

Every unit is built at full size for the chosen L. The ten macros do not
depend on L.

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
     - area (um2)
   * - radial table
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.80
     - 1,556.1
   * - density banks
     - ``fakeram_256x128``
     - 3
     - 16.72 x 84.00
     - 4,213.4
   * - embedding table
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.60
     - 361.2
   * - derivative bank
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.00
     - 702.2
   * - force bank
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - 1,123.6
   * - total
     -
     - 10
     -
     - 7,956.5

The sizes are those of the macros' LEF views in the ASAP7 platform. Every
macro has all its signal pins on its west edge in M4, and its supply rails in
M4 across its full width.


Arithmetic choices
------------------

Several choices keep square roots and divisions out of the datapath. They
differ from the plan as first drawn up and are recorded as changes in MEAM tile design
review.

- The radial table holds the angular channels as ``h_l = f_l / r^l``. The
  product of ``h_l`` with a monomial of the displacement equals ``f_l`` times
  the same monomial of the unit vector, so the lanes do not form ``1/r`` or the
  unit vector.
- The radial table is indexed by ``r^2`` in the normalized unit of 8
  angstroms. The row and the fraction are bit fields of ``r2n``, so no square
  root is needed. The rows are uniform in ``r^2``, which makes them coarser in
  ``r`` at short range.
- The background density is formed squared, and the embedding table is taken
  over its square in intervals of one half.
- The per-atom unit writes the atom's 24 force coefficients ``a_k`` over its
  densities in the density banks. The force pass needs all 24 per home atom,
  and the derivative bank's four words per atom could not hold them. The
  derivative bank keeps the embedding energy, the slope and the squared
  background density.
- The force holds the screening factor constant. Triplet beats carry squared
  distances only, so the tile cannot form directions to third atoms, and the
  screening derivatives are not part of the tile's force.
- The screening factor is formed from an exact sum of base-2 logarithms, so it
  does not depend on the order of the third atoms.

Note that the channel scaling is left to the host. The tables and weights
have fixed formats (``h_l`` and the weights both within plus and minus 8), and
a potential must be scaled to fit them. Each channel carries a separate scale,
and the weights carry the inverse squares of the scales times one common
factor. MEAM tile design review records the case of an unscaled potential.


Pipeline and latency
--------------------

A lane takes one pair every four cycles, and lane ``n`` starts a pair only in
cycles with ``frame == n`` of the free-running four-cycle frame. Its
radial-table read therefore falls in a separate slot, and the lanes share the
single-port table without arbitration. Slot 3 serves host accesses when no
pass runs. In the force pass at L = 1 the lane keeps this rate only for home
atoms of about three pairs or more (MEAM tile design review, DR-20).

A lane splits into a front end and a back end. The front end does everything
that does not need the screening factor S, at fixed offsets from the start,
and writes the pair's 24 density words (density pass) or its vector V (force
pass) into one of four result entries. The back end multiplies an entry by its
factor and adds the products into the open set, or sends the force to the
bank. Because the front end needs no factor, a pair may start before its
triplets have been screened, and the lane keeps starting pairs while the
triplets of earlier pairs run long. The back end takes 3 cycles per pair in
the density pass and 2 in the force pass, against 4 for the front end, and it
catches up once the factors come in. A pair without triplets carries the
factor 1 from its pair beat.

The dispatch commits a pair (takes its last triplet, or the pair beat of a
pair without triplets) only when its first back-end cycle X will come in time.
MEAM tile specification, section Acceptance rule, fixes when that is. The ready
outputs come straight from registers. The worst case that the rule allows:

.. list-table::
   :header-rows: 1

   * - step
     - density pass
     - force pass
   * - triplet register
     - 1
     - 1
   * - screening (products in ``r^2`` units, logarithms, ``log2 f_c``, exact sum)
     - 11
     - 11
   * - base-2 exponential, factor into the lane's factor order
     - 2
     - 2
   * - factor waits for its entry and for the back end (``X - t_last - 14``)
     - up to 6
     - up to 8
   * - products with S in the back end, 8 words per cycle, accumulation in the last
     - 4
     -
   * - products of S with V, x and y then z, rounding, force register
     -
     - 4
   * - force-bank read, add and write of j, with forwarding
     -
     - 2
   * - worst total
     - 24
     - 28
   * - limit
     - 24
     - 28

A pair that goes straight through reaches the back end 14 cycles (density) or
17 cycles (force) after its start, the first cycle after the front end has
written the last item that the back end reads. A pair that has not started
when its last triplet comes is committed only as the lane's next pair to
start, in the next slot of the lane. It therefore starts within 4 cycles, and
each commit knows its X at once. The four result entries set how far the lane
runs ahead. While four entries are in use or reserved by pairs still waiting
for triplets, the lane stops starting.
MEAM tile units, section Pair life in the lane, gives the write and read
cycles.

Because the ready outputs are registers, the rule is stated as what they
compute a cycle ahead from the state then. A triplet that first shows up in a
cycle cannot be seen a cycle before. A pair without triplets that is taken
while a last triplet may come must therefore also fit behind the pair of that
triplet, and when both come its factor follows one cycle later.

The schedule model (``model/schedule.py``) plays the rule on the workload case
and on burst sequences at every frame phase, with the ready outputs formed a
cycle ahead. For the design as built (design "next slot") it predicts 99.45%
in the lowest pass of the workload (99.68%, 99.68%, 99.50% and 99.45% in the
four passes, each the lowest of the four frame phases), against the
specification's 99%, and 82.5% to 83.7% on the burst sequences. The workload
run of the testbench on the RTL as built gives 99.71%, 99.68%, 99.53% and 99.42% in
the four passes (7,189, 7,191, 7,202 and 7,210 cycles, sign-off bench run of
this commit), against the model's 7,191, 7,191, 7,204 and 7,208 cycles at its
worst frame phase. Only the second force pass ends later than the model, by
two cycles. The tile prefetches atoms 0 and 1 at the start of the force pass
and the model does not. This may account for the difference, but it has not
been shown.

The model checks its input. On a case whose pair's only triplet has no last
flag (``tests/cases/checks/schedule_unfinished_pair``) it stops with
``triplet 2 does not follow the pair of tag 2`` and exits with 1.

Each arithmetic stage is one register-to-register step of 889 ps with scan
flops, 5% OCV and 27 ps of uncertainty. Only products of about 10 x 10 bits fit
one stage, so wider products are split into partial products and a final
addition, with rounding and accumulation folded into that addition. Lane stages
are named ``s1``, ``s2`` and so on so that their slack can be reported per
stage against the 150 ps balance target. Because the latencies are fixed, a
long path is cut by moving logic between stages and not by adding a stage.

The stage check finds a stage by the names of its registers in the netlist.
Synthesis names a flop after one of the wires on its output, which is often an
input of the next module. The ``s3`` registers therefore carry ``keep`` on
their declarations to keep their names. ``keep`` was not enough for ``s1_e``,
which the flow's synthesis named after the front end's output ``e_next`` (run
``meam_tile13``), so every net of the unit vector between the front end and
the monomial multipliers is now named ``s1_e``. A few other stage registers
still take a wire's name. Unit synthesis names ``s10_s_sum`` and part of
``s9_g_sum`` after wires of the rounding that they feed, so its rows for
``s9`` and ``s10`` leave them out. Both syntheses name ``s14_a_rows`` after
``a_rows``, and its stage is set by other registers with less slack. A port
name always takes precedence. ``s4_idx`` is therefore named ``tbl_idx``, the
registers of ``s18`` to ``s20`` are named ``frc_data``, and the check does not
list ``s18`` to ``s20``.

.. list-table:: Lane stages
   :header-rows: 1

   * - stage
     - registers
     - logic ending in them
   * - ``s1``
     - ``s1_e``, ``s1_entry``, ``s1_home``, ``s1_nbr``
     - displacement scaled, rounded and clamped to the unit vector; pair fields
   * - ``s2``
     - ``s2_e``
     - none, a copy of the unit vector for offsets 10 to 15 (see below)
   * - ``s3``
     - ``s3_square_sum``, ``s3_square_carry``, ``s3_r2_rows``
     - squares of the unit vector, their six rows reduced to four for ``r^2``
   * - ``s4``
     - ``s4_quad``, ``s4_e_temp``, ``s4_idx``, ``s4_fr``, ``s4_in_range``
     - rounding of the monomials, ``t2``, ``r^2`` and the table index
   * - ``s5`` to ``s10``
     - ``s5_p1`` to ``s10_q3z``
     - linear force sums, interpolation, slope products, ``P2`` and ``Q3``
   * - ``s11``
     - ``s11_h1``
     - saturation of ``h1`` (see below)
   * - ``s12``
     - ``s12_h0``, ``s12_phi``
     - saturation of ``h0``, density words 4 to 14
   * - ``s13`` to ``s15``
     - ``s13_phi`` to ``s15_phi``, ``s14_gs``, ``s14_a_rows``
     - density words 15 to 23 and 1 to 3, ``Gs`` and ``A``
   * - ``s16``
     - ``s16_bz``
     - the two rows of ``B`` of z added (see below)
   * - ``s17``
     - ``s17_entry``
     - none, the result entry that takes z of ``V``

Four stages cannot be filled at their fixed latencies.

- ``s2`` holds only the copy of the unit vector. The work of offset 1 is the
  Booth recoding of the vector and the choice of the slot-2 multiplicand, and
  both end in registers inside the multipliers. No product can start in offset
  1, because the multipliers' digit registers hold the previous pair's vector
  for its last products in slot 1 (its offset 5, this pair's offset 1).
- ``s11`` holds ``h1``. The radial multiplier gives ``h3``, ``h2``, ``h1``
  and ``h0`` one per cycle at offsets 8 to 11, and the logic ending in
  ``s11_h1`` is the saturation of the radial sum, which all four channels
  share. The same logic carries ``h2`` straight into the multiplicands of the
  quadratic multipliers at offset 9. Those paths had -52.2 ps after routing
  in run ``meam_tile13`` (``s12_h0`` 148.9 ps), and the stage cannot take more
  work. ``h1`` is not known before offset 10, and it must be held until the ``B``
  multipliers take it at offset 11 (force pass) and the cubic multipliers at
  offset 12 (density pass). Each of them picks its multiplicand from several
  held channels in one AND-OR level, which cannot move ahead of the holding
  register.
- ``s16`` holds ``B`` of z from offset 14 to 16. The next pair's ``B`` takes
  the accumulator at offset 15, and the single ``A`` multiplier forms ``A`` of
  z only at offset 16, so the sum with ``A`` cannot start earlier. The two rows
  of ``B`` are added as it is held, which is all the work available to it.
- ``s17`` holds the entry number of the pair for the write of z of ``V`` and
  has no arithmetic.

The radial multiply cycle (offset 6 for ``h3``) starts at the output register
of the table macro, and it ended with the worst slack of the tile after
routing (-152.0 ps in run ``meam_tile13``). Digit 8 of the fraction is 0 or
+1, so its row is the slope itself. That row is registered apart
(``s7_i_top``) and added to the kept bits in the rounding cycle, which leaves
nine rows and one counter level fewer in the multiply cycle. A pair outside
the table has its fraction cleared as well as its row, so the first slope
needs no range gate on its way from the macro.

Because the displacement operands and the pass select fan out to every
multiplier of a lane, each lane registers a local copy of them. A datapath register that
drives more than 16 sinks after routing is copied in the RTL, aiming at 11
loads and the scan link per copy, and each copy serves one group of sinks that
sit together in the placed database. The multiplicands of the lane multipliers
and ``Gs`` have one copy for each half of the Booth digits. In the screening
unit the index, shift and multiplier registers have one copy for each part of
the table, shifter or partial products that they select, the sign bit of each
axis of the scaled displacement has one for the upper half of its square's
fold and the ``2v + 1`` row (``p1_negative``), and the atom unit's weight has
one for the upper operand bits. Each copy is written in a separate
``keep`` process, because Yosys merges a plain register into a kept one with
the same input. Each copy also has a distinct name, so that the formal
comparison matches it to the RTL. Nets of more than 24 loads get buffer trees
after placement instead. Synthesis uses LVT cells and lets placed timing swap
to SLVT only where a path needs it, to stay within the 25% SLVT share. The
global-route stage then moves cells with setup slack to spare to RVT (section
Idle and full load).


Size and lane count
-------------------

The first synthesis runs the full RTL at the planned L of 2 and reports the
cell count of every unit, hold buffers at the macro inputs and scan included.
The lane count then follows from

.. code-block:: text

   cells(L) = cells(common) + L * cells(lane)

and the L chosen is the one in 1 to 3 whose total comes nearest 50,000 cells. The ten
macros have 1,415 input pins. Without the 14 clock pins and the 256 write-mask
pins of the force bank, which are tied, 1,145 inputs are driven from flops and
can need hold buffers, so they are counted in the budget. The figures and the
chosen L are in the runs table.

The first estimate of about 50,000 cells did not hold. The first synthesis
gave 115,000 cells per lane at L = 2 and 148,000 for the tile at L = 1,
because the force kernel needs far more products than the estimate counted.
The gradient of the 24 angular words takes about 100 products per pair in the
force pass, where the estimate had about 48, so a lane that takes one pair
every four cycles needs about 28 multipliers. We chose L = 1 and corrected the
planned size, not the function. The planned size is about 136,000 to 140,000
cells at L = 1 (136,206 standard cells in the synthesis of run ``meam_tile4``, commit
b16cde2), and the size ceiling of the sign-off limits, 280,000 cells, is twice
that figure (design review DR-24).

The throughput change of design review DR-25 adds, by estimate, 10,000 to
12,000 cells at L = 1, near 148,000 in all. Two more multipliers with their
rounding take about 4,800 (one maps to about 2,400 cells in a trial Yosys
mapping with the kit's LVT cells, outside the flow), the four result entries
about 1,800 flops more than the stage registers they replace, with their
operand selects, and the rest goes to the second force rounding, two more
accumulator adders, the factor order and the dispatch terms. That is about
1,900 um2 of cells. The estimate comes to 0.16 to 0.19 um2 per cell against
the 0.143 um2 measured, so the synthesis of the change sets the figure.

The outline frozen at the RTL freeze stands. The requirements fix the outline
at RTL freeze and never let it grow, and the sign-off limits hold the die at
53,905 um2. The 52% was the starting utilization that sized the outline at the
freeze (run ``meam_tile3``). With the change, the synthesized cells and the
macros fill about 55.7% of the fixed core of 51,956 um2 (19,060 um2 of cells
at 52%, plus about 1,900 um2, plus the 7,956.5 um2 of macros), an estimate
until the change is placed. The utilization check reports the new figure
against 52% as a listed miss, with this reason, and the outline is not
resized.

The synthesis of the change gives the figures below. Those of the units alone
come from ``tests/unit/synthesize`` (SS, unplaced and unbuffered), and those
of the tile from the flow's synthesis (``make synth``). All are taken on the
RTL of this commit with the lane stage balance.

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - worst slack
   * - ``density_lane``
     - 87,229 (75,262 before the change)
     - 13 ps (front end, ``u_monomial`` rounding); back end 148 ps
       (density rounding) and more
   * - ``lane_dispatch``
     - 10,327 (5,405 before the change); 9,354 with the payload rework;
       9,342 with the commit terms from the registers; 9,193 with the
       start and take from registers
     - -6,319 ps (``q_used[0]`` to ``pair_ready``); -1,675 ps with the
       payload rework (``phase[0]`` to ``pair_ready``); -144 ps with the
       commit terms from the registers (the start to a clock gate of the
       start-order list), -81 ps at ``pair_ready``; +53 ps with the start
       and take from registers (``pair_data`` at the west port to
       ``pair_ready``)
   * - ``meam_tile``
     - 157,333, chip area 29,926 um2 with the macros
     - not timed here

The tile grows by about 19,000 cells over the 138,207 of the synthesis that
keeps every register, more than the estimate of 12,000, and its area fills
57.6% of the fixed core before placement buffers, against the estimate of
55.7%. The dispatch of the change does not meet the clock. Its next-cycle
terms (queue, screening, pending pair, entries, start, then the commit terms)
form one long chain, doubled for the late last triplet. The nets of up to 444 loads came
from the displacement selects and the last-triplet compare, and the payload
rework (run record Lane dispatch timing) took them out without changing the
acceptance. A second rework forms the commit terms from the registers for
each outcome of the cycle and compares each term of the commit arithmetic on
its own, again without changing the acceptance. A third forms the start, the
rows of each place, the entries in use and the take a cycle ahead in
registers. The dispatch then meets the clock with 53 ps to spare, and 182
endpoints stay below the 150 ps that placement and wires need (open).


Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is high, sized so that the
synthesized cells and the macros fill 52% of the core.

.. code-block:: text

   core area = (cell area + 7,956.5 um2) / 0.52
   height    = sqrt(core area / 1.5)
   width     = 1.5 * height

The cell area is an estimate until the first synthesis. The plan takes about
0.14 um2 per cell (one cell in five a scan flop of 0.36 um2, the rest near
0.09 um2). That is about 7,000 um2 for 50,000 cells and gives a core of about
28,760 um2, or 208 x 138.5 um. The first synthesis at L = 1 gave 19,440 um2
of cells, so the core is about 52,700 um2 (281.9 x 187.7 um inside a die of
286.0 x 192.0 um, run record Placement runs). The outline is frozen at RTL
freeze and never grows. The throughput change of design review DR-25 raises
the utilization of the frozen core to about 55.7% (section Size and lane
count).

Zones follow the data flow from west to east.

- West strip: the dispatch registers at the stream pins, the dispatch and the
  screening unit.
- Centre: the L lanes as horizontal bands running east. The radial table
  stands flush with the south edge at the west end of the lanes, with its pins
  facing east into the lanes.
- North centre: the three density banks 20 um below the north edge of the
  core, pins facing west. The commit logic sits in the channels in front of
  the pins, directly above the lanes' accumulators. The banks block M1 to M4,
  so over their 84 um of height only M6 runs east and west. With the banks
  flush with the edge (run meam_tile4), global routing took nets round the
  row's south end, and a commit clock net of 94 um span was routed 522 um
  long. The corridor above the banks gives those nets every layer. On the
  same netlist (run ``corridor``) it cut the global-route wire demand by 5%,
  the slew repairs at global route from 751 to 379 nets, and the clock pins
  that global routing puts more than 200 ps after the tree's estimate from
  2,423 to 27.
- North east: the derivative bank and the embedding table along the north
  edge, pins facing west toward the per-atom unit.
- East: the four force-bank macros in two columns, pins facing west toward the
  scatter logic, with a strip to the east pins for the drain and the output
  stage.
- North west: the AHB slave and the crossings, under the AHB pins.
- South: clock, reset and scan pins at mid-edge, with the clock root, the root
  gates and the control that drives their enables.

.. list-table:: Macro placement at the planning outline of 208 x 138.5 um
   :header-rows: 1

   * - macro
     - orientation
     - pins face
     - lower left (um)
   * - radial table
     - MY
     - east
     - 40.0, 0.0
   * - density bank 0
     - R0
     - west
     - 80.0, 54.5
   * - density bank 1
     - R0
     - west
     - 106.7, 54.5
   * - density bank 2
     - R0
     - west
     - 133.4, 54.5
   * - derivative bank
     - R0
     - west
     - 160.2, 96.5
   * - embedding table
     - R0
     - west
     - 191.3, 116.9
   * - force bank, macros {0,0} and {0,1}
     - R0
     - west
     - 167.0, 14.0 and 167.0, 47.6
   * - force bank, macros {1,0} and {1,1}
     - R0
     - west
     - 185.0, 14.0 and 185.0, 47.6

The floorplan script finds the macros by master name and computes these
positions from the outline by the rules below, so they move with the frozen
outline. No macro is rotated by 90 degrees, because the M4 pins must stay on a
vertical edge.

- Every edge that carries pins faces a channel of 14 um. The widest row of
  read registers (256 scan flops of about 0.36 um2 for the radial table) fills
  about a seventh of such a channel along its 46.8 um edge (92 of 655 um2), which leaves room for
  pin access and hold buffers.
- The other macro edges have a 2 um halo without cells.
- A macro is placed flush with the core edge or at least 14 um from it, so
  that no short row between macro and edge loses its tap cells.
- The lanes take the band under the density banks, about 74 x 54 um at the
  planning outline, and the west centre above the radial table, about
  40 x 90 um. Together that is about 7,600 um2, enough for lanes that hold
  half the cells.

Pins are placed by script on the edges of their interface.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``pair_*``, ``trip_*``
     - 260
     - M4
   * - east
     - ``force_*``
     - 130
     - M4
   * - north
     - ``ahb_*``
     - 90
     - M5
   * - south
     - clocks, resets, scan
     - 14
     - M5

The west pins are grouped by stream and centred on the dispatch registers. The east
pins are centred on the output stage, and the north pins lie west of the
density banks.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``clk_core``
     - 889 ps
     - 27 ps
     - 8 ps
     - streams, lanes, banks, tables, control
   * - ``clk_fab``
     - 2.0 ns
     - 60 ps
     - 8 ps
     - AHB slave and the fabric side of the crossings

The clocks are asynchronous. Host transfers cross by a request and acknowledge
handshake with held address and data, and every control bit passes a two-flop
synchronizer. Both clocks enter at mid-south, where the clock root is placed.

A root clock gate serves each large unit, as listed in the unit table, and is
placed near the root. Its enable comes from a register in ``tile_ctrl`` one
cycle ahead, placed beside the gate, with no logic between register and gate.
Each enable rises from the earliest registered sign of work, at least one cycle
before the unit's first needed edge. While ``rst`` is high all enables are 1,
so every unit sees clock edges during reset. Synthesis adds register-level
gates for groups of nine or more registers with a common enable. Smaller
groups keep the enable in a multiplexer, because a gate is clocked 115 to
230 ps ahead of its registers in the layout and the small groups of the
dispatch take their enables from the west ports. In scan shift ``scan_en``
opens both kinds of gate. When idle only the root tree, the input handshakes,
the control and the AHB address decode toggle, so that idle power can stay
within 15% of full load.

The aim is an insertion delay of about 200 ps at SS, balanced between gated and
ungated sinks. This is a planning figure, and the port budgets below absorb it.
The commit's root gate needs care.

- The density banks' clock pins and the commit's flops hang on the same gate,
  so the commit's write paths see no skew between gated and ungated branches.
- The commit writes each atom once with no read. The read, add and
  write-back of the same rows therefore happens only in the force bank, whose
  macros and flops also share one gate.
- The enable path of the commit's gate runs a full period from the commit's
  control, about 80 um north of the root at the planning outline, to the enable
  register beside the gate. It is timed like any other path, including the
  gate's clock-gating check, and is buffered in placement.

With a minimum input delay of zero, the insertion delay at the port registers
must be repaid by hold buffers on the stream inputs. Those buffers count in the
cell budget, like the ones at the macro inputs.


Resets, modes and scan
----------------------

``rst_core_n`` is asynchronous and passes ``reset_sync`` in clk_core.
``rst_fab_n`` is the AHB HRESETn. The fabric side resets while ``rst_fab_n``
and its synchronized copy are both low, so the reset reaches every fabric flop
in the same cycle and its release is immediate. Both resets are used
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
minimum lengths (8 clk_core cycles and 4 clk_fab cycles) and what each side
sees are given in MEAM tile interface, sections Resets and Collisions and
ordering.

.. list-table::
   :header-rows: 1

   * - mode
     - clk_core
     - clk_fab
     - use
   * - ``func``
     - 889 ps
     - 2.0 ns
     - operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - scan shift at 100 MHz

Full scan covers every flop. Chains 0 to 2 run on clk_core and chain 3 on
clk_fab, so no chain crosses a clock domain. They are stitched by location
after placement and balanced within their domain. ASAP7 has no scan twin of
``DFFHQNx1``, so a script swaps the flops to ``SDFHx1`` after synthesis.
Because the SDFH output is inverted, each chain inverts at each flop, and the
shift simulation expects the parity of the pattern to follow the chain length. With
``test_mode`` at 1 both resets come straight from their pins.


Power
-----

.. list-table::
   :header-rows: 1

   * - layers
     - direction
     - role
   * - M1, M2
     - horizontal rails
     - cell rails on every row boundary
   * - M5
     - vertical straps
     - connect the rails and the macros' M4 rails
   * - M6
     - horizontal straps
     - spread current between M5 and M7
   * - M7
     - vertical straps
     - the block's supply pins, about 10.8 um pitch per net
   * - M8, M9
     -
     - the chip's, nothing of the block

The M5 and M6 straps run over the macros, whose obstructions stop at M4. The
chip's M8 straps cross the block's M7 pins, and the static IR analysis feeds
the grid at those crossings, at the M8 pitch stated in MEAM tile integration
notes. Static IR drop must stay within 3% of the supply on VDD and on VSS.

The SRAM power figures for the IR analysis are estimates on abstract models.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - estimate per macro
     - total
   * - ``fakeram_256x128``
     - 3
     - 3.5 mW
     - 10.5 mW
   * - other macros
     - 7
     - 2.0 mW
     - 14.0 mW
   * - all macros
     - 10
     -
     - 24.5 mW

Idle and full load
~~~~~~~~~~~~~~~~~~

Standard-cell power is compared between two windows of a simulation of the
final netlist, run by ``make activity`` under Verilator with cell models made
from the kit's Liberty and the macros' simulation models. The idle window must
take at most 15% of the standard-cell power of the full-load window, at the
typical corner and at the slow one (SS, 0.63 V, 100 C, the operating point
of the requirements, where leakage is highest), with the routed
parasitics. Macro power is reported but not
compared, since it rests on the abstract SRAM models.

The activity is recorded in SAIF at every pin of every cell and macro, as the
ports of its model, under the instance names of the layout. Verilator's SAIF
counts from time zero, so the same stimulus is run four times, each run
stopping at one end of a window. A window's toggle counts and high times are
the differences between the two runs that stop at its ends.

- Full load is the workload case as the ``workload`` run of the testbench
  plays it. The run has two full steps with the passes gated, sends the
  atom-phase and drain commands 24 and 28 clk_core cycles after the last beat
  of their pass, and holds ``force_ready`` high. The window opens when the hold is cleared after the tables and
  configuration are loaded, and closes at the last force beat of the second
  drain.
- Idle follows in the same run. The tables are loaded, both streams are empty
  (``pair_valid`` and ``trip_valid`` low), ``force_ready`` is high, the AHB bus
  carries only IDLE transfers, and both clocks run. The tile is in DONE, in
  which every root gate enable is low, as in IDLE (IDLE itself is reached only
  by a core reset). The window opens 64 clk_core cycles after ``STATUS`` shows
  DONE, well past the 15 cycles for which an enable stays high after its unit's
  last work, and lasts 4,000 clk_core cycles (3.56 us).

The simulation fails if the tile does not take every beat of the case or does
not return every force beat of it. The comparison fails if either activity file
is missing or empty, or if under 95% of the netlist's pins are annotated from
it.

Clock gating removes most of the idle switching, but not leakage, which at SS
is about half of the idle cell power and is ten times its TT value. An LVT
cell leaks about eight times as much as an RVT one there. Before its repair,
the global-route stage therefore moves LVT cells outside the clock network to
RVT in two rounds: first those with at least 300 ps of setup slack, then,
with the slack read again, those with at least 200 ps. An RVT cell is 24 to
31% slower than its LVT twin at SS (NAND2x1 and AO21x1 in the kit's
tables), and a path with 300 ps of slack has at most 589 ps of cells, so the
first round cannot make a path fail. A third round at 150 ps did, on a
scratch copy of a global route, which sets the second threshold.

The stage's repair then works with 50 ps of setup and 10 ps of hold in hand
for the detailed route. Setup fell by 40 ps from the global route's estimate
to the extraction on the layouts routed without the swap and by 97 ps on the
first one with it, and hold by 8 ps. The setup margin covers the first
figure only. Slews ended up to 22% over the limit, which the ECO stage
repairs on the extraction. A slew margin at this stage stopped its router
(GRT-0183, run ``meam_tile25``).
The RVT cells that the repair needs back move to a faster Vt and cost
leakage, which the idle-power check reads on the routed layout.

Hold on the routed layout
-------------------------

Sign-off times hold on the extracted layout at SS, TT and FF, one corner at a
time. The stages up to the global route load the slow and fast corners only.
The ECO stage reads its extraction at all three corners, so that its test of a
clean layout and its hold repair see TT, but it routes every net again after
its repair, so that its hold repair is measured on wires that it then
replaces. Hold is therefore repaired last, in a stage of its own (``flow/hold_eco.tcl``, ``make route``). It
extracts the layout as it stands, in a session of its own, reads the
extraction for each of the three corners, and repairs hold to the flow's
margin of 5 ps with buffers. Only the new cells are legalized, and the
detailed router routes only the nets that the repair touched, so every other
wire keeps the parasitics that were measured. A layout that holds the margin
at every corner keeps its wires as they are.

A scan link, where one flop's QN goes straight to the next flop's scan input,
has the least data delay to spend on skew. The one failing hold endpoint of the
``make signoff`` run of 2b9ea0e from a clean checkout, whose flow had no such
stage, is one: the QN of ``g_lane[0].u_lane.u_front.s1_e[37]`` into the scan
input of ``s1_e[0]``, at -12.0 ps at SS and -16.7 ps at TT (Sign-off runs).
On ``meam_tile24`` sign-off, too, read hold 5 ps worse at TT than at SS
(+5.1 against +10.2 ps).

The stage is tested on the flow's example design gcd, routed by the stock flow
and given 30 ps of hold uncertainty (``tests/hold_stage``, in ``make ci``).
Hold went from -41.6, -16.7 and -1.4 ps at slow, typical and fast to +5.4,
+11.8 and +17.3 ps on the stage's own extraction, with 29 buffers; 396 of the
412 nets that the repair did not touch kept their routing exactly, and the
router left no violation. The stage has not run on a layout of this design,
so its run time here is not known; the incremental global route that it
starts with took 30 to 35 minutes on one thread in the ECO stage trial
on this design (Routing runs, ECO stage trial).


Port timing budgets
-------------------

The external delays are the specification's. What remains of the period, after
the external delay and the setup uncertainty, is the tile's share for its
internal path from the pin to the first register, or from the last register to
the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - period
     - external delay
     - uncertainty
     - left for the tile
   * - ``pair_*``, ``trip_*`` in and out
     - west
     - clk_core
     - 889 ps
     - 355 ps
     - 27 ps
     - 507 ps
   * - ``force_*`` in and out
     - east
     - clk_core
     - 889 ps
     - 445 ps
     - 27 ps
     - 417 ps
   * - ``ahb_*`` in and out
     - north
     - clk_fab
     - 2.0 ns
     - 900 ps
     - 60 ps
     - 1,040 ps

Each output comes from a register next to its pin, and each input goes to a
register next to its pin. The share of the tile is therefore a wire, a buffer
and a flop. ``pair_ready`` and ``trip_ready`` also pass an AND gate with the
synchronized core reset.
On outputs the share also carries the insertion delay of the launching
register, about 200 ps, and the clock-to-output delay, which leaves about
250 ps on the west and 160 ps on the east for the wire to the pin at SS with
5% OCV. On inputs the capture register's insertion delay adds to the share.
``force_ready`` reaches only the registers of the two-entry output stage
beside its pin (its enables and a take flag). The force bank and the control
count the beats from these registers one cycle later.


RTL freeze
----------

The RTL is frozen at commit b16cde2, the last commit that changed ``rtl/``.
From then on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. At the freeze, the ten runs of the main
testbench and the two of the reset testbench passed bit-exact against the
model, the latency test gave 24 and 28 cycles, line and branch coverage were
99.85% and 99.77%, and the mutant bars passed.

The outline is frozen with the RTL. The die is 283.348 x 190.241 um
(53,904 um2), with the core at 2.052, 2.160 to 281.340, 188.190 um. Run
``meam_tile3`` set it, from 52% utilization of that commit's synthesis at
1.5:1, and ``flow/config.mk`` now fixes it. That run, placed at SS with ideal
clocks, met the period within 2.5 ps (run record Placement runs, second RTL
round).

The reasons for change known at the freeze were the enable registers of the
root gates and the spread of the register tree after the clock tree (run record
Clock-tree runs), and the workload pass rate (design review DR-25).

Changes since the freeze:

- East output stage (``force_out``, ``force_bank``, ``tile_ctrl``).
  ``force_ready`` reaches only registers beside its pin. The reason is the
  clock-tree report of run ``meam_tile4`` (run record Clock-tree runs), in
  which all 47 setup misses started at ``force_ready`` and crossed the die to
  the outstanding count of the bank and the drain count of the control
  (-197 ps). After a drain the phase reaches DONE one cycle later, and
  ``COUNT_FORCES`` counts each beat one cycle later. All testbench cases, the
  latency test, coverage and the mutant bars pass. The change has not yet been
  through the layout.
