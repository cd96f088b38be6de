MEAM tile design review
=======================

Each fault below was found in the plan and is shown by a concrete case. Its
row gives the severity, the fix or the reason for none, and the test or run
that covers it. No requirement was eased. The architecture changes that the
specification made later follow the faults, each with its reason.

The testbench runs named in the tables are the workload, small atoms and
command spacing, collisions, stale beats, force backpressure, AHB and resets
runs, together with the latency test. The flow runs are the cell count of the
first synthesis and the placed timing per stage.


Faults
------

.. list-table::
   :header-rows: 1
   :widths: 6 14 30 7 25 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Density commit too slow for small home atoms
     - Each lane read, added and wrote back two rows per single-port bank, four
       port cycles per atom. At L = 2 with one pair per atom that is four port
       cycles every two cycles, so the pass ran at 50%.
     - high
     - The commit adds the L lanes' sets of an atom and writes its rows once,
       with no read. A written-atom bitmap makes atoms without pairs read as
       zero.
     - Workload run with 1-, 2- and 3-pair atoms (bit-exact densities and the
       pass-rate figure)
   * - DR-2
     - Last atom's commit meets the per-atom unit
     - The last atom's sums left the lanes only after the atom-phase command,
       so its commit and the per-atom unit's first reads used the same banks
       in the same cycles. A step with one home atom read stale densities.
     - high
     - The atom-phase command is taken only when every density pair has
       reached its accumulator and the last atom is committed.
     - Small atoms and command spacing run (one-atom step, command exactly 24
       cycles after the last triplet)
   * - DR-3
     - Lane preparation started too late
     - A lone pair with one third atom on idle lanes reached its lane 16 cycles
       after the triplet. Table read, interpolation and products then put the
       accumulator update at 27 cycles or more, above 24.
     - high
     - The pair is assigned when its beat is accepted, and the lane prepares
       everything except the products with S while the pair is screened.
     - Latency test (lone one-triplet pairs on idle lanes, both passes)
   * - DR-4
     - Wait for a busy lane missing from the latency budget
     - Five one-triplet pairs in a row at L = 2. The third waited two cycles
       for lane 0 (25 cycles), the fifth reached 27 in the density pass and 30
       in the force pass.
     - high
     - ``trip_ready`` falls, from a register, while the pair's lane could not
       start it in time. No queue of screened pairs exists.
     - Latency test (bursts of one-triplet and zero-triplet pairs, largest
       latency against 24 and 28)
   * - DR-5
     - Screening pipeline deeper than budgeted
     - C by reciprocal and a Newton step, three squarings for ``f_c`` and a
       logarithm needed 13 cycles with one-stage multiplies and 22 with
       two-stage ones. The density pass reached 24 to 33 cycles.
     - high
     - C is kept as numerator and denominator in units of ``r^2``, with no
       division, and ``log2 f_c`` is read from an interpolated table of the
       logarithm of their ratio. Screening takes 11 cycles.
     - Latency test, placed timing per stage (screening stages at SS)
   * - DR-6
     - Stage split misses 889 ps and the 150 ps balance
     - A one-stage 16 x 16 product takes about 950 ps in LVT at SS. Splitting
       only at the final adder left that stage, and a separate accumulate
       stage, with 300 to 400 ps of slack.
     - medium
     - Only products of about 10 x 10 bits take one stage, and rounding and
       accumulation are folded into the final addition.
     - Placed timing per stage, every lane stage after placement and after
       routing
   * - DR-7
     - Cell budget does not close at L = 2
     - A front end for one pair per cycle, 10 screening multipliers, at least
       12 per lane, hold buffers on 1,145 driven macro inputs and about 0.28
       cells per scan flop gave at least 54,000 cells.
     - medium
     - Each lane runs its own front end at one pair per four cycles. Hold
       buffers count in the budget, and the per-unit counts of the first
       synthesis set L.
     - First synthesis cell count (per unit, and the L chosen)
   * - DR-8
     - L = 3 exceeds the bank ports
     - At L = 3 with one-pair atoms the commit needed two cycles every 4/3
       cycles, and home-neighbor pairs put six read, add and write-backs per
       four cycles on force-bank macros {0,0} and {0,1}.
     - medium
     - A lane sums each home atom's own force and writes it once. Full rate at
       L = 3 needs two pairs per atom for the commit and three for the force
       bank. With fewer, ``pair_ready`` falls and results stay exact.
     - Small atoms and command spacing run at the chosen L
   * - DR-9
     - Core reset mid-pass puts the streams out of step
     - A reset with half of pair n's triplets taken. The triplet source resumed
       at n's third triplet and the pair source at n+3, so every later pair
       took another pair's factor and the pass hung at its end.
     - high
     - Pass in the pair beat, pair tag in the triplet beats, beats discarded
       after a core reset until a step start, and a sticky abort bit.
     - Resets runs (core reset in each phase, in mid-traffic, then a full
       step that must be bit-exact), stale beats run
   * - DR-10
     - First AHB access after the fabric reset lost
     - HRESETn rises in step with HCLK. A two-flop synchronizer kept the slave
       in reset two more cycles, and a transfer in that window completed OKAY
       with no effect.
     - medium
     - The release of ``rst_fab_n`` takes effect at once (see DR-17), and the
       pin is timed as an AHB input.
     - Resets runs (write and read in the first cycle after ``rst_fab_n``
       rises), AHB run
   * - DR-11
     - Table reload overlaps a pass
     - 512 writes of about 16 ns each (8 us) overlapped the next step, stalled
       the bus for 8,000 cycles, or changed the table between the density and
       force passes.
     - medium
     - A host hold bit stops the tile before its next step start. Table writes
       without hold get ERROR.
     - AHB run (reload between steps, a table write without hold returns
       ERROR and changes nothing)
   * - DR-12
     - Pair without third atoms has no encoding
     - With no triplet beat, screening took the next pair's group and the pass
       hung. A zero-filled triplet beat gave a factor of 0 instead of 1.
     - high
     - A flag in the pair beat marks a pair without third atoms. It sends no
       triplet beat, its factor is 1, and its latency counts from its pair
       beat.
     - Workload run (zero-triplet pairs included), latency test
   * - DR-13
     - ``trip_ready`` rule stalls almost every pair at L = 1
     - L = 1 with four triplets per pair. The factor had to meet the lane's
       product slot in the cycle it arrived. ``trip_ready`` comes from a
       register and cannot see the last flag, so it fell in every cycle in
       which a last triplet would miss the slot, three cycles in four. A pair
       took 16 cycles instead of 4.
     - medium
     - One factor register per lane, in which the factor waits up to three
       cycles for its slot, and ``prep_start`` in the lane's frame slot.
       ``trip_ready`` falls only when the lane already has a pair waiting to
       start.
     - Workload run (pass-rate figure), latency test
   * - DR-14
     - Step start clears forces not yet drained
     - The ring holds ``force_ready`` low during a drain and the next step
       start follows the drain command. The step start cleared the force bank
       at once, and the records not yet sent were lost.
     - high
     - A step start is taken only after the drain's 256th beat has been
       accepted.
     - Force backpressure run
   * - DR-15
     - Stale triplets taken by a new pair with a reused tag
     - A core reset falls after pair n (tag 5) has taken two of its four
       triplets. The source still holds the other two. The first pair after
       the reset again carries tag 5, so the tag check took the stale triplets
       and its factor was wrong.
     - high
     - A step number in the step start, pair and triplet beats. Triplets wait
       until a pair is in screening, and are then discarded when their step or
       tag differs, and counted.
     - Stale beats run
   * - DR-16
     - Units behind closed root gates never reset
     - A core reset while the lanes are idle. Their gate enables are 0, the
       gated clocks stand still, and the synchronous resets never reach the
       lanes' valid flags, which keep their power-up values.
     - high
     - Every root-gate enable is 1 while ``rst`` is high, and the minimum reset
       length covers the synchronizer, the enable and one edge.
     - Resets runs (minimum length from a random start state), four-state
       reset simulation
   * - DR-17
     - Asynchronous assertion of ``rst_fab_n`` corrupts a crossing request
     - ``rst_fab_n`` falls just before the clk_fab edge at which a table
       write's request is held. Used directly, it meets setup at some fabric
       flops and not at others, so the held address can clear while the
       request stays, and the core side writes the word to address 0 (CTRL).
     - high
     - The fabric side resets while ``rst_fab_n`` and its synchronized copy are
       both low, so assertion reaches every flop in the same cycle and release
       stays immediate. The slave captures each transfer (its decision,
       address, direction and write data) without the pin, and the request
       starts one edge later from those registers. Only the request flop
       samples the pin, so a transfer leaves whole or not at all, also when
       the bus master changes its outputs as the pin falls.
     - Resets runs (``rst_fab_n`` asserted in each cycle of a crossing
       transfer), reset pin check with its bus input rule, clock-domain
       crossing check of the sign-off
   * - DR-18
     - Triplets of a new step lost in IDLE
     - After a core reset the source offers the step start on the pair stream
       and the first pair's triplets on the triplet stream in the same cycle.
       If the tile discarded triplet beats in IDLE, the pair would wait for
       triplets that never come and the pass would hang.
     - high
     - Triplets wait while no pair is in screening, in IDLE as in every other
       phase. The aborted step's triplets are discarded by step number or tag
       once a pair of the new step is in screening.
     - Stale beats run, resets runs (triplets offered right after the step
       start)
   * - DR-19
     - Hold never granted while no step start waits
     - After a core reset the host must load the tables before the first step,
       so the scheduler sends no step start. If ``STATUS.held`` is set only
       when a step start waits, it stays 0 and every table write gets ERROR.
     - medium
     - ``STATUS.held`` is 1 whenever ``CTRL.hold`` is 1 and the phase is IDLE
       or DONE, whether or not a step start waits.
     - AHB run (table load after a core reset with an empty pair stream)
   * - DR-20
     - Coefficient buffers limit the force pass for small atoms
     - Force pass at L = 2 with one pair per home atom. A buffer is refilled
       only 12 cycles after its last pair starts, and a start comes at least
       one cycle after acceptance, so with two buffers the atom after next is
       accepted at least 15 cycles after the first (including the two-cycle
       fetch). Two pairs per 15 cycles is about 27% of the rate. Full rate
       needs about seven pairs per atom at L = 2 and three at L = 1, more when
       triplets delay the starts.
     - medium
     - None yet. Results stay exact because ``pair_ready`` falls. More buffers
       or a shorter hold time are decided with the lane design, and the
       minimum atom size for full rate is then stated next to DR-8's.
     - Small atoms and command spacing run (exact forces, rate printed),
       workload run (pass-rate figure)
   * - DR-21
     - Drain can read a home atom before its home sum
     - One-atom force pass with the drain command right behind the last pair.
       The drain waits for every pair force, but the lanes add the home atom's
       summed opposite force only on the flush that follows. Atom 0 is read
       first and can leave without it.
     - low
     - The drain command is taken only after every pair force and every home
       sum has been written into the force bank.
     - Small atoms and command spacing run, collisions run
   * - DR-22
     - ERROR with no effect cannot hold across a core reset
     - A table write is carried out on the core side, and the core reset
       falls before the acknowledge crosses back. The host gets ERROR, but the
       SRAM keeps the new word, since a core reset does not touch SRAM
       contents.
     - low
     - The transfer gets ERROR, and the word holds either its old or its new
       value. The host reloads the tables after every core reset, which it
       must do anyway because ``CTRL.hold`` and the configuration clear.
     - Resets runs (core reset in each cycle of a crossing table write)
   * - DR-23
     - An unscaled potential saturates ``h_l``
     - The host loads ``h_3 = f_3 / r^3`` as the specification words it. A
       neighbor at 2.485 angstroms (0.311 in normalized units) with
       ``f_3 = 1`` gives ``h_3 = 33``, which ``SAT_s24`` clamps to 8, so every
       nearest-neighbor pair is wrong while staying bit-exact with the model.
     - low
     - The host scales each channel so that ``h_l`` stays inside Q4.20 over
       the table and carries the inverse squares of the scales, times one
       common factor, in the weights. The embedding table is tabulated over
       the scaled ``rb2``. The test cases' potential does this and reaches at
       most 6 in ``h_l``. The rule stands in the specification, section
       Radial table.
     - Workload run, with the largest value of every format reported in MEAM
       tile test cases, section Potential
   * - DR-24
     - The force kernel does not fit the cell budget
     - The gradient of the 24 angular words needs about 100 products per pair
       in the force pass, where the plan counted about 48. At one pair every
       four cycles a lane needs about 28 multipliers, and the first synthesis
       gives 115,000 cells per lane at L = 2 and 84,600 at L = 1, so the tile
       is 148,000 cells at L = 1 against the planned 50,000.
     - high
     - L = 1 is chosen, and the planned size is corrected to about 136,000
       to 140,000 cells at L = 1 (MEAM tile plan, section Size and lane
       count). The cause is the force kernel's products, so the function and
       the formats stay as specified. Closed.
     - First synthesis record; size check of the sign-off
   * - DR-25
     - A registered ``trip_ready`` cannot see the last flag in time
     - At L = 1 with about four triplets per pair, a pair may start only in a
       window after its last triplet, and ``trip_ready`` must fall one cycle
       ahead without knowing whether the next triplet is the last. With the
       window of four cycles that the first contract gave, the workload ran at
       75.8% of the rate.
     - high
     - A two-place waiting list per lane and a start window of six cycles
       raised the workload to 92.93% (bench workload run, 44e1401), and a trial
       build with an eight-cycle window, which breaks both latency limits, gave
       96.80%. The window is set by the datapath. The factor reaches the lane
       14 cycles after the last triplet, and the lane adds its last density
       words 5 cycles after it takes the factor (the force bank writes 9 cycles
       after), so only starts at ``t_last + 1`` to ``t_last + 6`` met 24 and 28
       cycles. No triplet stage of the screening unit arrives before 577 ps in
       its own synthesis, so the path to the factor cannot be shortened.

       Resolution. The lane starts pairs ahead of their triplets and keeps each
       started pair's results in one of four result entries until its factor
       arrives. A back end then applies the factors faster than the lane
       starts pairs, 3 cycles per pair in the density pass on eight
       multipliers and 2 cycles per pair in the force pass on four, so the lane
       catches up after a run of pairs with many triplets. The back end takes
       the pairs in the order their factors arrive. A pair without triplets
       carries the factor 1 and may therefore pass older pairs of its own home
       atom that still wait for their triplets, and it no longer forces the
       triplet stream to catch up first. A pair is committed (its last triplet
       or its pair beat taken) only if its first back-end cycle comes within
       20 cycles (density) or 22 cycles (force), which keeps 24 and 28 cycles
       in every case. The MEAM tile specification, section Acceptance rule,
       and MEAM tile units, section Pair life in the lane, give the rule.

       The schedule model (``model/schedule.py``) plays the acceptance rules
       on the workload case at all four frame phases. It gives 92.91% to 92.99%
       for the present rule against the bench's 92.93% to 92.99%, and for the
       chosen design 99.62% in the lowest pass (99.71% to 100.0% in the
       others). Without the passing of pairs without triplets the same design
       gives 98.58%, with three entries 99.27%, with a back end of one pair in
       4 cycles 96.02%, and a path shorter by five cycles with a third waiting
       place 98.57%. These figures are the model's, for the rule as first
       written. Restated for registered ready outputs and corrected by DR-27
       to DR-41, the rule gives 99.38% in the lowest pass. The estimate is
       about 12,000 cells more (two multipliers, four entries of 600 bits, the
       factor order and the dispatch terms), near 148,000 at L = 1.

       As built, three points of the design changed. An entry is read
       straight from its registers, so the back end starts at offset 14
       (density) or 17 (force), one cycle after the entry's last write; the
       offsets 13 and 15 would need the last density words and z of V before
       the front end forms them. A pair that has not started is committed only
       as its lane's next pair to start, in the lane's next slot, so the
       dispatch knows every committed pair's X in its commit cycle. A pair
       without triplets is judged before the triplet of its cycle is known,
       so it must also fit behind a last triplet taken in the same cycle, and
       when both come its factor follows one cycle later. The model plays
       these rules as the design "next slot": 99.45% in the lowest workload
       pass, and the bench's workload run gives 99.42% (per pass 99.71%,
       99.68%, 99.53% and 99.42%), with every pair and triplet taken in the
       model's cycle in three of the four passes.
     - Workload run (pass-rate figure at least 99%), directed burst run in
       both passes (pairs of 8 triplets followed by runs of pairs with 0 and 1
       triplets, and the reverse, against the schedule model's accept cycles),
       latency test at 24 and 28 cycles on the worst sequences
   * - DR-26
     - The placed lane misses 889 ps
     - Timing after placement of the first lane had its worst paths from the
       slot and select registers into the multiplier operand loads (about
       1.9 ns before timing repair at L = 2), because flat synthesis merges the
       per-group copies of those registers into one with a large fanout.
     - high
     - Stages rebalanced and select registers duplicated per multiplier group
       in the RTL; see the placement records in the run table.
     - Placed timing at SS, per-stage slack check
   * - DR-27
     - A waiting command held ``trip_ready`` low
     - Density pass. The last pair P (3 triplets) is taken in cycle 100 and
       the atom-phase command reaches the pair port in 101. The command waits
       until every pair is through, and ``trip_ready`` was low while a command
       waited, so none of P's triplets and never the command were taken. The
       drain command hung the same way.
     - high
     - Only ``pair_ready`` is low while a command waits. ``trip_ready``
       follows the acceptance rule, so the last pairs take their triplets.
       The schedule model now ends each pass with the command and takes it
       only when the lane is idle (19 to 29 cycles after the last commit).
       The RTL follows this: ``trip_ready`` is low only in the cycle a
       command is taken and the next.
     - Small atoms and command spacing run (command right behind a last pair
       with three triplets, both passes); schedule model (every pass ends)
   * - DR-28
     - A last triplet with no pair in screening blocked pairs without
       triplets
     - P0 (home 0, one triplet), N1 (home 0, no triplets), P2 (home 1, one
       triplet). After P0 commits no pair is in screening, P2's last triplet
       waits at the port, and N1 was held back by "a last triplet that waits
       at the port". P2 sat behind N1, so the pass hung. A stale last triplet
       did the same.
     - high
     - Only a triplet that can commit the pair in screening matters. With no
       pair in screening ``trip_ready`` is low, and a waiting triplet never
       holds back a pair without triplets (the rule of DR-29). The RTL
       follows this.
     - Collisions run (the sequence above, and a stale last triplet in front
       of a pair without triplets); schedule model (burst sequences of 0- and
       1-triplet pairs across atoms)
   * - DR-29
     - The exclusion of a pair without triplets against a last triplet
       cannot come from registered ready outputs
     - Pair P in screening could commit in t with ``X = t + 20``, and pair N
       (no triplets) could too. Both ready registers for t are loaded in
       t - 1, when the triplet of cycle t is not yet at the port. With both
       high, P's last triplet and N commit together, and the second factor gets
       ``X = t + 23``, its last words at t + 27. With ``pair_ready`` low, N is
       not taken although the rule allows it.
     - high
     - The rule is stated as what the registers compute in t - 1. N is taken
       in t when it could commit in t and, unless the triplet at the port in
       t - 1 waited without the last flag, ``trip_ready`` is low in t (the
       pair goes first). The model of that rule gave 99.38% in the lowest
       workload pass (98.37% if the triplet went first).

       As built, the RTL takes a different rule for the same fault, because
       the commit terms of N are formed before it is known whether N goes
       first. While a last triplet may come in t, N is taken only if it also
       fits behind P committed in t. When both commit, P goes first, N's
       factor enters the factor line at t + 15, and ``trip_ready`` is low in
       t + 1 unless a triplet waited without the last flag. Two commits can
       meet, and neither factor is late. The schedule model plays this rule
       (design "next slot", 99.45% in the lowest workload pass). The bench
       assertion on one commit per cycle no longer applies and was not
       written.
     - Schedule model; directed burst run against the model's accept
       cycles; latency test at 24 and 28 cycles
   * - DR-30
     - Entry writes came later than the back end's first read
     - Force pass, idle lane. V was written one component a cycle at offsets
       15 to 17, and the back end read x and y at ``X = s + 15`` and z at
       ``s + 16``, before y and z were written. Waiting for a complete entry
       made ``X = s + 18``, and a pair started 7 cycles after its commit had
       its force written at t + 31. The density words had the same fault.
     - high
     - Write and read cycles are given per word group and per component,
       with no bypass (MEAM tile units, section Pair life in the lane).
       ``R`` is the first cycle after the last write that the back end needs,
       14 (density) and 17 (force), so a pair started after its commit must
       start within 6 or 5 cycles. The model plays these offsets. The RTL
       follows the offsets and commits a pair that has not started only when
       it starts in its lane's next slot, within 4 cycles. Its density words
       are written at s + 12 to s + 15 in another order, and every word read
       at X + h is written by s + 13 + h (MEAM tile units, section Pair life
       in the lane).
     - Latency test (pairs started at the end of the window in both passes,
       24 and 28 cycles), workload run bit-exact against the model
   * - DR-31
     - The factor order overflowed in the force pass
     - Force pass, six 8-triplet pairs of one atom then pairs with 0 and 1
       triplets. At the start of cycle 71 the order held four factors, pair
       11's factor arrived in 71 while pair 10's left, and a list that refuses
       a push when full dropped it.
     - medium
     - The bound is derived: at most four held factors in the force pass and
       two in the density pass, plus one arriving in a cycle with a pop. The
       list has four places and accepts a push into the full list in a cycle
       with a pop. The model reaches these bounds. The RTL's factor order
       follows this. A probe on every lane raises ``$error`` when a factor is
       pushed into the full order without a pop, or when more than four
       (force) or two (density) factors are held (MEAM tile verification,
       section Probe bench).
     - Directed burst run (the sequence above). The probe bench passes the
       eleven testbench runs, and the workload run holds four factors in the
       force pass. In the burst run the probe fired on a force entry
       completed one cycle late, with the message
       ``factor pushed into a full factor order (4 held) without a pop``,
       and on a density back end of four cycles
   * - DR-32
     - The back end learned the next pair's atom only with its factor
     - Density pass, open set of atom 4, pair B of atom 5 with
       ``X = c + 14``, the cycle its factor arrives. The atom compare needed
       B's atom in ``c + 13``, when the factor order was empty.
     - medium
     - The dispatch pushes each committed pair's home atom into the lane's
       atom order at the commit (eight places), and the compare uses its
       head. A factor that reaches an empty order at X is recoded in that
       cycle. The factor carries the entry index, chosen at the start.

       As built, the lane reads the pair's home atom from its entry, written
       at offset 12, and the factor line announces the entry a cycle ahead,
       so the compare at X has the atom without an atom order. It closes the
       open set at X + 1. A factor reaching an empty order at X is recoded
       in that cycle.
     - Small atoms and command spacing run (one-pair atoms without triplets
       on an idle lane); schedule model (atom order at most 7 and 8)
   * - DR-33
     - A set closed before the last add of its last pair
     - Density pass. Pair A (atom 2) has ``X = 100`` and adds at 102 to 104.
       Pair B (atom 3) has ``X = 103``. A switch at 103 closed A's set before
       its last add at 104, and the commit wrote atom 2 without it.
     - medium
     - Each add carries its set, taken at X. A set closes no earlier than the
       cycle after its last add (``X + 5``), and two pairs' adds never overlap.
       At L = 1 the commit frees the set at ``X + 7``, before the next atom
       change can need it, so two sets suffice.

       As built, the set closes at X + 1 of B and takes the chain as it is
       after that cycle's add, which is A's last add at the latest. B's adds
       start at X + 2 with zero in place of the held words. In the case
       above the set closes at 104 with A's last add.
     - Small atoms and command spacing run (atoms of one and two pairs with
       back-end pairs 3 cycles apart), bit-exact densities
   * - DR-34
     - ``flush`` followed the stream's last pair, not the lane's
     - Last atom 9 with P (2 triplets) then N (no triplets). N committed
       first, and a flush after N closed atom 9's set before P's words. P
       reopened a set for atom 9, and either the command waited for ever or
       atom 9 was written twice.
     - medium
     - ``flush`` pulses once a command waits, every taken pair is committed,
       the atom order, factor order, delay line and entries are empty and
       the back end is idle. The RTL follows this, with no atom order: no
       pair is queued, in screening or pending, the factor line is empty and
       every lane is idle.
     - Small atoms and command spacing run (last atom ending with a pair
       without triplets behind a pair with triplets, both passes)
   * - DR-35
     - The specification let the drain start before the last home sum
     - One home atom with two pairs. The specification's DRAIN condition
       asked only for every pair force, so the drain read atom 0 while its
       home sum was still in the bank's read, add and write, and atom 0 left
       without its opposite forces.
     - medium
     - DRAIN is entered once every pair force and every home sum of the pass
       is in the force bank, as the interface already said (DR-21). The RTL
       follows this.
     - Small atoms and command spacing run (one-atom force pass, drain right
       behind the last pair)
   * - DR-36
     - The dispatch needs seven pair records, not four
     - Density pass, a run of 1-triplet pairs, then pairs with 3, 4, 8, 8, 3
       and 3 triplets. In cycle 31 two committed pairs were not started, one
       was in screening and not started, and four were waiting for
       screening.
     - medium
     - Seven records at L = 1: four waiting for screening, the pair in
       screening, and two committed pairs not yet started (a start comes by
       ``c + 6`` and starts are four cycles apart). The model reaches six.

       As built, a pair that has not started commits only as its lane's next
       pair to start, so at most one committed pair of a lane is not started.
       The dispatch keeps four queued pairs, the pair in screening and one
       pending pair at L = 1, six records, and the model of this rule
       reaches six.
     - Directed burst run (the sequence above); schedule model
   * - DR-37
     - The listed state did not fix the projected start
     - The pair in screening can be the third unstarted pair. Its start steps
       over two starts, each needing the release cycles of the entries, and
       in the force pass the buffer refills. A cruder bound in the start
       logic made the start later than the commit check assumed, and X
       passed ``t + 20`` or ``t + 22``.
     - medium
     - The state is listed (per entry its release cycle or held flag, X of
       the last committed pair, the projected starts, the buffers' atoms,
       landing cycles and last starts), and the entry is chosen at the start.
       The start logic and the commit check use one projection. An unstarted
       pair commits only if it starts within 6 (density) or 5 (force) cycles,
       so the projection covers at most two starts.

       As built, a pair that has not started commits only when it starts in
       its lane's next slot, so the projection covers one start, and the
       start and commit terms use the same entry terms. The logic misses the
       clock: ``tests/unit/synthesize dispatch`` gave 10,327 cells and
       -6,319 ps (``q_used[0]`` to ``pair_ready``), unplaced, and 9,354 cells
       and -1,675 ps (``phase[0]`` to ``pair_ready``) once the displacements
       were kept apart from the control terms. With the commit terms formed
       from the registers for each outcome of the cycle, and each term of
       the commit arithmetic compared on its own, it gives 9,342 cells and
       -144 ps, the acceptance unchanged. With the start, the rows of each
       place, the entries in use and the take formed a cycle ahead in
       registers, it gives 9,193 cells and +53 ps. The margin of 150 ps for
       the layout is open.
     - ``tests/unit/synthesize dispatch`` before the RTL is frozen again;
       latency test; schedule model (stops when a pair misses its limit)
   * - DR-38
     - Utilization above 52% at the frozen outline
     - The frozen core is 279.288 x 186.030 um (51,956 um2). At 52% it holds
       about 19,060 um2 of cells beside 7,956.5 um2 of macros. The change
       adds about 1,900 um2, which gives about 55.7%.
     - medium
     - The outline frozen at the RTL freeze stands, because the outline never
       grows and the sign-off holds the die at 53,905 um2. The 52% sized the
       outline at the freeze (run ``meam_tile3``). The utilization check
       reports the new figure, an estimate until the change is synthesized,
       against 52% as a listed miss with this reason (MEAM tile plan, section
       Size and lane count). The flow's synthesis of the change gives
       157,333 cells and 29,926 um2 with the macros, 57.6% of the core
       before placement, and the layout is not yet rebuilt (open).
     - Synthesis of the change (cell area); utilization check of CI
   * - DR-39
     - The coefficient buffer hold was ambiguous
     - Force pass, one-pair atoms A, B and C. A starts at 0, B at 4. If the
       12 cycles ran to the refetch's start, C's rows landed at 17 and C
       started at 20, three frames late, with its beat waiting about nine
       cycles.
     - medium
     - The 12 cycles run to the rows landing: a refetch starts 7 cycles after
       the last start that used the buffer, so C starts at 12 and a one-pair
       atom costs one frame. A beat with triplets is taken without a buffer,
       and the fetch is a term of the rule, not an exception to it. The model
       uses this reading.

       As built, the refetch starts 8 cycles after the last start, since the
       lane reads words 1 to 3 of the buffer at offset 11 and the first new
       row is written 4 cycles after the fetch starts. With 7 it would be
       overwritten in the cycle it is read. C then starts at 16, two frames
       late instead of three, and the model uses 8. Beats with triplets are
       taken without a buffer, and the next atom is prefetched.
     - Small atoms and command spacing run (one-pair atoms, force pass);
       workload run
   * - DR-40
     - The multiplier count for S times V was unclear
     - Four multipliers formed "x and y in the first cycle and z in the
       second", and a later paragraph spoke of "the two multipliers of V".
     - low
     - Each component uses two multipliers, one for each half of V. The RTL
       follows this.
     - Workload run, forces bit-exact
   * - DR-41
     - The rule did not say when a discarded beat is taken
     - A pair beat with the wrong step or pass and no triplets could be held
       by the lane terms, although it never reaches a lane.
     - low
     - A beat to be discarded is taken after its waiting cycle, whatever the
       lane terms. The model plays discarded beats (a burst with one in front
       of every third pair: 82.00% and 82.05%, against 82.03% and 82.02%
       without). The RTL follows this.
     - Stale beats run; schedule model

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - id
     - change
     - reason
     - covered by
   * - AC-1
     - Angular channels tabulated as ``h_l = f_l / r^l``
     - The lanes multiply by monomials of the displacement in place of the unit
       vector, so no square root, division or ``1/r`` stage is needed, in the
       latency or in the cell count.
     - Workload run (bit-exact against the model), first synthesis cell count
   * - AC-2
     - Radial table indexed by ``r^2`` in the normalized unit of 8 angstroms
     - Row and fraction are bit fields of ``r2n``, with no square root.
     - Workload run
   * - AC-3
     - The per-atom unit writes the 24 force coefficients ``a_k`` over the
       densities in the density banks, and the derivative bank keeps the
       energy, the slope and ``rb2``
     - The force needs the atom's 24 coefficients, which the derivative bank's
       four words per atom cannot hold.
     - Workload run (forces bit-exact), AHB run (both banks read after the
       atom phase)
   * - AC-4
     - Background density formed squared, embedding table indexed by its
       square
     - No square root in the per-atom unit.
     - Workload run
   * - AC-5
     - Force formula holds the screening factor constant
     - Triplet beats carry squared distances only, so the tile cannot form the
       directions to third atoms. Screening derivatives are not part of the
       tile's force.
     - Workload run (bit-exact against the model)
   * - AC-6
     - Step numbers in step start, pair and triplet beats
     - Stale beats after a core reset are told apart from the new step's
       (DR-15).
     - Stale beats run
   * - AC-7
     - Force-valid bitmap in place of clearing the force bank
     - Clearing 128 rows of the two-port macros would take 128 cycles of the
       write ports at every step start. The bitmap makes all 256 records read
       as zero at once, and the drain clears the valid bits.
     - Workload run (consecutive steps), force backpressure run
   * - AC-8
     - ``trip_ready`` rule with ``prep_start`` in the lane's frame slot and one
       factor register per lane, in which the factor waits up to three cycles
     - Keeps the bound of DR-4 without the stalls of DR-13.
     - Latency test, workload run (pass-rate figure)
   * - AC-9
     - Host hold takes effect at the next step start, and table writes,
       configuration writes and memory reads all need it
     - Host memory traffic never meets a pass, so the radial table's slot 3
       and the bank ports need no arbitration, and the configuration stays
       fixed for a whole step.
     - AHB run
   * - AC-10
     - Lane starts ahead of the triplets, four result entries per lane, a back
       end of 3 cycles per pair (density) and 2 (force), factors applied in
       the order they arrive, and pairs without triplets committed at their
       pair beat with the factor 1. Replaces the factor register of AC-8.
     - The start window of AC-8 cannot reach the specification's rate (DR-25).
     - Workload run (pass-rate figure), directed burst run, latency test
