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

