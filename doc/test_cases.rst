MEAM tile test cases
====================

The testbench drives ``meam_tile`` from cases that the reference model computes
in advance. Each case is a folder under ``tests/cases/`` written by
``tests/gen_cases.py`` from fixed seeds, so a new run of the generator gives the
same files. The model is kept in ``model/`` and follows MEAM tile
specification, sections Beats, Arithmetic and Sequencing, bit for bit. Because
it does not model cycles, every expected value holds for any lane count and
any timing of the streams.


Files
-----

Every file is hex for ``$readmemh``, one value per line, most significant digit
first, zero-padded to a fixed width, without a prefix. The first line of every
file is a ``//`` comment naming the generator.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - digits
     - content
   * - ``pairs.hex``
     - any
     - 32
     - the whole pair stream in order, command beats included
   * - ``trips.hex``
     - any
     - 32
     - the whole triplet stream in order
   * - ``radial.hex``
     - 64
     - 64
     - radial table rows 0 to 63
   * - ``embed.hex``
     - 128
     - 16
     - embedding table rows 0 to 127 (``Fs`` in the upper half, ``Fv`` in the lower)
   * - ``config.hex``
     - 11
     - 8
     - ``CMIN``, ``CRANGE``, ``WEIGHT0`` to ``WEIGHT8``, each as its register reads
   * - ``forces.hex``
     - 256 per drain
     - 32
     - every force beat of the case in order
   * - ``deriv.hex``
     - 256
     - 16
     - derivative bank after the last atom phase, addresses 0 to 255
   * - ``banks.hex``
     - 768
     - 32
     - density banks 0, 1 and 2 after the last atom phase, addresses 0 to 255 each
   * - ``counts.hex``
     - 6
     - 8
     - see below
   * - ``offers.hex``
     - one per pair beat
     - 2
     - how the bench offers each beat of the force pass (fetch case only, section fetch)

.. list-table:: Lines of counts.hex
   :header-rows: 1

   * - line
     - value
   * - 0
     - pair beats in ``pairs.hex``
   * - 1
     - triplet beats in ``trips.hex``
   * - 2
     - force beats expected (``COUNT_FORCES``)
   * - 3
     - step starts (``COUNT_STEPS``)
   * - 4
     - pair beats taken into a pass (``COUNT_PAIRS``)
   * - 5
     - beats discarded (``COUNT_DISCARD``)

The counters are those of a case run straight after a core reset.


Running a case
--------------

The testbench loads the tables and registers of ``radial.hex``, ``embed.hex``
and ``config.hex`` while the tile is held, then streams ``pairs.hex`` and
``trips.hex`` as they are. The step, atom-phase and drain commands are already
in the pair stream, so the streams need no other control.

Both sources may offer their beats at any time, since triplets wait until a
pair is in screening, in IDLE as well. Every case keeps home atoms in ascending
order within a pass.


Potential
---------

The tables come from a MEAM-like parameter set typed into the generator. The
lattice is bcc, and the screening limits are the usual bcc choice that screens
second neighbors heavily but not first neighbors.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - lattice constant, nearest-neighbor distance
     - 2.87 A, 2.485 A
   * - radial decay ``beta_0`` to ``beta_3``
     - 4.15, 1.0, 1.0, 1.0
   * - ``t_1``, ``t_2``, ``t_3``
     - 2.6, 1.8, -4.0
   * - ``A``, ``E_c``
     - 0.585, 4.29 eV
   * - ``C_min``, ``C_max``
     - 2.0, 2.8
   * - radial cutoff, cutoff width
     - 3.6 A, 0.4 A
   * - inner radius
     - 1.6 A

Each channel function is ``exp(-beta_l (r/r_e - 1))`` times the smooth cutoff,
divided by ``r^l`` in the normalized unit of 8 A, and held constant inside the
inner radius. Its amplitude is set so that the channel reaches 6.0 there, which
uses three quarters of the Q4.20 range. The weights are ``t_l`` times each
word's multiplicity, with -1/3 and -3/5 for the two traces, all times one scale
(0.2004) that puts the perfect lattice at ``rb2 = 24``. The embedding function
``A E_c x ln x`` with ``x = sqrt(rb2 / 24)`` is tabulated at ``2^29`` per eV.

In the workload the largest values reach these fractions of their formats.

.. list-table::
   :header-rows: 1

   * - value
     - largest magnitude
     - limit
   * - ``h_l``
     - 2^21.8
     - 2^23
   * - ``rho_k``
     - 2^23.7
     - 2^31
   * - ``rb2``
     - 2^21.1
     - 2^22 (end of the embedding table)
   * - ``E``
     - 2^27.9
     - 2^31
   * - ``a_k``
     - 2^21.1
     - 2^23
   * - pair force
     - 2^25.4
     - 2^39

Densities and forces of real atoms lie far below their accumulator limits, as
the formats intend. Only ``small_atoms`` and ``saturation`` reach those limits.


Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - pair beats
     - triplet beats
     - steps
     - pairs taken
     - discarded
     - force beats
   * - ``workload``
     - 7174
     - 27140
     - 2
     - 7168
     - 0
     - 512
   * - ``small_atoms``
     - 1889
     - 176
     - 3
     - 1880
     - 0
     - 768
   * - ``collisions``
     - 187
     - 700
     - 1
     - 184
     - 0
     - 256
   * - ``stale``
     - 100
     - 337
     - 2
     - 54
     - 165
     - 512
   * - ``sparse``
     - 265
     - 278
     - 1
     - 262
     - 0
     - 256
   * - ``saturation``
     - 143
     - 68
     - 1
     - 140
     - 0
     - 256
   * - ``burst``
     - 579
     - 1728
     - 1
     - 576
     - 0
     - 256
   * - ``fetch``
     - 99
     - 392
     - 1
     - 96
     - 0
     - 256
   * - ``screen_digits/0`` to ``/7``, each
     - 27
     - 32
     - 1
     - 24
     - 0
     - 256
   * - ``screen_square``
     - 159
     - 234
     - 1
     - 156
     - 0
     - 256
   * - ``energy_ties``
     - 643
     - 988
     - 1
     - 640
     - 0
     - 256

workload
~~~~~~~~

The case takes 128 home atoms in a bcc block of 4 by 4 by 4 cells, periodic in x and y,
with two halo layers above and below (64 halo atoms at odd indices from 129 to
255). Every home atom has its 14 first and second neighbors, in random order.
The scheduler sends the third atoms that can screen the pair, one atom outside
the screening region for about a third of the pairs, and at most eight. The
second step moves every atom a little and runs again right after the first
drain.

- Third atoms per pair, 0 to 8: 141, 266, 311, 317, 1425, 778, 281, 65, 0.
- Third atoms by outcome: 1037 outside, 2960 fully screening, 6366 not screening, 3207 partly screening.
- Screening factors: 1304 zero, 264 between zero and one, 2016 one.

.. list-table:: Pairs and triplets per pass
   :header-rows: 1

   * - step
     - pass
     - P
     - T
   * - 1
     - density
     - 1792
     - 6793
   * - 1
     - force
     - 1792
     - 6793
   * - 2
     - density
     - 1792
     - 6777
   * - 2
     - force
     - 1792
     - 6777

The triplets set the rate of every pass at L = 2 and 3. At L = 1 the pairs set
it, since 4P is 7168.

small_atoms
~~~~~~~~~~~

Step 7 holds home atoms with one, two and three pairs, a quarter of them
without third atoms, and pairs at 4.5 A (inside the table but past the cutoff),
6 A (past the table), full-scale displacements of minus and plus 128 A, interval
63 (``r2n`` of 536848900 and of ``2^29 - 2``), ``r2n`` of exactly ``2^29``, and
one pair with eight third atoms. Home atom 127 has neighbors 255, 128 and 0.

The same step carries the accumulator extremes, all pairs without third atoms:

- atom 100, 256 pairs reading radial row 63: ``rho0`` ends at 2081389184,
- atom 101, 256 pairs reading row 62: ``rho0`` ends at exactly ``-2^31``,
- atom 102, 300 pairs reading row 63: ``rho0`` wraps once,
- atoms 103 and 104, 40 and 24 pairs reading rows 2 and 1.

Rows 1, 2, 62 and 63 of this case's radial table, and embedding rows 100 to 127,
hold stress values in place of the potential. No lattice pair reads them. They
saturate ``h_l``, ``a_k``, ``P_l`` and ``Gs`` and bring single pair forces to
2^36. The force sums of home atoms 100 and 102 wrap, and drained components
reach 95% of the s40 limit. Step 8 has one home atom (127,
three pairs) and step 9 has no pairs at all.

collisions
~~~~~~~~~~

One step of 92 pairs on the lattice of the workload, arranged so that force-bank
updates meet on one address:

- the eight nearest neighbors of atom 37 each have one pair, onto atom 37, in
  consecutive pairs (so consecutive lanes write the same record),
- a chain of home atoms 64, 65, 66, 67, 71, 75, 79, 90 in which each atom's
  last pair goes to the next atom and that atom's first pair comes back, so
  the home sum of an atom follows its writes as a neighbor,
- full neighbor lists of atoms 100 to 102,
- five home atoms in a row with one pair each onto halo atom 223.

stale
~~~~~

Two steps (5 and 6) of a few atoms with beats that the tile must discard:

- a pair beat and a beat of kind 2 before the first step start,
- pair beats of step 4 and pair beats of the other pass, some with triplets,
- triplet beats of step 4 with the tag of the next pair, and of step 5 with a
  wrong tag,
- command beats with opcodes 0, 7, 9 and 14, and pair beats of kind 3,
- after the first drain, pair beats of step 5 in both passes, which arrive in
  DONE,
- triplet beats of step 5 with tag 0 ahead of the first pair of step 6 (tag 0).

Pair beats in DONE are discarded like those in IDLE, because no pass is open.

sparse
~~~~~~

One step of 131 pairs on the lattice of the workload, with the radial and
embedding tables of the workload. It exercises the coefficient fetch of the
force pass and the saturation of the scaled displacement.

- 17 home atoms with a single pair each, with index steps of 1 to 46 between
  them and atoms 125 to 127 at the end. Their pairs have no third atoms, their
  lattice third atoms or eight random ones, in a fixed pattern.
- Home atoms 60 to 71 with one and two pairs in turn.
- Home atoms 110, 111 and 112, one for each axis, with 30 pairs whose scaled
  component ``RNE(d, 4)`` is -32769, -32768, -32767, -32766, -32737, -32736,
  -32735, 32766, 32767 or 32768, each reached exactly and from half a step on
  either side, and two lattice pairs each.

The edge pairs lie past the radial table, so they add nothing to densities or
forces. Their screening runs as usual.

saturation
~~~~~~~~~~

One step (12) with dedicated radial rows, embedding row 127 and weights, which
drives the per-atom unit and the force pass to limits that no potential
reaches. Every weight is 32767 except ``WEIGHT4`` (-32768), and embedding row
127 has ``Fs = -2^31``, so every written atom gets saturated coefficients.

- Atoms 20 and 21 have ``rb`` of exactly ``2^32 - 1`` and ``2^32``. Their pairs
  lie on the x axis and read rows that hold only ``v_0`` (``rho0``) or only
  ``v_1`` (``rho1 x``), with zero slopes and ``S = 1``, so the two words are
  sums of table values. The generator searches the values that give these
  sums exactly.
- Atom 22 has 20 pairs of ``h_0 = 2^23 - 1``, so ``r16`` of ``rho0``
  saturates and ``rb`` is 8589670400.
- Atom 40 has 22 pairs near the unit vector (1, 1, 1)/sqrt(6), all reading row
  61 (``h_0`` to ``h_2`` of ``2^23 - 1``, ``v_3 = 2^22``, ``s_3 = 2^20`` and the
  other slopes zero), with third atoms outside the screening region. Two of
  them point the opposite way. In the force pass ``P_3`` sits at its upper
  bound in 20 pairs and at its lower bound in the other two. Since ``Gs``
  equals ``P_3`` in that row, the generator checks that ``P_3`` one step
  inside its bound would change the force of every one of them. ``rb`` of the
  atom is 13078829990.
- Two more pairs of atom 40 have ``|e|`` above one, which clamps ``t2``. They
  lie past the table and add nothing.

All four atoms end with ``rb2 = 2^32 - 1``, which the testbench reads from the
derivative bank.

burst
~~~~~

One step (5) of 288 pairs on the lattice of the workload, with its tables, for
the acceptance rule. Home atoms 0 to 19 take 14 pairs each and atom 20 takes
8, each with its neighbors. The pairs come in six runs of eight pairs with 8
triplets followed by sixteen pairs with 0 and 1 triplets in turn, then six
runs with the light pairs first. The triplets are random squared distances, as
in the other directed cases.

fetch
~~~~~

One step (13) of 61 pairs on the lattice of the workload, with its tables,
whose force pass meets the coefficient fetch while rows are on their way. The
testbench offers the force pass in groups, each after an idle gap and at a
given offset from the lane's slot, as ``offers.hex`` says (MEAM tile
verification, section Fetch timing). Every home atom of a group is at least
two above the atom before it. The prefetch of the atom after the newest
therefore cannot fetch it ahead of its beat, and the first pair of each atom
needs a fetch started by its beat.

- Five lone pairs without triplets (atoms 3, 24, 33, 58 and 79), which fix
  the lane's slot cycles for the testbench.
- Four groups, one at each slot offset, of a pair with 20 triplets, then a
  second pair of its atom and pairs of two more atoms, with one triplet each.
  The first pair stays in screening while the next two start from the queue,
  and the fourth waits in queue place 2 until a buffer is free for its atom.
- At each slot offset a pair with one triplet alone, and a pair with one
  triplet followed by a second pair of its atom.
- At each slot offset a pair with 10, and one with 11, triplets, followed by
  a pair of another atom with one triplet that is offered 9 cycles after the
  first pair beat is taken. Its rows are then on their way when the first
  pair's last triplet comes.
- At each slot offset two pairs with one triplet, of atoms two apart, and a
  pair with four triplets of an atom two above them. The first two hold both
  buffers, and the third reaches the queue head with the screen free before
  a buffer may be refetched for its atom.

.. list-table:: ``offers.hex``
   :header-rows: 1

   * - value
     - beat
   * - 0
     - offered right behind the beat before it (every beat of the density pass)
   * - 1
     - a lone pair that starts a group, offered after the idle gap
   * - 2 to 5
     - a group start, offered after the idle gap in a cycle ``value - 2``
       cycles after a slot cycle
   * - 16 and up
     - offered ``value - 16`` cycles after the beat before it is taken

screen_digits
~~~~~~~~~~~~~

Eight cases of one step each (``screen_digits/0`` to ``screen_digits/7``) that
differ in ``CMIN`` and ``CRANGE``. The screening unit multiplies ``D`` by each
register with a radix-4 Booth recoder of seven digits, and digit ``d`` reads
bits ``2d+1``, ``2d`` and ``2d-1`` of the register (bit -1 and bits 12 and 13
are zero). Every other case has ``CMIN`` 512 and ``CRANGE`` 205, whose digits
take only a few of the eight patterns. A wrong digit select for any other
pattern therefore did not show at the ports.

Case ``k`` builds ``CMIN`` from the bits of ``k``: bit 0 of ``k`` goes into
register bits 1, 5 and 9, bit 1 into bits 3, 7 and 11, and bit 2 into every
even bit. Digits 1 to 5 each read two different bits of ``k`` in their odd
places and bit 2 of ``k`` in the middle, so over the eight cases each of them
takes all eight patterns. Digit 0 takes the four patterns with a zero low bit
and digit 6 the two it can have, 46 patterns in all. ``CRANGE`` is ``CMIN``
with bits 7:4 inverted, which covers the same patterns and is not zero in any
case.

.. list-table::
   :header-rows: 1

   * - case
     - ``CMIN``
     - ``CRANGE``
     - ``CMIN`` digits 6 to 0
     - ``CRANGE`` digits 6 to 0
   * - 0
     - 0x000
     - 0x0F0
     - 000 000 000 000 000 000 000
     - 000 000 001 111 110 000 000
   * - 1
     - 0x222
     - 0x2D2
     - 000 001 100 001 100 001 100
     - 000 001 101 110 010 001 100
   * - 2
     - 0x888
     - 0x878
     - 001 100 001 100 001 100 000
     - 001 100 000 011 111 100 000
   * - 3
     - 0xAAA
     - 0xA5A
     - 001 101 101 101 101 101 100
     - 001 101 100 010 011 101 100
   * - 4
     - 0x555
     - 0x5A5
     - 000 010 010 010 010 010 010
     - 000 010 011 101 100 010 010
   * - 5
     - 0x777
     - 0x787
     - 000 011 110 011 110 011 110
     - 000 011 111 100 000 011 110
   * - 6
     - 0xDDD
     - 0xD2D
     - 001 110 011 110 011 110 010
     - 001 110 010 001 101 110 010
   * - 7
     - 0xFFF
     - 0xF0F
     - 001 111 111 111 111 111 110
     - 001 111 110 000 001 111 110

Case ``k`` runs step ``(14 + 2k) mod 16`` on the lattice of the workload (seed
67) with its tables and weights. Home atoms ``8k`` to ``8k+3`` each take their
three nearest neighbors, with one, two and one third atoms, so a pass has 12
pairs and 16 triplets. The third atoms are constructed values, not lattice
atoms. For the ``R`` of the pair the generator picks ``A`` and ``B`` so that
``P / Q`` is ``2^-u`` with ``u`` from 2 to 5, where the factor falls steeply
with ``u``, and checks with the model that every triplet is partly screening
and that every factor lies strictly between 0 and 1. With ``P`` at most a
quarter of ``Q``, and so at most ``1024 D``, a partial-product row that is off
by ``D`` changes ``P`` by at least 1/1024 of itself, about six units of ``u``.
The generator also checks that the eight cases together give each product all
46 digit patterns.

screen_square
~~~~~~~~~~~~~

One step (14) of 78 pairs for the squares of the screening unit's front end.
The unit squares each scaled component through its folded magnitude, which is
the component itself or, for a negative one, its one's complement. Bit 14 of
that magnitude is set only for a component of half the normalized unit (4 A)
or more. Such a pair reaches the ports only inside the radial table and where
the table is not zero, and the potential of the other cases ends at 3.6 A, so
no other case shows a partial product of bit 14.

The case uses the potential of the workload with its cutoff moved out to
5.6 A, which fills rows 26 to 62 of the radial table, and the workload's
embedding table, weights, ``CMIN`` and ``CRANGE``.

- Home atom ``2b + s``, for ``b`` from 0 to 12 and ``s`` of 0 and 1, has
  three pairs, one for each axis. The folded magnitude of that axis has bits
  14 and ``b`` set, random lower bits, and a value of at most 21000. The
  component is negative for ``s = 1``. The other two components are random,
  with ``r`` at most 5.25 A.
- Every pair has one or two third atoms built as in screen_digits, with
  ``P / Q`` of ``2^-u`` for ``u`` from 2 to 5. Every neighbor (atoms 128 to
  205) takes a single pair.

The generator checks that every third atom is partly screening, that every
factor lies strictly between 0 and 1 and that every pair reads a row with a
nonzero ``h_0``. It then runs the model 39 times, each time with the product
of bit 14 and bit ``b`` (0 to 12) of one axis dropped from the screening
unit's ``r2n``, which lowers ``R`` by ``2^(b+1)``, and checks that the force
beats change (16 to 96 of them). Bits 13 and 14 together need a component of
24576 or more, which lies past the table.

energy_ties
~~~~~~~~~~~

One step (5) for the rounding of the embedding energy
``E = WRAP_s32(Fv + RNE(Fs * nf, 15))`` on a tie. Every slope ``Fs`` of the
embedding table is an odd multiple of ``2^12``, ``2^13`` or ``2^14``, chosen at
random for each row and as close as possible to the workload's slope, so
``Fs * nf`` ends exactly on a half for every atom whose ``nf`` has the
matching low bits. Each value ``Fv`` is the workload's with its bit 0 set at
random. The radial table, weights, ``CMIN`` and ``CRANGE`` are the
workload's.

- Home atom ``i`` (0 to 127) has its ``1 + i mod 4`` nearest neighbors in a
  shaken bcc block, with the third atoms that the workload's scheduler sends,
  so the atoms spread over many rows of the table.

The generator counts the ties by the parity of ``Fv`` and of ``q``, where
``Fs * nf = (q + 1/2) * 2^15``, and checks that each of the four kinds has at
least four atoms (7, 8, 10 and 6 with ``Fv`` even and ``q`` even, ``Fv`` even
and ``q`` odd, ``Fv`` odd and ``q`` even, ``Fv`` odd and ``q`` odd). It also
checks that breaking the tie on ``Fv + Fs * nf`` instead changes ``E`` for
every tie with ``Fv`` odd and for no other atom (16 derivative-bank words).
