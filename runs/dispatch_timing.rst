Lane dispatch timing
====================

The dispatch of the throughput change (design review DR-25) missed the clock
by 6.3 ns in unit synthesis. We separated the displacements from the control
terms and split the late last-triplet select, without changing what the
dispatch accepts or when. The rule's own chain still misses the clock by
1.7 ns. Every figure here is from ``tests/unit/synthesize dispatch`` (SS,
LVT, unplaced and unbuffered, 889 ps), so wires and buffers are not in it.

Cause
-----

The worst path before the change ran from ``q_used[0]`` to ``pair_ready``
through three nets of 444, 76 and 170 loads, which took 4.6 ns of its
7.2 ns:

.. code-block:: text

    215  866.6  866.6 ^ q_used[0]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)
    444 2491.9 3358.6 v _10781_/Y (AOI221x1_ASAP7_75t_L)
     76 1277.8 4636.4 ^ _10801_/Y (AOI21x1_ASAP7_75t_L)
    170  811.3 5447.7 ^ _10846_/Y (AND4x1_ASAP7_75t_L)

The large nets were the control terms themselves (queue pop and push, the
start and its source place, the screen load), because they also selected
the 80 bits of displacement and neighbor of every queue place, the screen
and pending registers and the start registers. Synthesized with those
payload registers tied off, the same RTL gave -1,693 ps, so the payload
selects cost about 4.6 ns. The tag compare that decides the last triplet
drove about 250 loads, since it selects the next state of nearly every
control register.

Changes
-------

- Start-order list. A lane starts its pairs in stream order, so each pair
  taken is also written into a six-place list of its lane, and a start loads
  ``prep_d`` and ``prep_nbr`` from the list's head, or from the beat taken in
  the same cycle when the list is empty. The screen and pending payload
  registers are gone, and the start registers no longer depend on the place
  that the start term picks.
- Queue payload. A queue place that moves takes the beat when the place
  behind it is empty and the pair behind it otherwise, so its select is a
  copy of the queue's own flags. Pop and push only enable the registers, and
  synthesis turns those enables into clock gates.
- Select copies. The flags of the list and the queue have eight kept copies,
  one per 12 payload bits.
- Last triplet. The tag compare is built seven times, one per group of
  registers, each from its own kept copies of the tag and of ``trip_ready``.

.. list-table:: ``tests/unit/synthesize dispatch``, before and after
   :header-rows: 1

   * - figure
     - 62d8dc6
     - this change
   * - cells
     - 10,327
     - 9,354
   * - flip-flops and clock gates
     - 2,152 and 20
     - 2,564 and 24
   * - worst slack
     - -6,319 ps (``q_used[0]`` to ``pair_ready``)
     - -1,675 ps (``phase[0]`` to ``pair_ready``)
   * - register endpoints below 0 ps
     - 728 of 2,152
     - 272 of 2,564
   * - register endpoints below 150 ps
     - 737
     - 291
   * - screening outputs
     - -3,109 ps
     - -90 ps
   * - nets over 64 loads (data)
     - 29, up to 444
     - 3, up to 72

The endpoint counts come from OpenSTA on the unit's netlist with the unit's
constraints. The list and the copies add 412 flops net of the screen and
pending payload registers, and the payload muxes that went away take more
cells with them.

Behaviour
---------

The workload, burst and the nine other runs of the bench print the same
lines with this change as on 62d8dc6 (logs compared line by line, with the
Verilator lines left out). The workload's lowest pass stays at 99.42%, the
burst passes take 1,395 and 1,398 cycles against the limit of 1,399, and
``make unit`` passes, with the three listed misses of the control unit test
at L = 3.

What is left
------------

The remaining path is the rule's own next-state chain, about 45 cells deep
with no net over 49 loads. We timed its terms on a netlist that keeps their
wires (this makes the netlist about 170 ps slower than the plain one). Each
figure is the latest arrival of the term, input delays included:

.. list-table:: Arrival of the rule's terms, kept wires
   :header-rows: 1

   * - term
     - arrival (ps)
   * - pair taken (``take_live``, ``take_none``)
     - 440
   * - screen load, pop and push
     - 583 to 673
   * - next pending flag
     - 825
   * - entries and back end after this cycle's commits (``n_entry_free``,
       ``n_back_free``)
     - 1,289 and 1,477
   * - start of the next cycle (``start_by``) and its entry
     - 1,813 and 1,460
   * - entries with that start (``s_entry_free``)
     - 1,899
   * - commit terms (``next_slot_ok``, ``behind_ok``, ``screen_commit_ok``)
     - 2,108, 2,021 and 2,190
   * - ``trip_ready`` and ``pair_ready`` inputs
     - 2,017 and 2,691

Two terms cannot be formed in one cycle as the rule stands.

- The commit arithmetic. A commit in cycle t sets its pair's X + B from
  ``max(ready, t + 14, X_prev + B)``, and the commit terms of t + 1 compare
  that value (``n_back_free``, ``n_entry_free``) again. It is ready at about
  1.3 ns, a third of it the fanout of the phase decode at its head.
- The start of t + 1. The commit terms check the next slot against the
  entries as the start of t + 1 leaves them, so the start rule and then the
  commit rule run in series.

We tried in the schedule model the smallest change that takes the start out
of the chain: a pair without triplets is not taken in its lane's slot cycle,
and ``trip_ready`` is low in that cycle while the pair in screening has not
started. With both, the workload's lowest pass is 99.38% (99.45% before). A
pair without triplets on an idle lane then waits 2 and 6 cycles instead of 1
and 5, and the burst case takes 1,403 and 1,404 cycles, so the latency
test's lone-pair figures and the burst limit of 1,399 would have to change
with it. The first half alone gives 99.49%, with the burst case unchanged.
Neither removes the commit arithmetic, so neither closes the clock by
itself, and we left the rule as it is. Forming the commit terms a cycle
ahead from the entries' state (a commit frees no entry within the start
rule's 12 cycles) and comparing against each term of the ``max`` instead of
its result are the next steps.

Not run: the flow's synthesis, placement and routing of the changed RTL.

Run ``meam_tile5`` took this RTL (commit 8c12bc9) through the flow as
committed to the clock tree: 156,393 standard cells synthesized, 57.6% of the
core from synthesis and 62.1% after global placement. After the tree and its
repair the worst setup path still ends at ``u_dispatch.pair_ready`` (-1,066
ps at SS, TNS -212.7 ns over 1,798 endpoints), hold is -1.4 ps with 4,546
hold buffers, insertion 536 to 823 ps, and 120 clock pins have more than 60
ps of slew at SS (worst 216.5 ps, ``u_commit.g_word[18].word_valid``).


Commit terms from the registers
-------------------------------

The second rework takes the rule's next-state chain apart without changing
what the dispatch accepts or when. Worst slack in unit synthesis goes from
-1,675 ps to -144 ps, and the ready registers from -1,675 ps to -81 ps. The
goal of +150 ps at every endpoint, which leaves room for placement and wires,
is not reached. Every figure is again from ``tests/unit/synthesize dispatch``
(SS, LVT, unplaced and unbuffered, 889 ps) on the RTL of this change, with
3b5732e as the base.

Changes
~~~~~~~

- Commit terms per outcome. The terms of the next cycle are formed from the
  registers alone, once for each outcome of the present cycle: without and
  with a last triplet taken, and without and with a live pair beat taken. The
  ready registers take a sum of products over the four outcomes, so the port's
  tag compare, the take and the beat's own compares meet the terms only in
  the last two levels.
- No max. A commit sets ``X = max(ready, t + 14, X_prev + B)`` and the next
  cycle compares ``X + B`` with a bound. Each term of the max is now compared
  with the bound on its own, and a pair without triplets committed behind the
  pair in screening is compared term by term with both pairs' terms. The
  back-end sums that the registers keep are formed the same way, each term
  with ``B - 1`` added before the latest is taken.
- Figures as constants. The sums and compares are formed with the density and
  the force figures (R, B and the limit) as constants, and the pass selects.
  The pass and the next cycle's frame come from registers a cycle ahead. This
  holds because the state is cleared outside a pass, a pass always follows a
  phase without one, and the frame counter of ``tile_ctrl`` runs freely from 0
  after a core reset (MEAM tile units, section lane_dispatch).
- Start from the registered places. A commit frees no entry within the start
  rule's 12 cycles and the cycle's moves keep the order of the pairs that have
  not started, so the start, its entry and the place that starts are found
  among the registered places, and the queue and screening moves carry the
  mark along. The rows of each place's atom are compared before the oldest
  place is picked. The beat's own rows take a fetch that starts in the same
  cycle as a final select.
- Copies. The start and commit terms read their own copies of the queue,
  screening and pending flags, of the entries' state, of the pass and of the
  frame, and five groups of take loads each form the take from their own copy
  of ``pair_ready``. Unit synthesis joins equal flip-flops, so the copies of
  registers without a reset are cleared outside a pass. The flow's synthesis
  keeps equal flip-flops apart in any case (``opt -keepdc``).
- Smaller items. The start-order list flags are formed with and without a
  start, at L = 1 the lane registers are tied to 0, and the smallest home atom
  for the density commit compares all places at once.

.. list-table:: ``tests/unit/synthesize dispatch``, before and after
   :header-rows: 1

   * - figure
     - 3b5732e
     - this change
   * - cells
     - 9,354
     - 9,342
   * - flip-flops and clock gates
     - 2,564 and 24
     - 2,584 and 30
   * - worst slack
     - -1,675 ps (``phase[0]`` to ``pair_ready``)
     - -144 ps (``coef_atom[1][3]`` to a clock gate of ``wait_d``)
   * - register group
     - -1,486 ps
     - -81 ps (``rule_screen_started`` to ``pair_ready``)
   * - west ports to registers
     - -1,619 ps
     - -55 ps (``pair_valid`` to ``q_used[2]``)
   * - ready registers
     - -1,675 ps
     - -81 ps
   * - screening outputs
     - -90 ps
     - +109 ps
   * - register endpoints below 0 ps
     - 272 of 2,564
     - 131 of 2,584
   * - register endpoints below 150 ps
     - 291
     - 273

The endpoint counts come from OpenSTA on the unit's netlist with the unit's
constraints, counting clock-gate enables as register endpoints. The worst
path now runs from a coefficient buffer's atom through the rows compare of
the oldest place, the start and the start-order list's write enable:

.. code-block:: text

     17  119.7  119.7 v coef_atom[1][3]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     38  131.1  557.3 ^ _10404_/Y (AOI21x1_ASAP7_75t_L)
     22   97.8  762.2 ^ _10414_/Y (INVx1_ASAP7_75t_L)
          0.0  963.9 ^ _14541_/ENA (ICGx1_ASAP7_75t_L)
               963.9   data arrival time
              -143.9   slack (VIOLATED)

Behaviour
~~~~~~~~~

All eleven runs of the sign-off bench print the same lines as on 3b5732e
(logs compared line by line, Verilator lines left out). The workload's passes
stay at 99.71%, 99.68%, 99.53% and 99.42%, and the burst passes at 1,395 and
1,398 cycles. While the change was made, the old commit terms were kept
beside the new ones in simulation and compared in every cycle of a pass for
the outcome that the ports gave, in the eleven runs and in the control unit
test at L = 1 to 3, with no difference; that compare is not part of the RTL.
``make unit`` passes, with the latency test at 24 and 28 cycles and a lone
pair taken after 1 and 5 cycles, and the control unit test gives the same
result per seed as before (three listed misses at L = 3).

``signoff run signoff/meam_tile.toml --only design,bench,coverage,mutants
-j 4`` on this RTL passes design, bench, coverage and mutants (SIGNOFF
PARTIAL, as the other checks were not run). Coverage is 99.8% of lines and
99.7% of branches by the main bench, with nothing uncovered beyond the two
points left out in ``tile_ctrl`` (1,568 points). The mutants draw now falls
on the new terms, and 29 of 30 and 18 of 20 are caught, against 30 and 20
before. Survivor 2 belongs to the draw over all modules and survivors 103
and 104 to the control draw (``signoff run signoff/meam_tile.toml --only
mutants -j 3`` on commit 3004b2e gives the same three):

.. code-block:: text

   survivor 2 (all): rtl/lane_dispatch.sv:712: '~rule_started[p]' inverted in
     'rule_used[p] & ~rule_started[p]', in the logic of u_dispatch.oldest_rows
   survivor 103 (control): rtl/lane_dispatch.sv:238: (the rows compare) inverted,
     in the logic of u_dispatch.rows_queue
   survivor 104 (control): rtl/lane_dispatch.sv:238: 'due0 <= distance' stuck at 1,
     in the logic of u_dispatch.screen_commit_by

All three sit in the force pass's rows terms. Survivor 103 makes a queued
pair that is its lane's oldest not started wait for screening when its rows
have landed, and start when they have not. Survivor 104 lets the pair in
screening commit before its start while buffer 0 is still being filled.
Survivor 2 takes the rows of a started queue place for the start term. The
bench runs do not reach a force-pass queue start before the rows land, nor a
last triplet while the screened pair's rows are in flight, and the pass
cycles stay within the burst limit.

Fetch case
~~~~~~~~~~

The ``burst`` run now plays the fetch case after the burst case (this
commit). Its force pass comes in groups after idle gaps of 800 cycles, each
at a chosen offset from the lane's slot, and the bench holds every pair that
needs a fetch of its own to the earliest commit that its rows allow (MEAM
tile verification, section Fetch timing). The groups put a third queued
pair in queue place 2 behind two started ones while no buffer is free for its
atom, and a pair with one triplet behind a pair with 10 or 11 triplets, so
that its rows are on their way when that pair's last triplet comes.

``signoff run signoff/meam_tile.toml --only design,bench,coverage,mutants -j
4`` on this commit passes the four checks (SIGNOFF PARTIAL) and catches 103
and 104 in the ``burst`` run. It printed the first lines below, and the last
two are the items of the mutant check in its ``report.json``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 763 s
           note: survivor 2 (all): rtl/lane_dispatch.sv:712: '~rule_started[p]' inverted in 'rule_used[p] & ~rule_started[p]', in the logic of u_dispatch.oldest_rows

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table:: Mutants and bench time, before and after
   :header-rows: 1

   * - figure
     - 3004b2e
     - this commit
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 20 of 20
   * - ``burst`` run on the mutant check's design, no mutant
     - 1.2 to 1.3 s
     - 1.8 to 2.0 s
   * - ``burst`` run on the RTL
     - 1.6 to 1.7 s
     - 2.5 to 3.0 s

The run times are Verilator's wall times of single runs, three of each on an
otherwise idle machine. Coverage by the main bench stays at 99.8% of lines
and 99.7% of branches, the figures of 74bbdb4, and all benches together reach
all 2,554 lines and 1,058 branches that are counted.

The tool's replay of each mutant on its mutated design
(``+signoff_mutant=N``) gives the same failures as the patches
``tests/cases/checks/lane_dispatch_rows_queue_inverted.patch`` (103, wrong
forces of the fourth pair of each long group) and
``tests/cases/checks/lane_dispatch_screen_rows_due_stuck.patch`` (104):

.. code-block:: text

   FAIL core cycle 163988 (145785.777 ns): force beat of atom 7: got x ffff36fb2d y ffff6b5372 z 00009f82a2 (atom 7), expected x ffff497444 y ffff49cd86 z 0000c2c314 (atom 7)
   FAIL core cycle 164485 (146227.610 ns): fetch: pair of atom 42 committed 2 cycles after its first cycle at the port, before its rows can be in place at the lane's next slot (4)

Mutant 104 sits in the commit term formed for a cycle that took a last
triplet and a live pair beat. The same fault in the terms of the other three
outcomes, applied by hand to a copy, was caught by the fetch case as well.

Survivor 2 stays, and no test can catch it at L = 1. It changes the start
term only while queue places 0 to 2 have started and place 3 holds a pair,
and then the pair in screening has started too. Four started pairs that are
not committed hold all four entries, so the start rule finds no room and the
term is 0 with and without the fault. The check's proof did not finish within
its time, which leaves the mutant a survivor.

What is left
~~~~~~~~~~~~

About 270 endpoints sit between -144 ps and +150 ps, in three places:

- The start. The rows compare of the oldest place and the start feed about
  150 inputs (the entries, the queue and screening marks, the start-order list
  and its clock gates, the start registers). The next step is to form the
  start as a register a cycle ahead, with the rows of each place kept as
  flags.
- The ready registers. The terms per outcome come from about 15 levels of
  logic on the copies, headed by the terms of the entries and the start.
- The west ports. With 355 ps of input delay, a path from ``pair_valid`` or
  the triplet tag has about 340 ps to a register with the margin, and the
  take and the last-triplet selects still drive several levels of next-state
  logic (queue flags, screening, entries).
- The lane registers. At L = 1 the lane registers are tied to 0, and unit
  synthesis drops them with their compares. The flow's synthesis keeps every
  register and does not turn one into a constant (``opt -keepdc``), so there
  the compares stay. Unit synthesis with the tie left out gives -188 ps
  (``screen_started`` to ``entry_commit``) and -121 ps at ``pair_ready``,
  which is closer to what the flow will see.

Run ``meam_tile6`` took this RTL (commit 3004b2e) through the flow to the
clock tree. After placement and its repair the worst setup path ended at
``u_dispatch.pair_ready_copy[3]`` (-125.1 ps at SS, TNS -49.3 ns). After the
tree and its repair setup is -130.6 ps (TNS -33.8 ns) and hold +0.09 ps. The
worst endpoints are the enables of the dispatch's own clock gates, reached
from ``pair_valid`` through some 14 levels while the gate's clock pin arrives
about 186 ps before the register that the port budgets count from, and
``pair_ready`` and its copies (-152 ps in a placement-estimate session of
that database). It has not been routed.


Start and take from registers
-----------------------------

The third rework takes the start, the rows of each place, the entries in use
and the take out of the logic of the cycle and forms them a cycle ahead in
registers, again without changing what the dispatch accepts or when. Worst
slack in unit synthesis goes from -144 ps to +53 ps, and no endpoint is
below 0 ps. The goal of +150 ps at every endpoint is still not reached. Every
figure is from ``tests/unit/synthesize dispatch`` (SS, LVT, unplaced and
unbuffered, 889 ps) on the RTL of this change, with 3004b2e as the base,
unless the row says otherwise.

Changes
~~~~~~~

- Take. A pass raises ``pair_ready`` only after a cycle in which the beat
  waited, and the source holds a waiting beat (MEAM tile interface, section
  Ports), so the take is formed from the waiting flag and the beat's decode
  of that cycle, both registers, instead of ``pair_valid``. The phase and the
  step change only after a command is taken or outside a pass, and
  ``pair_ready`` is low in the cycle after either.
- Lane fields. At L = 1 the lane of each queue place, of the pair in
  screening and of the next pair are constants instead of registers tied to
  0. The flow's synthesis keeps every register, so it kept their compares.
- Start-order list. The list is a ring. A pair taken is written at the tail,
  and a start moves the head, so the late start enables only the head and the
  start registers, and the list's 480 payload bits are written on the take
  alone. The clock gates of the list were the worst endpoints.
- Rows flags. Each place keeps a flag per buffer (the buffer held its atom,
  its rows were due within two cycles and it was not cleared), formed a cycle
  ahead and moved with the place. A buffer refetched in that cycle is masked
  out, so the flags equal the compare with the buffers of the cycle. The
  oldest place is then picked side by side from copies of the flags.
- Entries. The entries in use 12 cycles after the next cycle, the entry that
  a start takes and whether one is free are registers formed a cycle ahead. A
  pair committed in a cycle ends its back end at least 15 cycles later, so
  only the counters that count down are compared, and only they can free an
  entry in the next cycle.
- Ready terms. The ready term of a started pair comes from a counter per
  entry loaded with R at the start, and the value for the pair in screening is
  kept in registers. Starts of a lane are at least four cycles apart, so a
  pair that is not the lane's last start has a ready term of at most R - 4,
  below 14, where the old form gave 0. Neither value bounds X, so every
  compare gives the same result.
- Start last. The commit terms that read the lane's start of the cycle are
  formed without and with it, and the start selects last. The take selects
  before the last triplet in the ready registers, and the beat's rows term
  takes the port's own fetch request last.
- Fanout. The tag is compared four times and 21 groups of registers take the
  last triplet with their own copy of ``trip_ready``. The copies of
  ``trip_ready`` load from three trees. The queue head, the buffers' atoms,
  the screening flags and entry, the pass of the start terms and the first
  free queue place have copies of their own. The latest of the back-end terms
  is taken from six compares side by side.

.. list-table:: ``tests/unit/synthesize dispatch``, before and after
   :header-rows: 1

   * - figure
     - 3004b2e
     - this change
   * - cells
     - 9,342
     - 9,193
   * - flip-flops and clock gates
     - 2,584 and 30
     - 2,666 and 35
   * - worst slack
     - -144 ps (``coef_atom[1][3]`` to a clock gate of ``wait_d``)
     - +53 ps (``pair_data[72]`` at the west port to ``pair_ready``)
   * - register group
     - -81 ps (``rule_screen_started`` to ``pair_ready``)
     - +53 ps (the queue head's buffer compare to ``rule_head_started``)
   * - west ports to registers
     - -55 ps (``pair_valid`` to ``q_used[2]``)
     - +53 ps (``pair_data[72]`` to ``pair_ready``)
   * - ready registers
     - -81 ps
     - +53 ps
   * - screening outputs
     - +109 ps
     - +158 ps
   * - register endpoints below 0 ps
     - 131 of 2,584
     - 0 of 2,666
   * - register endpoints below 150 ps
     - 273
     - 182
   * - the flow's synthesis steps (every register kept), worst and ready
     - -244 ps and -140 ps
     - +54 ps (``pair_data[75]`` to ``coef_due[1][0]``) and +99 ps, 183
       endpoints below 150 ps
   * - lane registers kept at L = 1, worst and ready
     - -188 ps and -121 ps
     - -112 ps and -48 ps

The row of the flow's synthesis steps comes from the same unit synthesis
with the coarse and fine steps of ``flow/synth.tcl`` (``opt -keepdc``, no
join of equal flip-flops and no register turned into a constant) in place of
the stock ``synth`` script, run on a scratch copy that is not part of the
repository. The last row is the earlier measure of the lane tie-off, the RTL
with the lane fields as registers: at L = 1 they are no longer registers, so
it now stands only for what the lane registers of L > 1 would cost. The
endpoint counts come from OpenSTA on the unit's netlist with the unit's
constraints, counting clock-gate enables as register endpoints. The worst
path now runs from the beat's home at the west port through its compare with
the places and the buffers to ``pair_ready``:

.. code-block:: text

       13   27.9  382.9 ^ pair_data[72] (in)
        1   35.8  418.7 v _13589_/Y (XOR2x2_ASAP7_75t_L)
        2   18.2  454.9 v _13597_/Y (AND4x1_ASAP7_75t_L)
        1   36.6  566.4 v _13648_/Y (OR4x1_ASAP7_75t_L)
        5   31.9  801.9 v _13765_/Y (OA21x2_ASAP7_75t_L)
             0.0  801.9 v pair_ready$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                  801.9   data arrival time
                   53.2   slack (MET)

Behaviour
~~~~~~~~~

All eleven runs of the sign-off bench print the same lines as on 3004b2e
(logs compared line by line, Verilator lines left out). The workload's passes
stay at 99.71%, 99.68%, 99.53% and 99.42%, and the burst passes at 1,395 and
1,398 cycles. While the change was made, a scratch copy of the RTL compared
in every cycle of the eleven runs the new registers with the terms they
replace (the rows flags of every place with the compare of its home with the
buffers, the entries in use, the entry a start takes and whether one is free,
the take, the first free queue place and the ready counters of the pair in
screening), with no difference. That compare is not part of the RTL.
``make unit`` passes, with the latency test at 24 and 28 cycles and a lone
pair taken after 1 and 5 cycles, and the control unit test gives the same
result per seed as on 3004b2e (three listed misses at L = 3).

``signoff run signoff/meam_tile.toml --only design,bench,coverage,mutants
-j 4`` on this RTL passes design, bench, coverage and mutants (SIGNOFF
PARTIAL, as the other checks were not run). Coverage is 99.8% of lines and
99.3% of branches by the main bench alone (99.9% and 99.5% with the other
benches), with 2 of 1,625 points left out in ``tile_ctrl``. The uncovered
points are five branches of the lane compares in the dispatch, which can no
longer fail at L = 1 now that the lane fields are constants. The mutants draw
falls partly on the new code, and 30 of 30 and 19 of 20 are caught, against
27 of 30 and 18 of 20 on 3004b2e:

.. code-block:: text

   survivor 92 (control): rtl/lane_dispatch.sv:240: 'atom1 == home' stuck at 1,
     in the logic of u_dispatch.head_held

With it a queued pair of the force pass enters screening while buffer 1 holds
any atom. Its start still waits for its rows, and the bench runs stay within
the pass limits, so no run tells the two apart. The three survivors of
3004b2e are not in this draw, and their lines have changed.

Fetch case on this RTL
~~~~~~~~~~~~~~~~~~~~~~

Survivor 92 changes the screening of a queued pair, not its start or its
commit. It shows only while the queue head has no buffer for its atom,
buffer 1 holds some other atom and the screen is free. In the long groups of
the fetch case the pair of the third atom reaches the queue head only after
the first pair's 20 triplets, by which time a buffer is free for it. The
mutant is not equivalent: the specification lets a pair enter
screening only once it has started or a buffer holds or fetches its atom,
and a triplet is taken only while its pair is in screening.

We added a bound that follows from that rule to the fetch case, and groups
that reach the state (MEAM tile verification, section Fetch timing). In each
of four new groups, one per slot offset, two pairs with one triplet take the
two buffers and a pair of a third atom with four triplets follows. No buffer
may be refetched until 8 cycles after the first pair's start, so no triplet
of the third pair may be taken before 12 cycles after the last slot cycle at
or before the group's o + 4. The RTL meets the bound with at least 2 cycles to
spare in all eight groups that have a third atom. A copy with the mutant's fault
(``tests/cases/checks/lane_dispatch_head_held_atom1_stuck.patch``) fails:

.. code-block:: text

   FAIL core cycle 168597 (149883.178 ns): fetch: first triplet of the pair of atom 63 taken 10 cycles after the group's first cycle at the port, before a buffer can fetch its atom (16)
   fetch: 8 third atoms of a group waited for a buffer, first triplet taken at least -2 cycles after the bound

The two bad inputs of the fetch case were written again for this RTL, since
the rows terms they changed are gone. The rows term of queue place 2 in the
start (``rows_queue``) is inverted, and the due count of buffer 0 is taken
as 0 in the rows terms of the commit of the pair that will be in screening
(``slot_rows``). The first gives seven wrong forces, the second six wrong
forces and five commits before the fetch bound, and each fails with seeds 1
to 5 and 10, as does the mutant's copy. Each was one ``burst`` run of the
bench built with Verilator on a patched scratch copy.

.. list-table:: Sign-off bench and mutants, before and after
   :header-rows: 1

   * - figure
     - 4071d43
     - this commit
   * - mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 20 of 20
   * - fetch case, pair beats and triplets of the force pass
     - 48 and 196
     - 61 and 220
   * - ``burst`` run on the RTL, Verilator wall time
     - 2.39 to 2.40 s
     - 2.50 to 2.54 s

The run times are three single runs of each, on a machine shared with other
work. ``signoff run signoff/meam_tile.toml --only
design,bench,coverage,mutants -j 4`` on this commit passes the four checks
(SIGNOFF PARTIAL) and catches every mutant of both draws, mutant 92 in the
``burst`` run, whose log on the tool's mutated design shows the four
failures above:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 339 s
   PASS  coverage     4 of 4 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 586 s

   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Coverage by the main bench stays at 99.8% of lines and 99.3% of branches,
with the same five lane compares uncovered. The RTL is unchanged, so unit
synthesis and the figures above stand.

What is left
~~~~~~~~~~~~

182 endpoints sit between +53 ps and +150 ps. The groups below hold most of
them.

- The west ports. The beat's home from the port is compared with every place,
  the buffers and the fetch candidate, and about ten levels of the ready
  terms follow before ``pair_ready`` (+53 ps). With the 355 ps input delay the
  margin needs the compares to meet the commit terms within about 340 ps.
  Forming the common home of the pairs not yet committed a cycle ahead would
  leave one compare of the beat's home instead of seven.
- The queue head. Its home is compared with the buffers for the screen load,
  and the load, the pop and the push then select the next state of every
  queue field (+53 ps to +102 ps). The head's held flags can be formed a cycle
  ahead like the rows flags, and the pop split per group of fields.
- The factor line entries from the triplet tag (+78 ps), the clock gates of
  the queue payload (+97 ps to +138 ps), the entry counters (+97 ps and
  +108 ps) and the coefficient fetch from the port's own request (+103 ps to
  +139 ps).
- Unit synthesis shows two data nets over 64 loads, a decode of ``phase``
  (120 loads) and a next-state term (67 loads). Unit synthesis does not
  buffer them, and neither is on the paths above.

Not run: the flow's synthesis, placement and routing of this RTL. Run
``meam_tile6`` above stands for the RTL of 3004b2e.


Clock-gate enables off the ports
--------------------------------

After the tree of ``meam_tile7`` the worst setup paths ended on the enables of
the dispatch's own clock gates (-211 ps at global route, ``_257219_/ENA``, a
gate of 80 queue registers; runs/clock_tree.rst). A gate is clocked 115 to 230
ps ahead of its registers, and these enables came from the triplet port's tag
compare (``late``) through the queue's pop and push, or from the pair port
through the fetch decision.

Changes:

- Queue slots. The queue's displacements and tags stand in five slots, one
  more than the places, and move up one cycle after a pop (``pop_lag``).
  Every cycle the beat is written into the slot after the used places, which
  is free whether or not the beat is pushed. The slots' gates are enabled from
  ``pop_lag`` and the copies of ``q_used``, both registers. The head is slot 0,
  or slot 1 while a pop is still to be applied. The unread neighbor field of
  the queue places (``q_nbr``) went with the change.
- Small groups. Yosys's ``clockgate`` gates only groups of nine registers or
  more (``-min_net_size 9``, flow and unit synthesis alike). This leaves 36
  gates and 205 flip-flops of the tile ungated, among them the dispatch's
  queue homes, coefficient atoms, fetch address and factor-line entry, whose
  enables come from the ports.

``tests/unit/synth/units/dispatch.tcl`` now reports the gate enables as a
group, timed against a gate clock 160 ps early (the middle of the tree's
range), with the registers' own clock at 0:

.. list-table:: ``tests/unit/synthesize dispatch``, before and after
   :header-rows: 1

   * - figure
     - 8c98c67
     - this change
   * - cells, flip-flops, clock gates
     - 9,193, 2,666, 35
     - 10,021, 2,753, 17
   * - gate enables, worst
     - -63.4 ps (queue homes, 7 registers)
     - +92.0 ps (``tag_copy`` and ``screen_tag``, 32 registers)
   * - queue payload gates (80 registers each)
     - -0.6 to +26.1 ps
     - +432.0 to +488.2 ps
   * - registers, worst
     - +53.3 ps
     - +96.4 ps
   * - west ports to registers, worst
     - +53.2 ps (``pair_data[72]`` to ``pair_ready``)
     - +26.2 ps (``pair_data[75]`` to ``coef_due[0][0]``)
   * - ready registers
     - +53.2 ps
     - +33.2 ps

The west-port paths lose about 20 ps in this unplaced estimate, and the
layout decides whether that is real.

The dispatch accepts the same pairs and triplets in the same cycles:
``signoff run --only design,bench,coverage,mutants`` passes with the workload's
lowest pass at 99.42% as before, lines at 99.8% and branches at 99.3% by the
main bench, and every mutant caught. The whole tile synthesizes to 30,251 um2
(58% of the core) against 29,980 um2 before.
