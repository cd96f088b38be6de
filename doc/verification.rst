MEAM tile verification
======================

The top-level testbench ``meam_tile_tb`` drives ``meam_tile`` through its ports
only. It was written from the specification and MEAM tile interface, and it
takes its expected values from the test cases that the reference model
computes (MEAM tile test cases). Every run ends with ``BENCH PASS`` or
``BENCH FAIL`` on its last line, and a failure is also raised with
``$error``. A separate latency test, ``latency_tb``, probes inside the design
and is not part of sign-off. A probe bench adds checks on the root clock gates,
the radial table's macro and the lanes' factor orders to the main bench
(section Probe bench).


Testbench
---------

The testbench applies ``clk_core`` at the period given by ``+period_ns`` (0.889 ns
by default) and ``clk_fab`` at 2.0 ns, with a phase between them that follows
from ``+seed``. Both resets are low at time zero. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0.

Every process samples the design's outputs at the clock edge and changes its
inputs 150 ps (clk_core) or 300 ps (clk_fab) after the edge. The delay avoids
a race with the flops of the design, which was seen under Verilator when inputs
changed at the clock edge.

The pair source and the triplet source are independent, as the specification
allows. Each keeps a beat until it is taken. Before it offers a case, the
testbench follows the pair stream through the phases as the tile must. It
therefore knows which triplets each pass takes, which beats are discarded and
what every counter must read. Where the counts of a case file are given, the testbench's count must agree
with them before the run starts.

A case runs as follows.

- ``CTRL.hold`` is set, the first step start is offered, and the testbench waits for
  ``STATUS.held``. It writes ``CMIN``, ``CRANGE``, ``WEIGHT0`` to ``WEIGHT8`` and both
  tables, reads the registers back and clears the hold.
- With pass gating, the beats after a step start or an atom-phase command are
  held back until ``STATUS`` shows the phase that the command opens (and the
  step number), so that the skid buffers do not take beats of the next pass
  early. Without it, both sources offer their beats at once and the tile must
  hold them. Within a pass the sources do not idle, except in runs that idle
  them on purpose.
- Commands are either sent early (right behind the last beat before them) or at
  exactly 24 clk_core cycles (atom phase) and 28 cycles (drain) after the last
  beat of their pass was accepted, the earliest that the scheduler may send
  them.
- Every force beat is compared with the case, all 128 bits, in order.
- The case closes with a check at the next step start. The testbench sets the hold,
  offers a step start, an atom-phase command and a drain of a new step number,
  and waits for ``STATUS.held``. It reads the derivative bank and the density
  banks through the memory windows and compares them with the case, reads the
  five counters and ``STATUS``, then clears the hold. That step has no pairs, so
  its drain must give 256 zero records, atoms 0 to 255.

Protocol checks run throughout:

- a force beat must not change or drop before ``force_ready`` takes it,
- an ERROR response must take two cycles with ``ahb_hreadyout`` low in the first,
- from the fifth clk_core edge at which ``rst_core_n`` is low, ``pair_ready``,
  ``trip_ready`` and ``force_valid`` must be low,
- from the fifth clk_fab edge at which ``rst_fab_n`` is low, ``ahb_hreadyout``
  must be high and ``ahb_hresp`` low,
- from the cycle after a drain command is taken in FORCE until the 256th force
  beat is accepted, no pair beat and no triplet beat may be taken. The testbench
  follows the phase from the commands taken, and a core reset returns it to
  IDLE,
- every AHB transfer taken must complete with ``ahb_hreadyout`` low for no
  more clk_fab cycles than MEAM tile interface, section AHB-Lite slave, gives
  for its address space. The limits are 8 for the registers, 13 for the radial
  table, 10 for the embedding table, the derivative bank and the density
  banks, and 1 for an address that the slave refuses. Transfers that meet a reset of either
  domain, or are taken within 8 clk_fab cycles after one, are judged by the
  reset expectations instead.

At the end of every run the testbench prints, for each address space, direction
and response, the range of cycles with ``ahb_hreadyout`` low that it saw
(lines ``AHB waits, ...``).

The wait check failed on a slow slave. With
``tests/cases/checks/density_commit_late_ack.patch`` applied to a scratch
copy, the density banks answer a host read three clk_core cycles late and the
``ahb`` run (seed 5) fails on 5,924 of its 6,144 density-bank reads:

.. code-block:: text

   FAIL core cycle 130094 (115653.723 ns): density banks read, OKAY: hreadyout low for 11 clk_fab cycles, more than 10
   AHB waits, density banks read OKAY: 9 to 11 clk_fab cycles over 6144 transfers

One clk_core cycle of delay is not enough to fail it. Because the acknowledge
is sampled on clk_fab, a density-bank read stays at 8 to 10 cycles with one
extra clk_core cycle. The limits of MEAM tile interface are exact only at the
resolution of a clk_fab cycle.

A watchdog ends a run after 1,500,000 clk_core cycles (``+watchdog_cycles``
changes it), or when no beat and no AHB transfer has moved for 40,000 cycles.
Each wait for a phase or for the streams to drain has a separate limit of
60,000 cycles.


Runs
----

A run is chosen with ``+test=NAME``. ``+seed=N`` varies the random choices,
``+lanes=N`` gives the lane count for the pass rate (2 by default, since the
testbench cannot read the parameter), and ``+case=NAME`` replaces a run's case.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks
   * - ``workload``
     - The workload case, two full steps with 7,168 pairs and 27,140
       triplets, commands at 24 and 28 cycles, passes gated. Forces, the
       derivative bank and the three density banks bit-exact, the counters, and
       the step without pairs. It prints the figures below.
   * - ``small``
     - The small_atoms case (atoms with one to three pairs, pairs without third
       atoms, accumulator and saturation extremes, the one-atom step and a step
       without pairs) with every command at exactly 24 and 28 cycles. Then the
       same case again with every command sent early and both sources idle 15%
       of the time. Each timed command prints the cycles at which it was
       offered and taken. Then the saturation case (``rb`` of ``2^32`` and
       more, both bounds of ``P_3``) with its own tables and weights, commands
       at 24 and 28 cycles, bit-exact. Then the eight screen_digits cases,
       which give every Booth digit of the ``CMIN`` and ``CRANGE`` products
       each pattern it can take. The tables are loaded with the first of them
       only. Forces and the derivative bank are compared in full, and the
       density banks in 96 random rows after each of the first seven and in
       full after the last. Then the screen_square case with its own tables,
       whose pairs between 4 and 5.25 A set bit 14 of a component in the
       screening unit's squares, bit-exact. Last the energy_ties case, whose
       embedding table puts ``Fs * nf`` on a half for about a quarter of the atoms
       with both parities of ``Fv``, bit-exact.
   * - ``collisions``
     - The collisions case, sources never idle, bit-exact. Then the sparse case
       with commands at 24 and 28 cycles, passes gated, bit-exact. Its force
       pass may take at most the cycles of its density pass plus one frame (4
       cycles) for each home atom with a single pair and five frames for the
       first coefficient fetch. A wrong fetch decision shows only there, since
       the results do not change.
   * - ``stale``
     - The stale case with passes not gated, so beats of the next step reach the
       tile in DRAIN and DONE. Forces and all counters, ``COUNT_DISCARD``
       included. Then the collisions case with 24 pair beats and 24 triplet
       beats put in at random places: kinds 2 and 3, unknown opcodes, pairs of
       another step or pass, and triplets of another step or tag inside a
       pair's group. Results must not change, and ``COUNT_DISCARD`` must count
       every one.
   * - ``backpressure``
     - The collisions case three times with ``force_ready`` high 60% of the time.
       In the first drain ``force_ready`` is held low for 2,900 cycles after a
       random number of beats while the next step start is offered. Meanwhile
       ``STATUS`` must stay in DRAIN, ``COUNT_STEPS`` must not move, and
       ``COUNT_FORCES`` must equal the beats taken. The third step runs with
       ``force_ready`` high 30% of the time and six stretches of 300 to 1,500
       cycles low. No force may be lost.
   * - ``ahb``
     - The register and memory map: reset values, ``STATUS_CLEAR``, ``CTRL``,
       IDLE, BUSY and unselected transfers, every HSIZE but 2, unaligned
       addresses, 20 unmapped addresses, writes to every read-only location,
       held accesses refused without hold (and during a pass) with no effect,
       configuration writes with random data (unused bits read 0), read back
       once back to back and once word by word, random
       contents in every table word followed by single-word writes and a full
       readback, a write and a read of the same word back to back, a transfer
       held in its address phase by another slave's HREADY. Then the collisions
       case, all windows after it, and all windows after the step without
       pairs (density banks zero, derivative bank ``{Fs, Fv}`` of embedding row
       0 at even addresses and zero at odd ones).
   * - ``reset_core``
     - A core reset of 8 to 40 cycles in the middle of each phase in turn
       (density, atom, force, drain), with a STATUS read during it. After each
       one, the checks of the next section, then the collisions case under a
       new step number without reloading the tables, bit-exact, with
       ``STATUS.abort`` still set.
   * - ``reset_ports``
     - Twelve core resets of 8 to 12 cycles at random points of density passes
       of the collisions case, with beats waiting at both west ports, each
       followed by the checks of the next section. Then a clean step,
       bit-exact.
   * - ``reset_fab``
     - With the tile held, ``rst_fab_n`` pulsed for 4 cycles at every cycle of a
       read and of a write, each followed by a read in the first cycle after
       the release, and by a write in the first cycle after a pulse over a
       read. Then six fabric resets of 4 to 40 cycles during the density pass,
       a fabric reset over the whole force pass and drain, and a further step.
   * - ``reset_both``
     - Reads and a write while the core is held in reset (all ERROR), a whole
       step run during a fabric reset, and both resets together in the density
       pass three times, released fabric first, core first and independently,
       with a transfer in the first cycle after the fabric release.
   * - ``reset_min``
     - Power-on with resets of exactly 8 clk_core and 4 clk_fab cycles, then a
       step. An 8-cycle core reset swept over every cycle of a CTRL read and
       write, and a read in the first clk_fab cycle after each release. A
       4-cycle fabric reset swept over a read. An 8-cycle core reset, then both
       resets at their minimum lengths, at random cycles of traffic, each
       followed by a step.
   * - ``burst``
     - The burst case (``tests/cases/burst``, 288 pairs on 21 home atoms, 14
       pairs each): six runs of eight pairs of 8 triplets followed by sixteen
       pairs of 0 and 1 triplets in turn, then six runs in the reverse order,
       in both passes, passes gated, commands at 24 and 28 cycles, bit-exact.
       The testbench holds the ports to the acceptance rule of the specification:
       every triplet after its pair's first (so its pair is in screening)
       waits at most one cycle at the port without the last flag and three
       with it, and every pair beat of a pass waits at least one. Each pass
       may take at most 1,399 cycles, the schedule model's 1,395 for the case
       at its worst frame phase and one frame for the start of the force
       pass, whose coefficient fetch the model plays in a simpler form. The
       run prints the waits and each pass's cycles. Then the fetch case,
       passes gated, commands at 24 and 28 cycles, forces bit-exact, with its
       force pass offered in groups after idle gaps. No pair that needs a
       fetch of its own may be committed before its rows can be in place at
       the lane's slot, and no pair may take a triplet before a buffer can
       fetch its atom (section Fetch timing).

The sign-off configuration runs these twelve with these plusargs:

.. code-block:: text

   +test=workload +lanes=1
   +test=small +seed=1 +lanes=1
   +test=collisions +seed=2 +lanes=1
   +test=stale +seed=3 +lanes=1
   +test=backpressure +seed=4 +lanes=1
   +test=ahb +seed=5 +lanes=1
   +test=reset_core +seed=6 +lanes=1
   +test=reset_ports +seed=12 +lanes=1
   +test=reset_fab +seed=7 +lanes=1
   +test=reset_both +seed=8 +lanes=1
   +test=reset_min +seed=9 +lanes=1 +verilator+rand+reset+2 +verilator+seed+9
   +test=burst +seed=10 +lanes=1

The ``reset_min`` line starts that run from random contents in every flop of the
design. Without those two Verilator options the design starts from zeros.

The ``burst`` run failed once on a bad input that makes the back-end bound
of the commit rule stricter by six cycles in each pass
(``tests/cases/checks/lane_dispatch_commit_late.patch``, applied with
``patch -p1`` to a scratch copy of the repository and run with
``signoff run --only bench``). Its waits stay within the bounds, and both
passes take too long:

.. code-block:: text

   burst: 1344 triplets of pairs in screening, most cycles waited 1 without and 3 with the last flag; 576 pair beats, fewest cycles waited 1
   burst density pass: P 288 T 864 C 1593 (limit 1399)
   FAIL core cycle 35325 (31404.370 ns): burst: pass of 1593 cycles
   burst   force pass: P 288 T 864 C 1479 (limit 1399)
   FAIL core cycle 35325 (31404.370 ns): burst: pass of 1479 cycles
   burst   force pass: P 288 T 864 C 1479 (limit 1399)


Fetch timing
------------

The second case of the ``burst`` run is the fetch case (MEAM tile test
cases, section fetch). Its force pass is offered in groups, and the testbench
judges when a pair is committed while the coefficient rows of its atom are
still on their way. At L = 1 we read the acceptance rule of the
specification as follows, with o the first cycle in which a pair beat is at
the port.

- A pair whose home atom no buffer holds has its fetch started in the beat's
  second cycle at the port, o + 1, when a buffer is free, and its rows are in
  place at the earliest in the fifth cycle of the fetch, o + 5. The
  specification starts that fetch in the beat's first cycle, o, when no fetch
  runs, so the bounds below are one cycle later than the rule allows.
- A pair that has not started is committed only when it can start in the
  lane's first slot after that cycle with its rows in place. It is therefore
  committed at the earliest in the last slot cycle at or before o + 4. The
  commit is the take of its last triplet, or of its pair beat for a pair
  without triplets.
- A lone pair without triplets on an idle lane is taken in the first cycle in
  which it could be committed. That cycle is a slot cycle, and at most five
  cycles after o. The specification allows up to eight, so this limit is
  tighter than the rule.
- A pair with triplets is in screening in cycle t only when it started
  before t, or when it was taken before t and a buffer held its atom before t
  (from the cycle after the fetch started), and a triplet is taken only while
  its pair is in screening. A buffer may be refetched only 8 cycles after the last start
  that used it. The first two atoms of a group take the two buffers, which
  are free after the gap, and the group's first pair starts at the earliest
  in the first slot cycle after its o + 4. No triplet of the first pair of a
  third atom of the group is therefore taken before the cycle 12 cycles after
  the last slot cycle at or before that o + 4.

The first lone pair of the case fixes the slot cycles for the testbench. Each
group then starts 800 cycles after the last beat before it, pair or triplet,
was taken, in a cycle 0 to 3 cycles after a slot cycle, as ``offers.hex``
gives. While the tile is idle, the prefetch walks from the newest atom up to
atom 127, one fetch after another, and 800 cycles hold the 124 fetches of
five cycles from atom 3 with room to spare. After the gap no buffer holds an
atom below 126, and neither buffer is in use.
Because the atoms of a group are at least two apart, the prefetch of the atom
after the newest cannot fetch one of them ahead of its beat. The testbench
judges the first pair of each atom of a group. Every later lone pair must be
taken in a slot cycle, no judged pair may be committed before the bound
above, and no triplet of a third atom's first pair may be taken before the
screening bound.

The specification gives the fetch as five cycles from its start until the
rows have landed. We count the start cycle as the first of the five. This is
the earlier of the two readings and matches the design, so the bound holds
under both. The derivative bank and the density banks are not read at the end
of the case, since its density pass adds nothing that the other cases leave
out. With seed 10 the run prints:

.. code-block:: text

   fetch: 5 lone pairs taken in slot cycles, 53 pairs with a fetch of their own, 18 of them committed in the earliest cycle
   fetch: 8 third atoms of a group waited for a buffer, first triplet taken at least 2 cycles after the bound

The eight third atoms are those of the groups with a long first pair and of
the groups of two pairs with one triplet followed by a pair with four. In
the latter the third pair reaches the queue head as soon as the second is
committed, while both buffers are still in use.

The run failed on three bad inputs, each applied with ``patch -p1`` to a
scratch copy of the repository and run as one ``burst`` run (seed 10) of the
testbench built with Verilator. The first two carry the faults of two mutants
of the earlier dispatch RTL's draw, written again in the logic that does
their job now, and the third carries that of survivor 92 of the present
draw (section Mutants below).

- ``tests/cases/checks/lane_dispatch_rows_queue_inverted.patch`` inverts the
  rows term of queue place 2 in the start. The fourth pair of each long group
  then starts from that place before a buffer holds its atom and reads the
  rows of another atom, and its forces are wrong (seven failures):

  .. code-block:: text

     FAIL core cycle 168108 (149448.457 ns): force beat of atom 7: got x ffff36fb2d y ffff6b5372 z 00009f82a2 (atom 7), expected x ffff497444 y ffff49cd86 z 0000c2c314 (atom 7)

- ``tests/cases/checks/lane_dispatch_screen_rows_due_stuck.patch`` takes the
  rows of buffer 0 as landed by the lane's next slot in the commit term of
  the pair that will be in screening, for the queue head, the beat seen and
  the pair already there. Pairs then commit and start before their rows have
  landed, with wrong forces for six atoms and five commits before the bound
  (eleven failures), among them:

  .. code-block:: text

     FAIL core cycle 168116 (149455.569 ns): force beat of atom 11: got x 000173eaff y 000162e353 z 00014d9835 (atom 11), expected x 000174302a y 0001632f3f z 00014d5854 (atom 11)
     FAIL core cycle 168605 (149890.290 ns): fetch: pair of atom 42 committed 2 cycles after its first cycle at the port, before its rows can be in place at the lane's next slot (4)

- ``tests/cases/checks/lane_dispatch_head_held_atom1_stuck.patch`` compares
  the queue head's atom with itself in place of the atom of buffer 1, so the
  head enters screening whenever buffer 1 holds an atom. The third pair of
  each group of the last kind takes its first triplet 2 to 6 cycles before
  the screening bound. Its start still waits for its rows, and its forces
  stay exact (four failures):

  .. code-block:: text

     FAIL core cycle 168597 (149883.178 ns): fetch: first triplet of the pair of atom 63 taken 10 cycles after the group's first cycle at the port, before a buffer can fetch its atom (16)

With each patch the ``burst`` run also fails with seeds 1 to 5 (7, 11 and 4
failures), and without them it passes with seeds 1 to 5 and 10. Only the
``burst`` run was run on the patched copies. The groups added for the
screening bound add about 4,100 cycles and about 0.1 s to the ``burst`` run
(run record Lane dispatch timing, section Fetch case on this RTL).


Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic (``signoff help function``). The draw comes from the text of
each expression and follows the RTL. On the dispatch with the start and
the take formed from registers (run record Lane dispatch timing), the
testbenches caught 30 of 30 and 19 of 20. The survivor was mutant 92 of the
control draw:

.. code-block:: text

   survivor 92 (control): rtl/lane_dispatch.sv:240: 'atom1 == home' stuck at 1,
     in the logic of u_dispatch.head_held

It lets a queued pair of the force pass enter screening while buffer 1 holds
any atom. Because its start still waits for its rows, the results and the
pass cycles do not change, and no run had a queue head without a buffer for its
atom while the screen was free. The mutant is not equivalent. The
specification lets a pair be in screening only once it has started, or once
a buffer has held its atom since an earlier cycle, and the tile takes a triplet only while
its pair is in screening. The screening bound of the fetch case (section
Fetch timing) follows from that rule, and the groups of two one-triplet
pairs and a four-triplet pair reach the state. The testbench catches the mutant
there, in the mutant check and with the patch above.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - outcome
   * - 92 (control)
     - line 240, ``atom1 == home`` stuck at 1 in the queue head's buffer
       compare
     - caught by the ``burst`` run, first triplets of four third atoms
       before their atom can be fetched

``signoff run signoff/meam_tile.toml --only design,bench,coverage,mutants -j
4`` on this commit gives:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 586 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The last two lines are the items of the mutant check in its ``report.json``.
Mutant 92 is caught in the ``burst`` run, and the log of that run on the
tool's mutated design (``mutants/runs/92.log``) shows the four failures of
the patch. Design, bench and coverage pass in the same run
(SIGNOFF PARTIAL, as the other checks were not run), with coverage at 99.8%
of lines and 99.3% of branches by the main bench alone.

The mutants of the earlier dispatch RTL are gone from the draw with the
logic they were in. On that RTL the fetch case caught the two force-pass
rows mutants of the control draw (103 and 104), and the bad inputs above
were first written for them. Mutant 2 of the draw over all modules, which
took the rows of a started queue place for the start term, changed the term
only while four started pairs held all four entries, so the start rule
found no room with and without it. It could not change an output at L = 1
and was listed as a survivor (run record Lane dispatch timing, section Fetch
case).

On commit d38cd89 the same command caught 29 of 30 of the draw over all
modules and 20 of 20 in control logic. The survivor was mutant 19:

.. code-block:: text

   survivor 19 (all): rtl/screen_square.sv:48: u_screen.g_axis[1].u_square.u_compress.rows[28]
     stuck at 0 in 'folded[PAIR] & folded[column - 1 - PAIR]', in the logic of
     u_screen.g_axis[1].u_square.u_compress.rows

The square of e_y in the screening unit has 15 magnitude bits and nine rows
of 32 bits. Yosys flattens the packed ``rows`` to 288 bits with row r and
column c at bit 32r + c, so bit 28 is row 0 of column 28. That is the
diagonal term of column 28, and the net is ``folded[14]`` itself. The check
names a net by its deepest name, so the mutant lies on an input that reads
``folded[14]`` in one product of line 48, not on the row. In the check's
design (``mutants/mutated.json``) its switch is on pin B of
``folded[10] & folded[14]``, which fills row 0 of column 25. The mutant
therefore drops 2^25 from e_y^2 whenever bits 10 and 14 of the folded
magnitude of e_y are both set. That magnitude is e_y itself for e_y of 0 or
more, and its one's complement (-e_y - 1) for a negative e_y.

We worked out when this reaches the ports as follows.

- The unit's r2n drops by 2^25 and ``R`` by exactly 2048 (2 square
  angstroms). A multiple of 2^15 leaves alone the bits that decide the
  rounding. Only the screening of the triplets of the pair reads this r2n.
  The lanes form a separate r2n, and the table row and the monomials
  therefore keep their true values.
- Bit 14 needs a component of 16384 or more (4 A). Inside the table
  (``r2n < 2^29``) the component is at most 23170, so the product is set for
  magnitudes of 17408 to 18431, 19456 to 20479 and 21504 to 22527 (``|d_y|``
  of about 4.25 to 4.5, 4.75 to 5.0 and 5.25 to 5.5 A).
- A pair past the table adds nothing, whatever its factor. A pair inside the
  table shows the fault when one of its third atoms is partly screening (or
  changes outcome with ``R``) and its row of the radial table is not zero.
- The potential of the earlier cases is zero from 3.6 A on (row 26 and up).
  The pairs of small_atoms in rows 62 and 63 carry stress values but have no
  third atoms, and the edge pairs of sparse and saturation lie past the
  table. No case could show the fault, but the host may load a potential
  that reaches past 4.25 A, so the mutant is not equivalent.

The screen_square case (MEAM tile test cases, section screen_square)
now gives every product of bit 14 that a pair inside the table can set, on
each axis and with both signs, in pairs with partly screening third atoms
and a potential cut off at 5.6 A. The ``small`` run plays it last. The
products of bits 13 and 14 need a component of 24576 or more, which lies
past the table, so a fault in one of those three products cannot change a
port value. No case tests them.

With ``tests/cases/checks/screen_square_product_lost.patch`` applied to a
scratch copy (the same product held at 0 in ``g_axis[1]`` alone, by a
parameter of ``screen_square``), ``signoff run signoff/meam_tile.toml --only
design,bench`` fails the ``small`` run with 49 failures. Every earlier case
of the run passes. The failures are 40 force beats, 8 derivative-bank
addresses and the density-bank total of screen_square, and they come from
the 10 pairs of the case whose e_y carries the product:

.. code-block:: text

   FAIL core cycle 817870 (727086.875 ns): force beat of atom 0: got x 0000008161 y 000024f747 z fffff670ee (atom 0), expected x 0000007201 y fffffff0a8 z ffffffeb9f (atom 0)
   FAIL core cycle 830726 (738515.643 ns): screen_square: derivative bank address 25 reads 0000000000000663, expected 0000000000000109
   FAIL core cycle 904454 (804059.643 ns): screen_square: 80 bank words differ in all

The model, with the same product dropped, changes the same 40 force beats.
Without the patch all 15 items of the bench pass, and the ``small`` run
takes 10.5 s when run alone.

``signoff run signoff/meam_tile.toml --only design,bench,coverage,mutants -j
4`` on commit 9917da0, which adds the case, the bench lines and the patch,
gives:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 355 s
   PASS  coverage     4 of 4 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 735 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutant 19 is caught in the ``small`` run, and its log
(``mutants/runs/19.log``) holds the 49 failures of the patch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutants caught
     - d38cd89
     - 9917da0
   * - all
     - 29 of 30
     - 30 of 30
   * - control
     - 20 of 20
     - 20 of 20

Coverage in that run is 2,685 of 2,687 lines and 1,060 of 1,065 branches
with both benches. What is left lies in ``lane_dispatch`` (lines 1143 and
1144, and the branches at lines 776, 1143, 1187, 1206 and 1263, all lane
compares), and we did not look into it. Only
these four checks were run on the new case, not the gate-level simulation
or the layout.


Reset expectations
------------------

During a core reset ``pair_ready`` and ``trip_ready`` must be low from the
third clk_core edge at which ``rst_core_n`` is low, and ``force_valid`` from
the fifth (MEAM tile interface, section Reset cases). After a core reset the
testbench expects the following, from MEAM tile interface, section Resets.

- ``pair_ready`` is high at the fifth clk_core edge after ``rst_core_n`` rises.
  ``trip_ready`` may stay low, because triplets wait for a pair in screening.
- Pair beats left in the sources from the aborted step are discarded in IDLE
  within 4,000 cycles. The testbench withdraws only the command beats.
  ``COUNT_DISCARD`` must equal the pair beats taken after the release.
- Triplets left from the aborted step wait, and the first pair of the next step
  discards them by their step number. ``COUNT_DISCARD`` at the end of that step
  must include every one.
- ``STATUS`` reads phase IDLE, ``abort`` 1 and ``held`` 0. Every counter but
  ``COUNT_DISCARD`` reads 0, and ``CTRL``, ``CMIN``, ``CRANGE`` and the weights
  read 0.
- The tables are kept. The next step, under a step number other than the
  aborted one, must be bit-exact.

An AHB transfer near a core reset is judged by the clk_fab edge at which its
address phase was taken.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - taken
     - expected
   * - two clk_core periods or more after ``rst_core_n`` falls, before it rises
     - ERROR
   * - earlier, and not finished before the reset
     - ERROR, or OKAY with the value from before the reset
   * - within five clk_fab cycles (10 ns) after ``rst_core_n`` rises
     - ERROR, or OKAY with the value after the reset
   * - later
     - OKAY with the value after the reset

A write of ``CTRL.hold`` cut by the reset must not leave the hold set, since a
write carried out after the release would.

After a fabric reset, a transfer whose address phase is in the first clk_fab
cycle after ``rst_fab_n`` rises must complete OKAY with the right data, or with
its effect for a write. A write cut by the reset leaves its word either old or
new. The core side keeps running, so beats must keep moving during the reset.


Figures
-------

The ``workload`` run prints:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - meaning
   * - ``pass_rate_pct``
     - For each pass, ``100 * max(4P/L, T) / C``, with P pairs, T triplets and C
       clk_core cycles from the first to the last beat taken in the pass, both
       included. The lowest of the four passes is printed, each pass also on its
       own line.
   * - ``cycles``
     - clk_core cycles from the first beat of the first pass to the last force
       beat of the case.
   * - ``workload_start_ns``, ``workload_end_ns``
     - the window of the two steps, for power from the run's activity


Reset testbench
---------------

A second testbench of the same top, ``meam_tile_reset_tb``, covers what the
main testbench leaves out around the AHB crossing. The sign-off configuration lists it as
an extra bench, so it counts for coverage and mutants but not at a release. It
drives only the AHB port, the resets and ``test_mode``, and it checks only words
that it wrote or read back twice.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it checks
   * - ``windows``
     - The tile is held. Six words of each memory window are made known
       (table words written with random data, bank words read twice). A
       fabric reset of 4 clk_fab cycles is then swept over the first 15
       cycles of a transfer: reads of all four windows and writes of both
       tables. Each reset is followed by a transfer in the first cycle after
       the release, to another known word with a different value (a read, or
       a table write that is read back). A swept read that completes must
       return its word, and a cut write leaves the old word or the new one.
       The transfer after the release must get OKAY with its own data, so a
       late answer to the dropped transfer shows as wrong data.
   * - ``test_mode``
     - ``test_mode`` is 1 throughout. Power-on at the minimum reset lengths,
       register and table accesses, a read during a core reset (ERROR),
       8-cycle core resets at each of 8 clk_fab cycles of a ``CMIN`` read,
       judged by the table of section Reset expectations, and 4-cycle
       fabric resets swept over a table read, each followed by a ``CMIN`` read in the first
       cycle after the release.

The sign-off configuration runs ``+test=windows`` with seeds 11 and 2, and
``+test=test_mode +seed=12``. Each takes a few tens of milliseconds. A
watchdog ends a run after 200,000 clk_core cycles, and a transfer fails when
``ahb_hreadyout`` stays low for 100 clk_fab cycles.

Because both resets come straight from their pins in scan test, the monitors
move their limits forward by the two synchronizer cycles when ``test_mode`` is 1.
``pair_ready`` and ``trip_ready`` must be low from the first clk_core edge of a
core reset and ``force_valid`` from the third, ``pair_ready`` must be high at the third edge
after the release, and ``ahb_hreadyout`` must be high and ``ahb_hresp`` low
from the third clk_fab edge of a fabric reset.

The testbench failed on a bad crossing. With ``rtl/cdc_ahb.sv`` replaced by
``tests/cases/checks/cdc_ahb_withdrawn_acknowledged.sv``, which acknowledges a
request that a fabric reset has dropped, the runs report:

.. code-block:: text

   fabric reset 2 cycles into a read of 12e0: read of 1660 after the release gave 1af6eed6, expected bfc14b95
   test mode, read after a fabric reset 2 cycles into a read: OKAY 67b6e736, expected OKAY 00000123

The first line is of seed 2. Whether the late acknowledge meets the transfer
after the release depends on the phase of the two clocks, which the seed
sets. The ``windows`` run passes with the bad crossing at seed 11 and at 7
other seeds of 1 to 40, so the configuration also runs seed 2. The correct
crossing passes all 40 seeds. The runs of ``meam_tile_tb`` were not repeated
with that crossing.


Probe bench
-----------

Two properties of the plan do not show at the ports, because the results stay
exact when they fail. A third shows there only long after the fault. The probe
bench checks all three. It is the main testbench with probes added by ``bind``
(``tb/meam_tile_probes.sv``), and the sign-off configuration lists it as an
extra bench.

- No root-gated clock runs while the tile is idle (MEAM tile plan, sections
  Clocks and Idle and full load). The tile counts as idle in IDLE or DONE once, for 64
  clk_core cycles, both streams and the force output have been empty, no
  memory-window transfer has been in flight and neither reset has been low.
  Register transfers are allowed, since they are served by the ungated
  control.
- The radial table's macro is enabled only for a lane read or a host transfer
  of the table (MEAM tile units, sections Frame and slots and radial_table). Outside the
  density and force passes every enable must fall inside a radial-window
  transfer, and that transfer must see exactly one enable for a read, two for
  a write (the read and the write-back) and none for an ERROR.
- No factor is pushed into a lane's factor order while the order holds
  ``FACTOR_DEPTH`` (4) factors, unless its head leaves in the same cycle. The
  order must also hold at most four factors in the force pass and two in the
  density pass, the bound of design review DR-31. Both checks raise
  ``$error`` in the cycle in which they fail.

The probes are placed on the pins of the kit's clock-gate cell
(``ICGx1_ASAP7_75t_R``) and of the radial table's macro
(``fakeram7_64x256``). These instances keep their pins both in the RTL and in
the flattened design that the sign-off mutant runs simulate, whereas the
names of RTL signals do not survive the flattening. A monitor bound to
``meam_tile_tb`` follows the phase from the commands taken at the pair port,
as the drain monitor does, and the transfers at the AHB port. A run fails on
the first probe error, and also when it ends without having judged an idle
window or a radial-window transfer. The testbench raises ``run_end`` one
nanosecond before it prints its verdict, and the monitor judges its totals
then. A run that judged nothing therefore stops with ``$error`` and exit code 1
before ``BENCH PASS``. An error raised in a final block would come after
``BENCH PASS``, with exit code 0 under Verilator 5.046.

The factor order has no kit cell to probe. Its probe is therefore bound to
every instance of ``lane_control`` and reads ``factor_here``, ``pop``,
``factor_count`` and ``force_pass`` there, from the lane's first reset on.
The flattened design of the mutant runs has no ``lane_control``. Verilator
5.046 ignores a bind whose module is missing, so the probe is absent there
and the monitor prints that the order was not judged. The mutant check has
not been run with this probe. An RTL run in which no factor reaches a probed order fails. The monitor
prints the factors seen, the most held in each pass and the pushes
into a full order with a pop.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - judged
   * - ``+test=ahb +seed=21 +lanes=1``
     - four idle windows (678, 118, 117 and 293 cycles, the first after
       power-on), 1,248 idle cycles in all, 3,121 radial-window transfers,
       and 184 factors with at most 3 held in the force pass and 2 in the
       density pass
   * - ``+test=collisions +seed=22 +lanes=1``
     - an idle window of 95 cycles and the end of the run, 171 idle cycles in
       all, 1,024 radial-window transfers, and 446 factors with at most 3 held
       in the force pass and 2 in the density pass
   * - ``+test=burst +seed=23 +lanes=1``
     - an idle window of 76 cycles and the end of the run, 152 idle cycles in
       all, 512 radial-window transfers, and 698 factors with at most 2 held
       in each pass (the sequence of design review DR-31)

The burst run joined the sign-off configuration after the factor order probe,
and its figures come from the sign-off coverage check run on the RTL with it.
The ahb and collisions runs failed with each of these bad inputs in place of its RTL file (the patches apply to a scratch copy of the
repository with ``patch -p1``):

- ``tests/cases/checks/radial_table_idle_enable.patch``, whose macro is enabled
  in every free slot 3,
- ``tests/cases/checks/meam_tile_commit_gate_open.patch``, whose commit clock gate
  never closes.

.. code-block:: text

   %Error: tile_probe_monitor.sv:146: Assertion failed in meam_tile_tb.u_probe_monitor.unnamedblk2: radial table macro enabled 4 times for a transfer (write 1, response 0), expected 2
   %Error: gate_probe.sv:8: Assertion failed in meam_tile_tb.dut.u_gate_commit.u_cell.u_probe: root-gated clock edge while the tile is idle

We also ran the probe bench, built with Verilator outside sign-off, with the
eleven runs of the main testbench (section Runs). All eleven pass with no
probe error, in 2.7 to 14.2 s of processor time each. These are the factor
order figures of the three runs that fill the order most.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - factors
     - most held, force pass
     - most held, density pass
   * - ``workload``
     - 7,168
     - 4
     - 2
   * - ``burst``
     - 698
     - 2
     - 2
   * - ``collisions``
     - 446
     - 3
     - 2

The other eight runs hold at most 3 factors in the force pass and 2 in the
density pass. The workload run fills the order in the force pass, but no run
pushes a factor into a full order with a pop, which is the case of DR-31.

The order probe failed on two bad inputs, each applied to a scratch copy with
``patch -p1`` and run with ``+test=burst +seed=10 +lanes=1``:

- ``tests/cases/checks/lane_control_force_entry_late.patch``, in which a
  force-pass entry is complete one cycle late, at offset 18 in place of 17
  as in the failing case of design review DR-30, while the dispatch still
  projects 17,
- ``tests/cases/checks/lane_control_density_back_slow.patch``, which gives a
  density pair four back-end cycles in place of three.

.. code-block:: text

   [29599000] %Error: factor_order_probe.sv:34: Assertion failed in meam_tile_tb.dut.g_lane[0].u_lane.u_control.u_order_probe: factor pushed into a full factor order (4 held) without a pop
   [18307000] %Error: factor_order_probe.sv:38: Assertion failed in meam_tile_tb.dut.g_lane[0].u_lane.u_control.u_order_probe: factor order holds 3 factors in the density pass, more than 2

With ``+verilator+error+limit`` raised, both runs go on. The orders reach 7
factors, and the main testbench fails only when the pass hangs, at 66,227 ns
(watchdog) and 71,584 ns (the wait for a phase). The first input also fails
the ``collisions`` run with seed 22 in the probe. It fails the ``ahb`` run
with seed 21 only by the watchdog, because that order never holds more than
4 factors. The second input fails all three runs in the probe.

Sign-off's bench check runs only the main bench. The probe bench runs in the
coverage and mutant checks, and a run that fails there fails the check. With
``tests/cases/checks/tile_probe_never_idle.patch`` applied to a scratch copy
(the monitor waits a million cycles before it judges the idle tile, so it
never does), ``signoff run signoff/meam_tile.toml --only coverage`` fails:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 336 s
           error run: run test=ahb,seed=21,lanes=1 of meam_tile_tb does not pass: %Error: tile_probe_monitor.sv:172: Assertion failed in meam_tile_tb.u_probe_monitor: probes: the tile was never idle long enough to judge its root clocks

``--only bench`` on the same copy passes all 14 items, since it does not run
the probe bench. Because sign-off reads ``%Error`` anywhere in a run's output,
the coverage check also fails this input when the monitor judges in a final
block.

These are the faults of the two mutants that survived every run of
``meam_tile_tb`` and ``meam_tile_reset_tb`` in the default draw of the sign-off
mutant check at commit ff3906a, where the benches caught 28 of 30. With the
probe bench added, ``signoff run signoff/meam_tile.toml --only
bench,coverage,mutants`` on that commit caught all 30 mutants of the draw and
all 20 in control logic, and coverage stayed at 99.85% of lines and 99.77% of
branches. On the RTL of design review DR-25 the same command caught all 50
(14 of them in ``lane_dispatch``, ``lane_control``, ``lane_scale`` and
``lane_density_sets``). ``meam_tile_tb`` alone caught 93.3% of the draw over
all modules and all 20 in control logic. On the RTL with the stage balance
and register copies and the throughput change, the command caught 29 of 30
and 20 of 20 in control logic, and ``meam_tile_tb`` alone 90.0% of the draw.

The survivor was a Booth digit select of the ``CMIN`` product in the
screening unit (``rtl/lane_recode.sv`` line 17, ``~recoded[2*digit+1]`` stuck
at 1 in the first term of ``two``, in ``u_screen.u_cmin.g_copy[0]``). That
product has a single recoder copy, which serves all seven digits. The fault
turns a digit of pattern 110 (-1) into ``-(D | 2D)``, and every case then had
``CMIN`` 512, whose digits are 000, 010 and 001 only. The screen_digits cases
(MEAM tile test cases, section screen_digits) now give every digit of
both products each pattern it can take, and the ``small`` run plays them.
With ``tests/cases/checks/screen_cmin_recode_two_stuck.patch`` applied to a
scratch copy (the same fault, placed in ``u_cmin`` alone by a parameter of
``lane_booth`` and ``lane_recode``), the ``small`` run fails with 66
failures. Cases ``screen_digits/0`` to ``/4``, whose ``CMIN`` has no digit
110, pass, and the first failure comes in ``screen_digits/5``:

.. code-block:: text

   FAIL core cycle 595570 (529462.175 ns): force beat of atom 20: got x 0000642669 y 00005da435 z 0000772923 (atom 20), expected x 0001b79938 y 0001aefbf5 z 0001fa314e (atom 20)
   FAIL core cycle 608391 (540859.643 ns): screen_digits/5: derivative bank address 80 reads fe3748bee54b09c1, expected e99036ecff64587d

Case ``screen_digits/7``, whose only digit 110 is digit 0, also fails on its
forces. Without the patch the run passes, and the bench and cases of commit
62d8dc6 pass the ``small`` run with the patch. The same
fault moved to ``u_crange`` in the scratch copy fails the ``small`` run
already in the small_atoms case, since ``CRANGE`` 205 has a digit 110 in
digits 1 and 3. Only the ``small`` run was run on these inputs.

``signoff run signoff/meam_tile.toml --only design,bench,coverage,mutants -j
3`` with the screen_digits cases caught all 30 mutants of the draw, the
survivor above in the ``small`` run, and all 20 in control logic.
``meam_tile_tb`` alone caught 93.3% of the draw. Coverage stayed at all
2,308 lines and 996 branches with both benches (99.8% and 99.7% with
``meam_tile_tb`` alone). Sign-off's RTL simulation time went from 25.2 s on
commit 62d8dc6 to 27.9 s, and the ``small`` run took 9.6 s of it (4.9 s
before).

The lane unit test checks the front end in the same way. One cycle after
each start it compares the lane's unit-vector register
(``u_front.s1_e``) with ``SATSYM_s16(RNE(d, 4))``, and its vectors hold
scaled components at and next to -32768 and -32736 on every axis. A pair with
such a component lies past the radial table (``r2n`` is 2^30 or more), so
every value that it adds is zero and no testbench sees a wrong clamp at the
ports.
The flattened design of the mutant runs has no cell in the lane to probe, so
a mutant of that clamp stays a survivor of the sign-off check when the draw
picks it. With ``tests/cases/checks/lane_front_clamp_bit.patch`` applied to
``rtl/lane_front.sv`` (bit 5 of the rounded y component inverted in the lower
clamp) the lane unit test fails on 16 unit vectors of lane 0, seed 1, while
every set, force and home sum still matches:

.. code-block:: text

   density_lane_tb: unit vector axis 1 is 8000 for displacement f80000, expected 8001
   density_lane_tb: unit vector axis 1 is 8001 for displacement f80200, expected 8020

With ``rtl/lane_front.sv`` all nine runs pass, each checking the unit vector of
812 pairs, of which 140 to 156 axes are clamped at the lower bound.


Latency test
------------

``tests/latency/run [L]`` builds ``latency_tb`` with ``meam_tile`` at ``L`` lanes
(1 by default, the value of the design) and runs it. It measures, for every
pair, the clk_core cycles from ``t_last`` to the pulse of ``g_lane[n].u_lane.acc_done`` (density pass) and
of ``u_bank.pair_wr`` with ``pair_wr_lane`` (force pass). Pair k of a pass runs in
lane ``k mod L``. A lane applies its pairs in the order they are committed, and
a pair without triplets may pass older pairs of its atom. Each probe is
therefore matched to the committed pair of the lane that has no probe yet
and the earliest ``t_last``. When a pair without triplets was committed in the
same cycle as a pair with triplets, the pair with triplets comes first.

One step holds, in both passes, six lone pairs with one triplet, six with none
and six with three (each on idle lanes), a burst of 24 one-triplet pairs, a
burst of 24 pairs without triplets, a burst of 24 pairs with zero to two
triplets, and 24 pairs of one home atom. The two workload steps follow. The
test prints the largest latency of each group and pass, then
``latency density max`` and ``latency force max``. It fails, and the runner
exits nonzero, when these exceed 24 and 28, when a pair gets no probe, or when
a probe comes for no pair.

The lone pairs without triplets also hold the tile to the figure that it
gives for a pair without triplets on an idle lane. They take every other
home atom, so that no coefficient buffer holds the atom ahead (the fetch
guesses the atom after the newest), and the gap before each is one cycle
longer than before the last, so the offers fall in every frame phase. The
test prints ``lone pair without triplets taken after density D, force F
cycles``, the most cycles from a beat's first cycle at the port to its take,
and fails unless D is 1 and F is 5, so a change that makes the pair wait
longer, or shorter, is caught. The specification allows F from 1 to 8 (a
fetch may wait for a prefetch in flight), so F = 5 is the figure of these
offers on the present RTL, not a limit of the specification.


Coverage
--------

Coverage is measured by ``signoff run signoff/meam_tile.toml --only
coverage``. It counts lines and branches (both arms of every ``if`` and ``?:``,
every case item) of the RTL over all runs of both benches, with each module's
instances counted once. The bar is 90% of each. ``make test`` runs it
with the other sign-off checks, and it adds about a minute (61 to 70 s with
four cores).

.. list-table::
   :header-rows: 1

   * - runs
     - lines
     - branches
   * - the ten runs of ``meam_tile_tb``, commit 44e1401
     - 99.32% (1742 of 1754)
     - 99.12% (786 of 793)
   * - the same with ``meam_tile_reset_tb`` and the exclusion below
     - 99.66% (1744 of 1750)
     - 99.62% (788 of 791)
   * - both benches, commit b16cde2
     - 99.75% (1980 of 1985)
     - 99.54% (859 of 863)
   * - both benches, f3c765c in the ``small`` run
     - 99.85% (1982 of 1985)
     - 99.77% (861 of 863)
   * - all benches with the exclusions below, RTL of caa1027
     - 100% (2684 of 2684)
     - 100% (1015 of 1015)

The first two rows come from that command run on commit 44e1401, the second
with the reset testbench and the exclusion below added. The last two come from
``signoff run signoff/meam_tile.toml --only design,bench,coverage``. In the
last one ``meam_tile_tb`` alone, which is what binds at a release, gives 99.6%
of lines and 99.4% of branches. The reset testbench covers the crossing's
dropped request (``cdc_ahb``, a request withdrawn while the core serves it)
and the ``test_mode`` select of ``reset_sync``.

The last row comes from ``signoff run signoff/meam_tile.toml --only
coverage``, with the burst run in the probe bench and the dispatch exclusions
added (``meam_tile_tb`` alone gives 99.9% of lines and 99.7% of branches).
Before those exclusions the same RTL reached 2,693 of 2,695 lines and 1,020 of
1,025 branches, and every point missed was a branch for a lane other than
lane 0.

Twelve points are excluded, in ``signoff/meam_tile.toml`` with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - reason
   * - ``tile_ctrl``, last ``else`` of ``access_error``
     - ``ahb_slave`` answers every address outside the register, table and
       bank spaces with ERROR itself, so no such address reaches the core.
   * - ``lane_dispatch``, the five lane selects ``lane_is(...)`` in the
       commit, fetch and queue logic (10 points)
     - ``lane_is`` is constant true with one lane (``ONE_LANE``), the
       product's lane count. The other arm is taken only with two lanes or
       more, which the control unit test builds outside the coverage runs.

With the throughput change of design review DR-25, the command
``signoff run signoff/meam_tile.toml --only bench,coverage,mutants`` reaches
every other line and branch of the RTL with both benches (2,308 lines and 996
branches on the RTL of this commit), and
``meam_tile_tb`` alone reaches 99.8% of the lines and 99.7% of the branches.
The two branches that the earlier RTL did not reach (a factor arriving while
two wait in ``lane_control``, and a select of ``head_after_ok`` in
``lane_dispatch``) are gone with the logic they were in.
The dispatch's start registers now load from the lane's start-order list
(MEAM tile units, section lane_dispatch), so the two excluded selects of
the earlier start registers are gone with their exclusions.

The saturation case reaches the clamp of ``rb`` at 2^32 - 1 in ``atom_unit``
and the upper bound of ``P_3`` in the lane (MEAM tile specification, sections
Per-atom unit and Force pass), which no earlier case reached. The lane unit test
(``tests/unit/density_lane/run``) also drives both bounds of ``P_3`` and the
clamp of ``t2``, in a density pass and a force pass added to every seed's
vectors, with coefficients of plus and minus full scale and a radial row in
which ``Gs`` follows ``P_3``.

The clamp of ``t2`` cannot be seen at the lane's ports. ``t2`` is clamped only
for ``r2n`` of about 2^30 and more, which lies past the radial table. Every
product that uses it is therefore multiplied by a zero ``h_l`` or ``s_l``. A wrong clamp
value of 16384 or more gives the same densities and forces for every input,
since ``t2`` is at most 16384 inside the table. The lane unit test passes all
nine runs with the clamp value of ``lane_quadratic`` changed to 32766, as it
must.

Both checks failed on a bad saturation limit. With ``P_3`` clamped to
``2^23 - 2`` (``tests/cases/checks/lane_gradient_p3_limit.sv`` in place of
``rtl/lane_gradient.sv``), the lane unit test fails in its first run (lane 0,
seed 1) and the ``small`` run of the testbench fails with 21 failures:

.. code-block:: text

   density_lane_tb: force 360 nbr 203 00360f4b2d00360247ed00360f4b2d, expected nbr 203 00360f4b94003602485400360f4b94
   FAIL core cycle 236717 (210441.858 ns): force beat of atom 200: got x 003c967599 y 003ccbbd98 z 003c7d459a (atom 200), expected x 003c967600 y 003ccbbdff z 003c7d4600 (atom 200)

The lane unit test with the vectors of commit b16cde2 passes all nine runs
with that module. With ``rb`` clamped to ``2^32 - 2``
(``tests/cases/checks/atom_unit_rb_limit.sv`` in place of
``rtl/atom_unit.sv``), the ``small`` run fails on the derivative bank words of
atoms 21, 22 and 40, and atom 20 (``rb = 2^32 - 1``, not clamped) still
matches:

.. code-block:: text

   FAIL core cycle 249174 (221515.643 ns): saturation: derivative bank address 43 reads 00000000fffffffe, expected 00000000ffffffff

The other nine runs of ``meam_tile_tb`` were not run with either module.

The energy_ties case fails on the rounding it was written for. With
``tests/cases/checks/atom_unit_energy_on_sum.patch`` applied to a copy of the
RTL, which breaks the energy's tie on ``Fv + Fs * nf``, the ``small`` run (seed
1, Verilator) passes every case before energy_ties and fails on 16 of its
derivative-bank words, the atoms whose tie has ``Fv`` odd:

.. code-block:: text

   FAIL core cycle 965417 (858255.643 ns): energy_ties: derivative bank address 12 reads 0093a000e4b9ee98, expected 0093a000e4b9ee99
   FAIL core cycle 1039264 (923905.643 ns): energy_ties: 16 bank words differ in all


Control unit test
-----------------

``tests/unit/ctrl/run`` builds ``meam_tile`` with stand-in lanes, screening
unit and per-atom unit (``tests/unit/ctrl/stand_in``) around the real control,
dispatch, commit, force bank, radial table, crossing and AHB slave, and runs
``tb_stand_in`` at L = 1, 2 and 3 in each of three modes (random gaps, full
rate, and a core reset in the middle of a step), seeds 1 to 3. The stand-ins
compute simple exact functions and check their timing. The stand-in lane
keeps the lane's contract of the throughput change: an entry with each start,
factors announced a cycle ahead with their entries in commit order, and a
back-end pair once its entry is complete, every 3 (density) or 2 (force)
cycles. It gives its results at X + 1, three cycles before the lane, and the
latencies that the testbench prints are therefore three cycles short. The
testbench checks that each lane starts its pairs in the order they are taken and a pair committed
before its start within 4 cycles, latencies of 24 and 28 cycles, every force
beat, the density banks, the registers and, in modes 0 and 1, the counters.
``make unit`` runs it with the other unit tests. The script counts one result
for each lane count and mode, over the three seeds. The 18 runs at L = 1 and 2
(six results) pass. The nine runs at L = 3 (three results) fail (home-sum force beats), since the dispatch
serves L = 1 only and the atom-change rule for more lanes is not built
(design review DR-25). They stay in as listed misses. The script prints each
as ``MISS ... listed`` with its reason, fails if a listed run passes, and ends
with ``ctrl: 6 passed, 0 failed, 3 listed misses``. The bad counter below was
not run again on this stand-in.

The test failed on a bad counter. With
``tests/cases/checks/tile_ctrl_steps_uncounted.patch`` applied to a scratch
copy, ``COUNT_STEPS`` never counts, and with ``SEEDS=1`` the runs in modes 0
and 1 fail at every lane count. Mode 2 does not read the counters.

.. code-block:: text

   FAIL cycle 14590: COUNT_STEPS is 0, expected 3
   ctrl: 3 passed, 6 failed

``tests/unit/ctrl/run_cases.sh`` runs the real units on a case file
(``run_cases.sh 1 workload``) and is not part of ``make unit``.


Reset pin check
---------------

RTL simulation gives every flop the same value of a pin, so it cannot show a
reset pin that falls between the sampling windows of two flops of one
decision. ``tests/unit/async_pins/run`` therefore looks at the structure.
Yosys elaborates and flattens the tile without mapping, so that every register
keeps its name, and ``tests/unit/async_pins/pin_cone.py`` follows each reset
pin through the logic to the registers that sample it. The search stops at
the reset net that the pin drives, since that net rises only once the
synchronized copy is low. Besides the synchronizer's first stage, the pin may
reach only registers that its reset clears, because the reset follows two
edges after a fall and clears whatever that edge left. A register without a
reset that samples the pin fails the check.

Of the registers that decide whether a request leaves (``--decides``), at
most one may sample the pin, so that a fall cannot split that decision.

- ``rst_fab_n`` reaches the first stage of the slave's synchronizer and four
  registers that ``fab_rst`` clears (``state``, ``ahb_hreadyout``,
  ``ahb_hresp`` and the crossing's ``request``). Of ``request`` and
  ``pending`` only ``request`` samples it.
- ``rst_core_n`` reaches only the first stage of ``reset_sync``.
- The bad case ``tests/cases/async_pins/held_enable.sv``, a held register
  loaded under the raw pin, must fail. So must
  ``tests/cases/async_pins/bus_request.sv``, where the pin reaches a request
  flop and a pending flop.

A master on the same pin can change its outputs as the pin falls, between
clk_fab edges, so the bus inputs get the same treatment.
``tests/unit/async_pins/bus_cone.py`` follows each AHB input to the registers
that sample it in one edge. None of them may be ``request`` or ``pending``,
because these must decide from values that an earlier edge captured. A
register that the request carries (``cross_addr``, ``cross_write``,
``cross_wdata``) must also not load in the edge that starts the request, or
it could take a changing value while the request leaves. The check fails
where a register that feeds the load enable of a carried register also feeds
``request`` or ``pending``.

- On the tile, the seven bus inputs reach neither register, and the carried
  registers load under ``state`` (address and direction) and ``write_taken``
  (write data), which the request registers do not read.
- ``bus_request.sv`` fails on its request input, and
  ``tests/cases/async_pins/data_phase.sv``, a data register loaded by the
  register that starts the request, fails on the load.
- The RTL in which the request started from the address phase fails all
  three rules.

Both checks look at the structure of the RTL, not at timing. The synthesized
netlist is not checked, and neither check shows a fault of the bus master
itself.


Unit synthesis
--------------

``tests/unit/synthesize UNIT`` synthesizes one unit alone with Yosys and times
it with OpenSTA at 889 ps, on the LVT cells at the SS corner. The netlist is
neither placed nor buffered, and nets of large fanout look worse than they
will after placement. The RTL files, parameters, port delays and register groups of
each unit are set in ``tests/unit/synth/units``, and the report gives the worst
slack of every register group and of the whole unit, and the nets of more than
64 loads. The lane's report also has a row per stage, with the registers
grouped by their ``s<N>_`` name as the stage check groups them on the layout.
The figures of units with macros rest on the abstract SRAM models and are
estimates. The tool exits 0 whatever the slack, and fails when a tool or file
is missing, synthesis fails, a group or stage row finds no register, or the
report lacks a section (``tests/unit/synthesize
tests/cases/unit_synth/missing_module.tcl`` and
``tests/cases/unit_synth/no_stage_registers.tcl`` must fail).


Not checked
-----------

- Scan: ``scan_en`` stays 0 and ``scan_out`` is not read. ``test_mode`` is 1
  only in the reset testbench, which runs no stream traffic.
- Counter wrap at 2^32, and reads of the write-only ``STATUS_CLEAR``.
- Reserved bits of ``STATUS``.
- The order-free cases of MEAM tile interface that need exact cycle alignment:
  ``CTRL.hold`` reaching the core in the cycle of a step start, and two lanes
  updating one force record in the same cycle beyond what the collisions case
  produces.
- A core reset during the atom phase is placed by polling ``STATUS``, so it lands
  within about 100 cycles of the phase's start.
- ``CTRL.hold`` set in the middle of a step (the testbench sets it after the last
  drain).
- The length of the atom phase.
- Unknown values: Verilator is two-state. The four-state reset simulation is a
  separate script.
- The coefficient-fetch decisions of ``lane_dispatch`` beyond the sparse
  case's cycle limit and the fetch case's bound. A wrong guess of the next
  atom, or a beat that is not live counted as using a buffer, changes only
  the cycle in which some pair beats are taken, and the results stay exact.
  The fetch case bounds a commit from below only, and only for the first
  pair of an atom after an idle gap. It bounds the screening of the third
  atom of a group in the same way. A fetch, a screening or a commit that comes
  later than the rule allows therefore shows only through the cycle limits of
  the sparse and burst cases.
- Power, timing and the netlists, which sign-off runs with this testbench.


Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets (``make check-floorplan``, and in
CI on the globally placed database). The die must be the frozen outline,
283.348 x 190.241 um. The starting utilization, the synthesized cells and
macros against the core, must lie within 50% to 54% while the outline is
being sized. With the frozen outline a figure outside that band is printed as
a listed miss (design review DR-38) and does not fail the check. The check
failed on a grown die. ``tests/cases/checks/floorplan_die_grown.tcl`` writes
the placed database of ``meam_tile4`` with its die 1 um wider, and the check
then reports ``FAIL the die is 284.348 x 190.241 um, not the frozen 283.348 x
190.241 um``.


Integration tables
------------------

``make integration`` and ``make power`` write the tables of MEAM tile
integration notes from a finished layout, and stop with the missing file's
name where the layout, sign-off's extracted parasitics, the ``scan_shift``
log or the activity are absent.

- ``scripts/integration/pins.py`` holds the delay, driver and load of every
  port in the layout's SDC to the locked limits and the sign-off
  configuration, and fails on a port outside its limit, a pin off the die edge
  or a port with neither a clock nor a delay bound. It failed on
  ``tests/cases/checks/integration_pins.def`` with
  ``tests/cases/checks/integration_pins_short_budget.sdc``, which gives
  ``pair_valid`` a maximum input delay of 300 ps. It reported ``FAIL pair_valid
  input delay on clk_core is 0 to 300, outside the limit 0 to 355``.
- ``scripts/integration/scan.py`` takes the chain table only from a passing
  ``scan_shift`` log. It failed on
  ``tests/cases/checks/integration_scan_mismatch.log``, a log with three
  mismatches on chain 0.
- ``scripts/integration/power.py`` runs the timing session of the ``idle_power``
  check and fails, as that check does, where under 95% of the pins are
  annotated or the idle standard-cell power exceeds 15% of full load at TT or
  at SS.
  On the layout of ``meam_tile4`` with
  ``tests/cases/checks/activity_clocks_only.saif`` as the idle window it
  reported ``0.0% of pins annotated at TT in the idle window, under 95%``.


LEF view check
--------------

``scripts/checks/lef_view.py`` holds the LEF abstract of ``make views`` to the
routed database, whose pin shapes the views session writes to
``check/pins.tsv``. Every signal port must be a pin of the LEF with the same
layer, edge and rectangle, VDD and VSS must have the same number of shapes, on
M7 only, and the obstructions must cover M1 to M7 and nothing above. It
failed on a bad LEF. ``tests/cases/checks/lef_view_pin_layer.sed`` moves the
pin of ``pair_valid`` to M5, and the check, given the edited copy with
``--lef``, reports:

.. code-block:: text

   FAIL pair_valid: LEF [('M5', 'west', (0.0, 64.512, 0.084, 64.536))], database [('M4', 'west', (0.0, 64.512, 0.084, 64.536))]
   lef_view: 1 failures


Liberty views check
-------------------

``scripts/checks/liberty_views.py`` holds each timing model of ``make views``
to the timing of the block at its corner, and ``make views`` runs it last. For
each corner it opens one OpenROAD session on the routed database, with the
flow's cell libraries of that corner, the macros' views, sign-off's SPEF of
that corner and ``meam_tile_liberty.sdc``, from which the model was written.
The session reads the worst setup and hold slack at every port and turns it
into the model's terms, all from the clock edge at the clock pin:

- setup is the period less the input delay less the setup slack,
- hold is the input delay less the hold slack,
- clock to output is the period less the output delay less the setup slack.

Because ``write_timing_model`` writes its arcs without the SDC's derates and
clock uncertainty, the session measures three times (as constrained, without
the uncertainty, then without the derates too) and the last figures are
compared. The difference between the second and the last is the OCV that the
model leaves out, which the check prints for each interface. A
clock-to-output table is read at the SDC's load plus the capacitance of the
output pin, as the chip's timer reads it.

Every setup, hold and clock-to-output arc of the model must agree with the
block within the tolerance, every port that the block times must have its
arcs in the model, and a session that fails, a file or line that the check
cannot read, or a corner with no arc compared fails the check.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - arcs
     - tolerance
     - reason
   * - setup and hold
     - 1 ps
     - The same timer computes both from the same netlist, parasitics and
       constraints, and the model's scalars differ from the block's figures
       by rounding only (0.001 ps on ``meam_tile4``).
   * - clock to output
     - 3 ps
     - The table takes the output net's wiring as a load at the pin and leaves
       out its resistance. For outputs that leave a buffer near the pin this
       was worth 2.8 ps at most (``force_valid`` at SS, 49 um from its buffer
       to the pin).

Three kinds of port are printed and not held to the tolerance:

- ports that no cell reads or drives, which must have no arcs (109 on
  ``meam_tile4``, the unread beat bits and ``ahb_htrans[0]``),
- ``rst_core_n``, whose paths the block bounds by a ``set_max_delay`` that
  ignores clock latency,
- ``scan_out``, which is timed in shift mode only, and whose long wires put
  the model up to 15 ps under the block.

The check failed on a bad model.
``tests/cases/checks/liberty_views_setup_edited.sed`` sets the setup arc of
``pair_valid`` (data rising) to 100 ps. We applied it to the SS model of a
views folder and ran the check with ``--measured``, so that it reuses that
folder's measurements instead of opening a session:

.. code-block:: text

   sed -f tests/cases/checks/liberty_views_setup_edited.sed VIEWS/meam_tile_SS.lib > /tmp/edited.lib
   python3 scripts/checks/liberty_views.py --views VIEWS --corner SS --liberty SS=/tmp/edited.lib --measured

   pair stream     setup              +187.577 pair_valid       rise    100.000   -87.577  +55.9
   FAIL SS: pair_valid setup rise: model 100.000 ps, block -87.577 ps (+187.577)
   liberty_views: 1 failures over corners SS, tolerance 1.0 ps on setup and hold and 3.0 ps on clock to output

It exits 1 and flags that arc alone. A model cut off in the middle fails with
``unparsed text``, and a missing model or measurement fails as well.
