MEAM tile units
===============

``meam_tile`` is split into the units below, with fixed ports and fixed timing
between them. Each unit is clocked on ``clk_core`` (behind its root clock gate)
unless stated, and takes a synchronous active-high reset ``rst``. The
arithmetic of the units is given in MEAM tile specification.

Cycle numbering below counts clk_core cycles. ``t_last`` is the cycle in which
a pair's last triplet is accepted at the west port, or its pair beat for a pair
without third atoms.

Data flow
---------

.. code-block:: text

   pair_* -> lane_dispatch --(pair in screening)--> screen_unit --(S)--> density_lane[L]
   trip_* -> lane_dispatch --(triplets)-----------> screen_unit
             lane_dispatch --(prep_start, pair)---> density_lane[L] <-> radial_table
             lane_dispatch <--(coefficients)------- density_commit (force pass)
   density_lane[L] --(closed accumulator sets)--> density_commit --> density banks (3)
   density_lane[L] --(pair forces, home sums)---> force_bank --> force_out -> force_*
   tile_ctrl: phases, commands, hold, counters, root-gate enables, register file
   atom_unit: density banks, embedding table, derivative bank (atom phase)
   ahb_slave (clk_fab) <-> cdc_ahb <-> core register and memory access

Frame and slots
---------------

A free-running two-bit counter ``frame`` (in ``tile_ctrl``) divides time into
four-cycle frames. Lane ``n`` may start a pair only in cycles with
``frame == n``. Its radial-table read then falls in a fixed slot of the frame,
different for every lane, so the lanes share the single-port table without
arbitration. The slot ``frame == 3`` is not used by any lane and serves the
host's table accesses when no pass runs.

Pair life in the lane
---------------------

1. A pair beat is accepted and assigned to lane ``k mod L`` (k counts the pairs
   of the pass from 0). A pair with triplets enters the pair queue of
   ``lane_dispatch`` (depth 4 for pairs not yet in screening). A pair without
   triplets is committed in the cycle its beat is taken, never enters
   screening and waits in its lane's pending registers until it starts.
2. The oldest queued pair with triplets whose predecessor has taken its last
   triplet becomes the pair in screening, as before. ``lane_dispatch`` pulses
   ``scr_pair_load`` at least one cycle before the pair's first triplet reaches
   ``screen_unit``.
3. Independently of screening, ``lane_dispatch`` starts the lane's pairs in
   order, one in each cycle with ``frame == lane``, as soon as the start rule
   of the specification (section Acceptance rule) allows, and gives each its
   result entry at the start. A pair may start before, during or after its
   screening.
4. The front end of the lane works through the pair at fixed offsets from
   ``prep_start`` and writes its results into the result entry that
   ``lane_dispatch`` gives with the start (``prep_entry``), as in the table
   below. The entry also keeps the pair's home atom and neighbor, written at
   offset 12.
5. The last triplet (or the pair beat of a pair without triplets) commits the
   pair. ``screen_unit`` delivers ``S`` at exactly ``t_last + 14``. A 14-stage
   line in ``lane_dispatch`` carries every commit's lane, kind and entry to the
   same cycle and gives the factor 1 (``24'h800000``) for a pair without
   triplets. A pair committed before its start gets its entry in the line
   when it starts, in its lane's next slot. A pair without triplets committed
   in the same cycle as a last triplet enters the line a cycle later, at
   ``c + 15``. The line announces each factor and its entry to the lane a
   cycle ahead (``factor_next``). The factors reach the lane's factor order, a
   first-in first-out list of up to four factors, each with the index of its
   entry.
6. The back end takes the head of the factor order at X, one pair every 3
   cycles (density) or 2 cycles (force), once its entry is complete. X is its
   first cycle, in which the factor is recoded and the first operands are
   loaded. A factor that reaches an empty factor order in cycle X is recoded
   in that cycle. The last density words are added at ``X + 4``.
   ``frc_valid`` rises at ``X + 4``, and the force bank writes at ``X + 6``.
   The entry is free from ``X + 3`` (density) or ``X + 2`` (force).

.. list-table:: Entry writes and back-end reads, in cycles from ``prep_start`` (s) and X
   :header-rows: 1

   * - pass
     - front end writes
     - back end reads
     - earliest X
   * - density
     - words 0 and 4 to 14 in cycle s + 12, 15 to 18 in s + 13, 19 to 22 in
       s + 14, 23 and 1 to 3 in s + 15
     - words 0 and 4 to 10 at X, 11 to 18 at X + 1, 19 to 23 and 1 to 3 at
       X + 2
     - s + 14
   * - force
     - ``V_x`` in cycle s + 15, ``V_y`` in s + 16, ``V_z`` in s + 17
     - ``V_x`` and ``V_y`` at X, ``V_z`` at X + 1
     - s + 17

A word written in cycle w can be read from cycle w + 1. Because there is no
bypass from the front end's write data to the back end, X is at least one cycle
after the write of each item read at X (the words of s + 15 are read at
X + 2, ``V_y`` at X and ``V_z`` at X + 1). This sets ``R`` = 14 and 17 in the
specification. ``lane_control`` marks an entry complete at these offsets and
the back end waits for it.

The commit rule. ``lane_dispatch`` commits a pair in cycle t only when its X
will be at most ``t + 20`` (density) or ``t + 22`` (force), which keeps the
latencies within 24 and 28 cycles. A pair that has not started is committed
only as its lane's next pair to start, in the lane's next slot. The X of each
committed pair is therefore known in the cycle of its commit, and at most one
committed pair of a lane is not yet started. For each lane the dispatch keeps ``X + B`` of
the last committed pair (``back_free``, a down-counter), for each entry
whether its pair is committed and its ``X + B`` (down-counters), the age and
entry of the last start, and the pending pair with its ``X + B``. Since
``s + R`` is then at most ``t + 18`` (density) or ``t + 21`` (force) and the
factor comes at ``t + 14``, the rule reduces to ``back_free <= 20`` (density)
or ``22`` (force) at t. The start logic and the commit terms use the same
entry terms. The next-cycle terms are formed for a cycle with and without a
last triplet, and the late tag compare only selects between them. The start
is taken from the terms without one, because a commit frees no entry within
the 12 cycles that the start rule looks ahead and the pair that starts is the
same in both. ``tests/unit/synthesize dispatch`` times this logic.

The trip_ready rule. ``trip_ready`` (a register) is high in a cycle when a pair
is in screening and it could be committed in that cycle, or when the triplet at
the port waited a cycle without the last flag. It is low after a cycle that
committed both a last triplet and a pair without triplets, since the factor
line takes the second commit in that next cycle. A waiting command at the pair
port does not lower it. A last triplet waits at most three cycles. Every
earlier pair of the lane is committed, so neither the back end's finish nor
the pair's start moves later while it waits.

Pair port. ``pair_ready`` (a register) judges each beat of a pass once it has
waited a cycle at the port, and a pair beat therefore takes two cycles there. A beat to
be discarded is taken then, whatever the lane terms. A pair with triplets is
taken while fewer than four are queued for screening. A pair without triplets
is taken when it could be committed, every earlier pair of its lane has
started, and every pair not yet committed belongs to the same home atom. The
register is
formed before the triplet of the same cycle is known. While ``trip_ready``
will be high and the triplet at the port has not waited without the last
flag, a last triplet may come in that cycle, so the pair must then also fit
behind the pair in screening committed first, with its factor at ``c + 15``.
The start term keeps counting the entry of the pair in screening as in use,
since its last triplet may not come. A triplet that waits while no pair is in
screening does not hold back a pair without triplets. The factor of a pair
without triplets may reach the lane before those of older pairs of the same
atom, which add into the same density set and home sum.

Records. ``lane_dispatch`` keeps a pair with triplets in its queue until it
enters screening and in the screen registers until its last triplet, and a
committed pair that has not started in its lane's pending registers. At L = 1
that is at most six (four queued, the pair in screening and the pending pair).
The schedule model reaches six.

Entries. A lane has four result entries. The start rule counts, at 12 cycles
after the would-be start, the entries of earlier pairs still in use. A pair not
yet committed counts as in use until its back end is done. The dispatch gives
the start the first entry that is free by then. The lane therefore cannot run
short of an entry, and at most four pairs can be started ahead of their
triplets. In
the force pass a started pair also needs its coefficient buffer for 12 cycles,
from its start cycle on.

Factor order. Factors reach the lane at ``c + 14``, or at ``c + 15`` for a
pair without triplets committed in the same cycle as a last triplet, whose
factor takes the next cycle of the line. At most one factor therefore arrives
in a cycle.
A factor waits in the order until its X, at most ``c + 20`` (density) or
``c + 22`` (force), and back-end pairs are 3 or 2 cycles apart. At the start
of a cycle the order therefore holds at most two factors in the density pass
and four in the force pass, one of which leaves in a cycle in which a fifth
arrives. The factor order has four places and accepts a push into the full
list in a cycle with a pop. The schedule model reaches three factors (two
held) in the density pass and four held in the force pass.

Atom changes. With L of 2 or more, a pair that would make its lane close a
density set would have to commit only when the lane has no closed set and no
other such pair on its way, so that a lane never needs a third set, and at
L = 3 the force pass would keep one home sum per lane on its way. The dispatch
of design review DR-25 does not hold these rules (they belonged to the start
window it replaces), and the schedule model covers L = 1 only. The dispatch
therefore serves L = 1, and the rules must be put back and checked before L is
raised.

Units
-----

stream_skid
~~~~~~~~~~~

A two-entry valid/ready skid buffer whose ``in_ready`` and ``out_valid`` come
from registers. Parameter ``WIDTH``. Ports ``in_valid, in_ready, in_data,
out_valid, out_ready, out_data``. ``in_ready`` is low while ``rst`` is high.

screen_unit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``cmin[11:0], crange[11:0]``
     - in
     - registers, stable during a pass
   * - ``pair_load``
     - in
     - a new pair enters screening
   * - ``pair_d[71:0]``
     - in
     - its displacement, as in the pair beat, from a register of ``lane_dispatch``
   * - ``pair_none``
     - in
     - tied low in ``meam_tile``: a pair without third atoms no longer enters
       screening, and ``lane_dispatch`` delivers its factor 1.0
   * - ``pair_lane[1:0]``
     - in
     - the pair's lane, returned with its factor
   * - ``trip_valid``
     - in
     - a triplet accepted in this cycle, for the pair in screening
   * - ``trip_rik2[15:0], trip_rjk2[15:0], trip_last``
     - in
     - its fields
   * - ``factor_valid``
     - out
     - exactly 14 cycles after the last triplet; ``lane_dispatch`` times the
       lanes' factors from its own line and takes only ``factor`` from here
   * - ``factor[23:0], factor_lane[1:0]``
     - out
     - ``S`` and the lane

The unit takes one triplet per cycle with no stall. Its first stage is the
triplet register. Because ``trip_valid`` comes late, from the dispatch's
compare of the beat's tag, it reaches only ``s0_valid`` and the
pair-in-screening flag. The
entry flags, the lane and the triplet's sum and difference are loaded in every
cycle and read under ``s0_valid``. ``pair_load`` comes late too: the scaled
displacement is loaded in every cycle, and the first register of the pair's
front end takes its square under the registered ``pair_load``, when it holds
the pair just loaded.

density_lane
~~~~~~~~~~~~

Parameter ``LANE``. Instance ``g_lane[n].u_lane`` in ``meam_tile``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``prep_start``
     - in
     - start a pair; only in cycles with ``frame == LANE``, at most one per frame
   * - ``prep_d[71:0], prep_pass, prep_home[6:0], prep_nbr[7:0], prep_coef_sel``
     - in
     - the pair's fields and the coefficient buffer of its home atom (force pass)
   * - ``prep_entry[1:0]``
     - in
     - the result entry of the pair, free from 12 cycles after the start
   * - ``coef0[575:0], coef1[575:0]``
     - in
     - the two coefficient buffers of ``lane_dispatch``, 24 words of s24, word k at bits 24k+23:24k; the selected one is stable from ``prep_start`` for 12 cycles
   * - ``tbl_req, tbl_idx[5:0]``
     - out
     - radial-table read, at a fixed offset after ``prep_start``; an out-of-range pair still reads (its values are then forced to zero)
   * - ``tbl_rdata[255:0]``
     - in
     - row, exactly two cycles after ``tbl_req``
   * - ``factor_next, factor_next_entry[1:0]``
     - in
     - a factor of a committed pair comes in the next cycle, for this entry;
       factors come in commit order, and the lane keeps up to four in its
       factor order and accepts a push into the full list in a cycle with a
       pop
   * - ``factor[23:0]``
     - in
     - ``S`` in the cycle after ``factor_next``
   * - ``flush``
     - in
     - one-cycle pulse that closes the open set or home sum, once a command
       waits at the head of the pair stream, no taken pair is queued, in
       screening or pending, no start or factor is on its way, and every lane
       is idle (no front-end stage, complete entry, held factor or back-end
       pair)
   * - ``acc_valid, acc_home[6:0], acc_data[767:0], acc_ready``
     - out/in
     - closed density set, word k at bits 32k+31:32k; the lane has an open
       set and a closed one, and the open set closes at ``X + 1`` of the next
       back-end pair of another home atom, or at ``flush``
   * - ``open_valid, open_home[6:0], busy``
     - out
     - the open set's atom, and whether any pair is in the lane
   * - ``frc_valid, frc_nbr[7:0], frc_data[119:0]``
     - out
     - force of a pair on j (x at 39:0, y at 79:40, z at 119:80)
   * - ``home_valid, home_idx[6:0], home_data[119:0]``
     - out
     - the lane's summed opposite force on a home atom, when it closes that atom
   * - ``acc_done``
     - out
     - probe: pulse in the cycle the pair's last density words are added

Latency inside the lane. The front end runs at fixed offsets from
``prep_start`` and does not wait. The back end's first cycle X for a pair is the
later of its entry's readiness (``prep_start + 14``, force ``+ 17``), its
factor's arrival and the end of the previous back-end pair. ``acc_done``
pulses at ``X + 4`` and ``frc_valid`` rises at ``X + 4``, and ``lane_dispatch``
keeps X within the limits. A closed set must be taken (``acc_ready``) before
the lane needs a third set. The commit unit does so at L = 1, and the
dispatch's rule for atom changes ensures it at larger L.

The back end compares a density pair's atom, read from its entry, with the
open set at X and registers the result, which closes the open set at
``X + 1``. The closed set takes the chain as it is after that cycle's
addition, which is the previous pair's last addition at the latest, since
back-end pairs are at least 3 cycles apart. The additions of a pair that
opens a set start at ``X + 2``, so the adds of two pairs cannot overlap and no
add is lost at a close. Because the home atom comes from the entry, written at
offset 12, the lane needs no separate atom order even when the factor arrives
only at X. The accumulators are not cleared. The additions of a pair that
opens a set take zero in place of the words held, so a set is complete only
after the additions of its first pair. Eight multipliers take eight words each
in the three back-end cycles of a density pair (words 0 and 4 to 10, then 11
to 18, then 19 to 23 and 1 to 3), and each has a chain of three accumulator
words added at ``X + 2`` to ``X + 4``. In the force pass each component of
S times V uses two multipliers, one for each half of V: multipliers 0 and 1
form x at X and z at ``X + 1``, multipliers 6 and 7 form y at X, and two
rounding units give the force at ``X + 2`` and ``X + 3``. The home sum closes
when a force of another home atom comes, or at ``flush``. Multipliers 2 to 5
form B and the word-23 product for the front end at fixed offsets, as before.
Since factors are announced a cycle ahead, ``lane_control`` decides X and the
head's entry in the cycle before X and registers them. Each multiplier keeps
separate registered copies of the back-end selects (the entry, one-hot, and the
back-end cycle), so no select drives more than one multiplier's operands.

Several selects are registered a cycle before they are used, with one copy per
multiplier or row: the coefficient buffer of the pair in the next slot, the
operand flags of the B multipliers and the clearing of the G and B sums. They
are formed from ``phase_next``, the coefficient-select shift register and the
stage valids. They therefore rely on that register advancing every cycle and
on the fixed offsets above. The displacement is scaled and clamped as it is captured
at the start, and the unit vector leaves a register at offset 1. Each 32-bit
half channel of the table row has a separate copy of the pair's range flag, taken
at offset 5 for the row of offset 6. In the force pass the two multipliers of V
recode the pair's factor and take the halves of V as multiplicands, and A is
rounded in a separate multiply cycle, so that V is resolved in the cycle that
loads it. Each multiplicand register of the monomial, quadratic and cubic
multipliers, and ``Gs``, has two copies, one for each half of the Booth digits.
The squares leave their multiply cycle with their six rows reduced to four,
``B`` of x and y is resolved as it is loaded for the sum with ``A``, and ``B``
of z is resolved as it is held for offset 16.

radial_table
~~~~~~~~~~~~

Wraps the 64x256 macro. Serves lane reads in their slots and host read-modify-
write accesses in slot 3 when no pass runs. Output rows are registered next to
the macro, and data arrive two cycles after the request.

lane_dispatch
~~~~~~~~~~~~~

Decodes beats, assigns lanes, keeps the pair queue, the pair in screening and
each lane's pending pair (committed but not started), applies the commit rule,
starts pairs in their lanes by the start rule with an entry each, and times the
factors of the lanes, with the entry of each, from its 14-stage line. The
queue holds pairs with triplets until they enter screening, whether they have
started or not, and each place records whether its pair has started and in
which entry. A lane starts its oldest pair that has not started (the pending
pair, else the pair in screening, else the first such queue place). In the force
pass it fetches each home atom's 24 coefficients from the density banks into
one of two buffers. One fetch runs at a time, and the next starts no earlier
than five cycles after it. A pair beat with triplets is taken without a
buffer. A pair not yet started is in screening in cycle t only when it was
taken before t and a buffer held its atom before t, and a buffer holds an
atom from the cycle after its fetch starts. A pair starts only when its rows
have landed, five cycles after the fetch starts. A fetch takes an empty
buffer, else the buffer that is not the newest unless that buffer is in use,
else the newest. A buffer is in use from a start that uses it to the seventh
cycle after that start, and while a taken pair that has not started, or a
beat that has waited a cycle at the port, needs its atom. A beat in its first
cycle at the port does not keep a buffer in use.
Its first new row is written 12 cycles after the last start at the earliest,
after the lane's last read of the buffer at offset 11. With two buffers and
single-pair atoms A, B and C on an idle lane, A starts at s, B at s + 4, C's
fetch starts at s + 8 and C starts at s + 16. When no pair needs a fetch, the
buffer that is not the newest prefetches the atom after the newest buffer's
atom (atom 0 when both are empty), whether or not a pair has used the atom it
holds, so the buffers step through the atoms while the lane is idle. At the
start of the force pass atom 0 is fetched in the pass's first cycle and atom
1 five cycles later, unless a pair needs another atom first. Command beats go
to ``tile_ctrl``, which decides when they are taken.

In a pass ``pair_ready`` rises only for a beat that has waited a cycle at the
port, and the source holds a beat until it moves. A beat taken in a pass is
therefore decoded from registers loaded in its waiting cycle (displacement, home atom,
kind, pass, step and the flag for no third atoms). A beat that needs
coefficients starts its fetch in its first cycle at the port, or later while a
fetch runs or no buffer is free. The queue, the
screening and pending registers, the entries' state and the ready registers
are formed for a cycle with and without a last triplet taken, and the port's
tag compare, which decides the last triplet, only selects between the two.
That compare is built four times, from copies of the pair's tag, and each of
21 groups of about a dozen registers takes it with a separate copy of
``trip_ready``, since a single compare drove about 250 loads. The start comes
from the terms without a last triplet.

The displacements and neighbors are kept apart from the control terms. A lane
starts its pairs in stream order, and each pair taken is also written into its
lane's start-order list, a ring of six places (four queued, the pair in
screening and the pending pair). A pair taken is written at the tail, and a
start moves the head and loads the start registers (``prep_d``,
``prep_nbr``) from it, or from the beat taken in the same cycle when the list
is empty. The list's writes therefore depend on the take alone. The queue's
displacements and tags stand in five slots, one more than the places, and
move up one cycle after a pop, so place p is held in slot p, or p + 1 while a
pop is still to be applied (``pop_lag``). Every cycle the beat is written into
the slot after the used places, which is free whether the beat is pushed or
not. The slots' clock gates are thus enabled from registers and not from the
last-triplet compare, which arrives from the triplet port too late for a gate
that is clocked ahead of its registers. These selects come from copies of the
list's head and empty flag, of the queue's flags and of ``pop_lag``, one per 12 bits. The
late start only enables the list's registers. The dispatch
serves L = 1 (section Atom changes above), and at L = 1 the lane fields of the
queue, the screening registers and the next lane are constants, not
registers.
``tests/unit/synthesize dispatch`` synthesizes the unit alone with the flow's
mapping and reports its slack by path group and the nets of more than 64
loads.

The commit terms of the next cycle are formed from registers only, once for
each outcome of the present cycle (with and without a last triplet taken,
with and without a live pair beat taken), and the ready registers take a sum
over the outcomes. The core reset closes both ports after those registers,
because the dispatch takes its reset at the edge after they last load from
terms formed without it. Each term of ``max(s + R, c + 14, X_prev + B)`` is
compared with the limit separately, with R, B and the limit as constants of
each pass. The terms read copies of the control flags, of the entries' state
and of the take. Two facts of the tile are used here. The pass is taken from
a register of ``phase`` a cycle late, which holds because the dispatch state
is cleared outside a pass and a pass always follows a phase without one, so
nothing is committed or taken in the first cycle of a pass. The next cycle's
frame is taken from registers loaded with ``frame + 2`` (1 in reset), which
holds because ``frame`` runs freely from 0 after a core reset.

The signals of the west ports enter the dispatch only in the last few gates
before its registers. ``pair_ready`` has a term for each class of the beat at
the port (no beat, a live pair with triplets, a live pair without triplets, a
command of op 1, 2 or 3, any other beat), formed from registers, and the
port's decode of kind, op, pass, step and the flag for no third atoms selects
among them. The last-triplet compare selects after it. The reset is held
inside every term, so no gate follows that select. A pair without triplets
also depends on its home atom, but only through compares with four register
homes: the two buffers' atoms, the home of the pair that wants a fetch and the
home of the pairs not yet committed. Each compare meets a term formed from
registers. A beat whose atom a buffer holds asks for no fetch, and a fetch
that starts then serves another atom, so only that buffer's term counts for
it. The compares of the uncommitted home with the buffers' atoms and the
fetch home are made on the register side, and the fetch home is an AND-OR of
the places' homes, picked one-hot.

The places' homes, rows and entries, the screening and pending data and the
entry counters take the last-triplet compare in an AND-OR select, and the
fetch registers take the fetch request of the beat in the same way. Synthesis
would otherwise turn a held value into a register enable built from the
compare. The flags, ``back_free`` and their copies are cleared outside a pass
after their select, since a pass term inside both inputs of every select
reached about 150 loads.

Further terms start from registers formed a cycle ahead, and each gives the
same result in every cycle as the term it replaces:

- The take. A pass raises ``pair_ready`` only after a cycle in which the beat
  waited, and the source holds a waiting beat, so the take is formed from the
  waiting flag and the beat's decode of that cycle instead of ``pair_valid``.
  The phase and the step change only after a command is taken or outside a
  pass, and ``pair_ready`` is low in the two cycles after a command is taken
  and in the first cycle of a pass.
- The rows of each place. Each queue place, the pair in screening, the
  pending pair and the beat seen keep a flag per buffer: the buffer held the
  place's atom, its rows were due within two cycles and it was not cleared.
  The flags move with the places, and a buffer refetched in that cycle is
  masked out.
- The entries in use 12 cycles after the next cycle, the entry that a start
  would take and whether one is free. A pair committed in a cycle has
  ``X + B - 1`` of at least ``14 + B - 1``, so only the counters that count
  down are compared.
- The ready term of a started pair, from a counter per entry loaded with R at
  the start. Starts of a lane are at least four cycles apart, so only the
  lane's last start can have a ready term above 14, and the others cannot
  bound X.
- The density pass of the start terms, from a register of ``phase`` a cycle
  late, for the reason given above for the pass.

density_commit
~~~~~~~~~~~~~~

Contains the three density banks. In the density pass it adds the L lanes' closed
sets of one home atom (a lane with no pair of that atom contributes zero) and
writes the atom's six rows in two cycles, with no read. An atom is committed
once no lane can still add to it. It keeps the written-atom bitmap. It serves
the atom unit's reads and writes in the atom phase, the coefficient fetches of
the force pass, and host reads while held. Read data are registered next to the
macros.

atom_unit
~~~~~~~~~

Runs the per-atom computation for atoms 0 to 127 on one two-stage multiplier,
reading the density banks and the embedding table and writing the density banks
and the derivative bank. Ports ``start, done`` to ``tile_ctrl``. It holds the
embedding table and derivative bank macros and serves host accesses to them
while held.

The word slot of the next multiply is kept in a register that steps with the
cycle counter. The word select and the weight of the slot's class are
decoded from that register and not from compares on the counter.

force_bank
~~~~~~~~~~

Four 128x64 two-port macros hold 256 records of 120 bits. Word 0 of atom a is
in macro ``{a[7], 0}`` and word 1 (bits 119:64, written with a mask) in macro
``{a[7], 1}``, both at address ``a[6:0]``. A 256-bit force-valid bitmap makes
records read as zero after a step start. Pair forces and home sums are added by
read, add and write-back. The read is issued when the update arrives, and the
sum is written two cycles later, in the cycle it is formed. The sums of the two
updates issued just before a read are forwarded to it. Pair forces are served
in the cycle they arrive, and home sums take the other cycles in turn. At L = 1
a lane sends at most one pair force every two cycles, which leaves every other
cycle free for home sums. At larger L pair forces of two lanes can meet in one cycle
and need a holding register each. The drain reads atoms 0 to
255 in order, passes them to ``force_out`` and clears their valid bits, each in
the cycle after its read, since no update runs during the drain. A drain read
is issued only while fewer than two beats are on their way or in
``force_out``, so that read data does not stall. The bank counts them from its
two-cycle return pipeline and from the stage's registered valid and ready
(``east_valid``, ``east_ready``). Only the read enables depend on that count,
since the read address follows the drain counter for the whole drain. The
probes are ``pair_wr`` (a pair's force on j is written into the bank in this
cycle) and ``pair_wr_lane``.

force_out
~~~~~~~~~

Registered 128-bit valid/ready output stage with two entries, next to the east
pins. ``force_ready`` reaches only the registers of the stage. Its ``in_ready``
is low while both entries are full, and also in the first cycle after a
reset. ``taken`` is a register that is high for one cycle after each beat the
ring accepts.

tile_ctrl
~~~~~~~~~

Phase machine, command acceptance, hold, step number, abort status, counters,
configuration registers, the register part of the host map, the frame counter,
and the registered enables of the root clock gates. Every root-gate enable is 1
while ``rst`` is high, so every unit sees clock edges during reset.

The control learns of accepted force beats from ``taken`` of ``force_out``,
one cycle after each one. It counts them in ``COUNT_FORCES`` and in the drain,
so the phase moves to DONE two cycles after the 256th beat is accepted. The end
of the drain enters the phase register after the other phase changes. The
root-gate enables are formed without it, to keep the wire from the east edge
out of their paths, so the force enable stays high one cycle longer after a
drain.

ahb_slave, cdc_ahb
~~~~~~~~~~~~~~~~~~

``ahb_slave`` (clk_fab) decodes transfers and holds each one in registers while
``cdc_ahb`` carries a request bit to clk_core through ``sync_2ff`` and the
acknowledge back. On the core side the request appears as a one-cycle
``host_req`` with ``host_write, host_addr[15:0], host_wdata[31:0]``, and the
core answers with one-cycle ``host_ack`` with ``host_rdata[31:0], host_err``.
The fabric side resets while ``rst_fab_n`` and its synchronized copy are both
low, so a reset takes effect on every flop in the same cycle and its release is
immediate.

A master on the same ``rst_fab_n`` can change its outputs as the pin falls,
between clk_fab edges, so the flops that sample the bus can disagree at that
edge. The slave therefore captures each transfer without the pin. The
address phase loads ``read_taken`` or ``write_taken`` (a legal transfer) and
the held ``cross_addr`` and ``cross_write``, and a write's data phase loads
``cross_wdata``. These registers have no reset. The request starts one edge
later from them alone: a read at the edge after its address phase, a write at
the edge after its data phase. Only the crossing's ``request`` flop samples
the pin, and a start that meets the pin low is dropped. A capture that a
falling pin has split therefore never leaves, and a request always carries
its own transfer's address, direction and data. The slave's state and
response also see the pin, and ``fab_rst`` clears them, with ``request`` and
``pending``, two or three edges after the fall.

Wrappers
~~~~~~~~

``clock_gate`` (ICG with ``scan_en`` as test enable), ``sync_2ff``,
``reset_sync`` (the raw reset through two flops, so that assertion and
release both reach the domain on a clock edge, and ``test_mode`` selects the
pin directly), and ``sram_1p`` style wrappers, one per macro type:
``sram_64x256``, ``sram_256x128``, ``sram_128x64``, ``sram_256x64``,
``sram_rf_128x64``.
