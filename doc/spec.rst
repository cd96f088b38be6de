MEAM tile specification
=======================

The MEAM tile computes the angular partial densities, the embedding terms and
the angular forces of one interaction tile of the molecular-dynamics die. It is
one flat block, ``meam_tile``, hardened on ASAP7 for 1.125 GHz and placed 32
times on the die. The neighbor-list engine abuts it on the west and streams
pairs and triplets in. Forces leave on the east side toward the force-reduction
ring. A 32-bit AHB-Lite slave on the fabric clock loads the tables, runs the
control and reads the counters and results.

A time step has three phases.

- Density pass. The scheduler streams every pair of the tile, sorted by home
  atom, with its triplets. The lanes accumulate 24 partial-density words per
  home atom and the commit unit writes them into the density banks.
- Atom phase. The per-atom unit turns each home atom's densities into the
  background density, the embedding energy and its slope, and replaces the
  densities in the banks by the 24 force coefficients of the atom.
- Force pass. The scheduler replays the pairs and triplets. The lanes scatter
  the force of each pair onto the neighbor and, once per home atom, the sum of
  the opposite forces onto the home atom. A drain command then streams all 256
  force records east.

The lane count L is a parameter of ``meam_tile`` (1 to 3). Its value is set in
the section `Size and lane count`_.


Notation
--------

All arithmetic is on integers. A value is given with its width and type
(``s24`` is a 24-bit two's-complement value, ``u16`` an unsigned one) and, where
it helps, its fixed-point reading (``Q4.20``: 4 integer bits including the sign
and 20 fractional bits).

- ``RNE(x, s)`` is ``x / 2^s`` rounded to the nearest integer, ties to even.
  ``RNE(x, 0) = x``. It is defined for negative ``x`` as well.
- ``SAT_s24(x)`` clamps ``x`` into ``[-2^23, 2^23 - 1]``; likewise for other widths.
- ``SATSYM_s16(x)`` clamps ``x`` into ``[-32767, 32767]``.
- ``WRAP_s40(x)`` keeps the low 40 bits of ``x`` as a two's-complement value.
- Sums are exact unless a step says otherwise. Accumulators wrap.

Every product that feeds a narrower register is rounded half-even with ``RNE``.
Because all accumulation is exact, results do not depend on the order of pairs,
triplets or lanes.


Beats
-----

Pair stream
~~~~~~~~~~~

The pair stream carries pair beats and command beats, told apart by the kind
field. Bits not listed are ignored.

.. list-table:: Pair beat (kind 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - ``dx``
     - displacement x of neighbor from home atom, s24 Q8.16 in angstroms
   * - 47:24
     - ``dy``
     - displacement y
   * - 71:48
     - ``dz``
     - displacement z
   * - 78:72
     - ``home``
     - home atom index i, 0 to 127
   * - 86:79
     - ``nbr``
     - neighbor index j, 0 to 127 home atoms, 128 to 255 halo atoms
   * - 87
     - ``pass``
     - 0 density pass, 1 force pass
   * - 88
     - ``none``
     - 1 for a pair without third atoms; it sends no triplet beat
   * - 96:89
     - ``tag``
     - pair tag, repeated by the pair's triplet beats. Within a step a tag is
       given to a new pair only once no triplet of an earlier pair with that
       tag can still wait in the triplet stream.
   * - 100:97
     - ``step``
     - step number of the step start that opened the step
   * - 127:126
     - ``kind``
     - 0

.. list-table:: Command beat (kind 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``op``
     - 1 step start, 2 start atom phase, 3 drain forces
   * - 11:8
     - ``step``
     - new step number (step start only)
   * - 127:126
     - ``kind``
     - 1

Kinds 2 and 3 and other opcodes are taken and discarded, and counted in
``COUNT_DISCARD``.

Triplet stream
~~~~~~~~~~~~~~

.. list-table:: Triplet beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``rik2``
     - squared distance home to third atom, u16 Q6.10 in square angstroms
   * - 31:16
     - ``rjk2``
     - squared distance neighbor to third atom, u16 Q6.10
   * - 32
     - ``last``
     - last triplet of the pair
   * - 40:33
     - ``tag``
     - tag of the pair
   * - 44:41
     - ``step``
     - step number

The scheduler saturates a squared distance at 0xFFFF.

Force output
~~~~~~~~~~~~

.. list-table:: Force beat
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - atom index, 0 to 255
   * - 47:8
     - force x, s40
   * - 87:48
     - force y, s40
   * - 127:88
     - force z, s40

A drain sends exactly 256 beats, atoms 0 to 255 in order, and leaves every
force record at zero. With ``force_ready`` high a drain sends two beats every
four cycles (a beat every second cycle on average), the 256th 515 cycles
after the drain command is taken.


Arithmetic
----------

Front end
~~~~~~~~~

Each pair's displacement is scaled to the normalized unit of 8 angstroms, in
which every monomial of a pair inside the cutoff lies within plus and minus one.

.. code-block:: text

   e_a  = SATSYM_s16(RNE(d_a, 4))            a = x, y, z      s16 Q1.15, d/8 A
   r2n  = e_x*e_x + e_y*e_y + e_z*e_z                         u32 Q2.30

A pair is inside the radial table when ``r2n < 2^29`` (r below 5.657
angstroms). Otherwise every radial value and slope of the pair is zero, and the
pair adds nothing to densities or forces, although its triplets are screened
as usual.

.. code-block:: text

   idx  = r2n[28:23]                          table row, 0 to 63
   fr   = r2n[22:7]                           u16 position in the interval

Radial table
~~~~~~~~~~~~

Row ``n`` of the radial table covers ``r2n`` in ``[n, n+1) * 2^-7``. It holds,
for the four channels ``l = 0..3``, a value ``v_l`` and a slope ``s_l`` (the
change over the whole interval), both s32 in the unit of the value:

.. code-block:: text

   bits 32*(2l)+31   : 32*(2l)      v_l
   bits 32*(2l+1)+31 : 32*(2l+1)    s_l

The host loads the channel functions ``h_l = f_l / r^l`` of the potential, in
normalized units, with 20 fractional bits. Dividing the angular channels by
``r^l`` lets the lanes work with monomials of the displacement in place of the
unit vector, and no square root or division is needed.

The host must scale each channel so that ``h_l`` stays inside Q4.20 over the
whole table, because ``SAT_s24`` otherwise clamps it (an unscaled ``h_3`` of a
nearest neighbor reaches 33). The weights then carry the inverse squares of the
scales times one common factor, and the embedding table is tabulated over the
scaled ``rb2``.

.. code-block:: text

   h_l  = SAT_s24(v_l + RNE(s_l * fr, 16))     s24 Q4.20
   h_l  = 0, s_l = 0                          outside the table

Monomials
~~~~~~~~~

.. code-block:: text

   q_ab  = RNE(e_a * e_b, 15)                 ab = xx yy zz xy xz yz
   c_xxx = RNE(q_xx * e_x, 15)    c_yyy = RNE(q_yy * e_y, 15)    c_zzz = RNE(q_zz * e_z, 15)
   c_xxy = RNE(q_xx * e_y, 15)    c_xxz = RNE(q_xx * e_z, 15)    c_xyy = RNE(q_yy * e_x, 15)
   c_yyz = RNE(q_yy * e_z, 15)    c_xzz = RNE(q_zz * e_x, 15)    c_yzz = RNE(q_zz * e_y, 15)
   c_xyz = RNE(q_xy * e_z, 15)
   t2    = min(RNE(r2n, 15), 32767)
   t3_a  = RNE(t2 * e_a, 15)                  a = x, y, z

All monomials are s16 Q1.15.

Density words
~~~~~~~~~~~~~

The 24 words of a home atom, their channel ``l(k)`` and monomial ``m_k``:

.. list-table::
   :header-rows: 1

   * - k
     - word
     - l
     - m_k
     - weight class
   * - 0
     - rho0
     - 0
     - 1
     - 0
   * - 1 to 3
     - rho1 x, y, z
     - 1
     - e_x, e_y, e_z
     - 1
   * - 4 to 6
     - rho2 xx, yy, zz
     - 2
     - q_xx, q_yy, q_zz
     - 2
   * - 7 to 9
     - rho2 xy, xz, yz
     - 2
     - q_xy, q_xz, q_yz
     - 3
   * - 10
     - rho2 trace
     - 2
     - t2
     - 4
   * - 11 to 13
     - rho3 xxx, yyy, zzz
     - 3
     - c_xxx, c_yyy, c_zzz
     - 5
   * - 14 to 19
     - rho3 xxy, xxz, xyy, yyz, xzz, yzz
     - 3
     - c of the same name
     - 6
   * - 20
     - rho3 xyz
     - 3
     - c_xyz
     - 7
   * - 21 to 23
     - rho3 trace x, y, z
     - 3
     - t3_x, t3_y, t3_z
     - 8

Density pass, for each pair with screening factor ``S`` (u24 Q1.23, see
`Screening`_):

.. code-block:: text

   phi_0 = h_0
   phi_k = RNE(h_l(k) * m_k, 15)              k = 1..23, s24
   rho_k = rho_k + RNE(S * phi_k, 23)         s32 Q12.20, wraps

``rho_k`` starts at zero for each home atom in each step.

Screening
~~~~~~~~~

The screening factor of pair (i, j) is the product of the smooth cutoff
``f_c`` over its third atoms. To keep the result independent of the order of
the third atoms, the logarithms of the factors are summed exactly and the
product is formed once by an exponential. The ellipse parameter
``C = N / D`` is not divided out. With the squared distance of the pair itself

.. code-block:: text

   R  = min(RNE(r2n, 14), 65535)              u16 Q6.10 in square angstroms

each triplet with ``A = rik2`` and ``B = rjk2`` gives

.. code-block:: text

   E  = (A - B)^2
   N  = 2*R*(A + B) - E - R*R                 C times R^4
   D  = R*R - E                               denominator times R^4
   P  = 256*N - CMIN*D                        (C - Cmin) D, scaled by 256
   Q  = CRANGE*D                              (Cmax - Cmin) D, scaled by 256

``CMIN`` and ``CRANGE`` (``Cmax - Cmin``) are u12 Q4.8 registers. Each triplet
then does exactly one of these:

- If ``D <= 0``, the third atom lies outside the screening region and adds nothing.
- If ``P <= 0``, the pair is fully screened and its zero flag is set.
- If ``P >= Q``, the third atom does not screen and adds nothing.
- Otherwise ``x = P / Q`` lies in (0, 1), and

  .. code-block:: text

     u = max(LOG2(Q) - LOG2(P), 0)            u18 Q6.12, u = -log2 x
     if u >= 16*4096:  zero flag
     else:
       gi = u >> 10                            0..63
       gf = u & 1023
       g  = GV[gi] + RNE((GV[gi+1] - GV[gi]) * gf, 10)
       sum = min(sum + g, 2^20 - 1)            u20 Q8.12

``g`` is ``-log2 f_c(x)`` with ``f_c(x) = (1 - (1 - x)^4)^2``, interpolated over
64 intervals of a quarter in ``u``.

``LOG2`` of a positive integer ``y`` below ``2^47``:

.. code-block:: text

   p  = position of the leading one of y      0..46
   z  = y << (46 - p)                          leading one at bit 46
   li = z[45:41]                               0..31
   lf = z[40:31]                               10 bits
   LOG2(y) = 4096*p + LV[li] + RNE((LV[li+1] - LV[li]) * lf, 10)

The pair's factor, once its last triplet has been screened:

.. code-block:: text

   if no third atoms:             S = 2^23
   elif zero flag or sum >= 24*4096: S = 0
   else:
     n  = sum >> 12
     f  = sum & 4095
     ei = f >> 7                               0..31
     ef = f & 127
     m  = EV[ei] - RNE((EV[ei] - EV[ei+1]) * ef, 7)
     S  = RNE(m, n)                            u24 Q1.23

The three constant tables are fixed in the design:

.. code-block:: text

   GV[k] = round(4096 * -2*log2(1 - (1 - 2^(-k/4))^4))   k = 0..64
   LV[k] = round(4096 * log2(1 + k/32))                  k = 0..32
   EV[k] = round(2^23 * 2^(-k/32))                       k = 0..32

``round`` here is to nearest with ties away from zero, evaluated in double
precision by the table generator, whose output is committed with the model and
the RTL.

Per-atom unit
~~~~~~~~~~~~~

For each home atom ``i`` from 0 to 127 in order:

.. code-block:: text

   rho_k  = 0 if atom i was not written in this step's density pass
   r16_k  = SAT_s24(RNE(rho_k, 4))             s24 Q8.16
   w_k    = WEIGHT[class(k)]                   s16 Q4.12
   v_k    = RNE(w_k * r16_k, 12)
   rb     = sum over k of RNE(v_k * r16_k, 16) exact
   rb2    = min(max(rb, 0), 2^32 - 1)          u32 Q16.16, background density squared
   rbc    = min(rb2, 2^22 - 1)
   ni     = rbc[21:15]                         embedding row, 0..127
   nf     = rbc[14:0]
   Fv, Fs = embedding row ni                   bits 31:0 and 63:32, s32 each
   E      = WRAP_s32(Fv + RNE(Fs * nf, 15))    embedding energy
   a_k    = SAT_s24(-RNE(Fs * v_k, 20))        force coefficient

The weights carry the channel weights ``t_l`` of the potential together with
each word's multiplicity in the squared norm and the trace corrections, so that
``rb`` is ``rho0^2 + t1 rho1^2 + t2 rho2^2 + t3 rho3^2``. Because the embedding
table is taken over ``rb2`` in intervals of one half, no square root is needed
here either. ``a_k`` is ``-2 F'(rb2) w_k rho_k`` in the units of the table. It
is the derivative of the atom energy by density word ``k``, with the sign of a
force.

The atom unit writes ``a_k``, sign-extended to 32 bits, over ``rho_k`` in the
density banks, and the derivative bank gets ``{Fs, E}`` at address ``{i, 0}``
and ``{32'b0, rb2}`` at address ``{i, 1}`` (low half first).

Force pass
~~~~~~~~~~

Each force-pass pair uses the coefficients ``a_k`` (s24) of its home atom, read
from the density banks, with the same front end, table row and monomials as in
the density pass. The force on the neighbor j is the gradient of the home
atom's energy by the displacement, with the screening factor held constant:
``f = S * sum_k a_k * d(h_l(k) m_k)/de``.

.. code-block:: text

   pa_0  = a_0
   pa_k  = RNE(a_k * m_k, 15)                  k = 1..23
   P_l   = SAT_s24(sum of pa_k with l(k) = l)
   Gs    = SAT_s32(sum over l of RNE(s_l * P_l, 20))
   A_c   = RNE(Gs * e_c, 7)                    radial part, c = x, y, z

The angular part, with ``a[name]`` the coefficient of the word of that name:

.. code-block:: text

   Q1_c = a[rho1 c]

   Q2_x = 2*RNE(a[xx]*e_x,15) + RNE(a[xy]*e_y,15) + RNE(a[xz]*e_z,15) + 2*RNE(a[t2]*e_x,15)
   Q2_y = 2*RNE(a[yy]*e_y,15) + RNE(a[xy]*e_x,15) + RNE(a[yz]*e_z,15) + 2*RNE(a[t2]*e_y,15)
   Q2_z = 2*RNE(a[zz]*e_z,15) + RNE(a[xz]*e_x,15) + RNE(a[yz]*e_y,15) + 2*RNE(a[t2]*e_z,15)

   T3   = SAT_s24(RNE(a[t3x]*e_x,15) + RNE(a[t3y]*e_y,15) + RNE(a[t3z]*e_z,15))

   Q3_x = 3*RNE(a[xxx]*q_xx,15) + 2*RNE(a[xxy]*q_xy,15) + 2*RNE(a[xxz]*q_xz,15)
        +   RNE(a[xyy]*q_yy,15) +   RNE(a[xzz]*q_zz,15) +   RNE(a[xyz]*q_yz,15)
        + 2*RNE(T3*e_x,15) + RNE(a[t3x]*t2,15)
   Q3_y = 3*RNE(a[yyy]*q_yy,15) +   RNE(a[xxy]*q_xx,15) + 2*RNE(a[xyy]*q_xy,15)
        + 2*RNE(a[yyz]*q_yz,15) +   RNE(a[yzz]*q_zz,15) +   RNE(a[xyz]*q_xz,15)
        + 2*RNE(T3*e_y,15) + RNE(a[t3y]*t2,15)
   Q3_z = 3*RNE(a[zzz]*q_zz,15) +   RNE(a[xxz]*q_xx,15) +   RNE(a[yyz]*q_yy,15)
        + 2*RNE(a[xzz]*q_xz,15) + 2*RNE(a[yzz]*q_yz,15) +   RNE(a[xyz]*q_xy,15)
        + 2*RNE(T3*e_z,15) + RNE(a[t3z]*t2,15)

   B_c  = sum over l = 1..3 of RNE(h_l * SAT_s24(Ql_c), 20)
   V_c  = WRAP_s40(A_c + B_c)
   f_c  = WRAP_s40(RNE(S * V_c, 23))           force on j

The force bank adds ``f`` to the record of atom j and ``-f`` to that of home
atom i. The opposite forces of all pairs of one home atom, over all lanes, are
summed and added to atom i once. All force sums wrap at 40 bits.


Sequencing
----------

Phases
~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - entered by
     - takes
   * - IDLE
     - core reset
     - command beats. Atom-phase and drain commands are taken, discarded and
       counted in ``COUNT_DISCARD``. Pair beats are discarded, and triplet
       beats wait.
   * - DENSITY
     - step start
     - density pairs of the current step, their triplets, and the atom-phase command
   * - ATOM
     - atom-phase command, once every density pair is committed and through the back end, the lane's last set is closed by the flush and the last atom is committed. At L = 1 a waiting command is taken at most 32 cycles after the pass's last commit or after its own first cycle at the port, whichever is later.
     - nothing: ``pair_ready`` stays low until the per-atom unit has finished
   * - FORCE
     - end of the atom phase
     - force pairs of the current step, their triplets, and the drain command
   * - DRAIN
     - drain command, once every pair force and every home sum of the pass has been written into the force bank. At L = 1 a waiting command is taken at most 36 cycles after the pass's last commit or after its own first cycle at the port, whichever is later.
     - nothing until the 256th force beat has been accepted at the east port
   * - DONE
     - end of the drain
     - step start; pair beats are discarded, triplet beats wait

Home atoms arrive in ascending order within a pass, and all pairs of one home
atom are consecutive. A command beat is taken only in a phase that lists it.
In any other phase it waits at the head of the pair stream with ``pair_ready``
low. A command that comes early is therefore held, and it is not lost or
reordered. ``trip_ready`` keeps following the acceptance rule while a command
waits. A step start waits in all phases except IDLE and DONE. In particular, a
step start that follows a drain is taken only after the last force beat of the
drain has been accepted, so that no undelivered force is cleared. A step start
that waits behind a drain is taken three cycles after the 256th force beat is
accepted.

Step start sets the current step number, clears the written-atom bitmap and the
force-valid bitmap (all 256 force records read as zero), and enters DENSITY.

A pair beat is discarded (taken and counted in ``COUNT_DISCARD``) when its step
differs from the current step or its pass from the current phase. A triplet beat
is taken only while a pair is in screening. It is discarded when its step
differs from the current step or its tag from the tag of the pair in screening.
Triplets that arrive while no pair is in screening wait with ``trip_ready`` low.

Atom phase
~~~~~~~~~~

The per-atom unit processes atoms 0 to 127 in order, each in a fixed number of
cycles. The atom phase lasts ``ATOM_PHASE_CYCLES`` (stated in `Latency and
throughput`_) from the cycle the command is taken to the first cycle in which a
force pair can be taken.

Host hold
~~~~~~~~~

Setting ``CTRL.hold`` makes the tile stop before its next step start. The step
start then waits at the head of the pair stream and ``STATUS.held`` is set.
Table writes, configuration writes and memory reads are accepted only while
``STATUS.held`` is 1, and get an ERROR response otherwise, with no effect.
Clearing ``CTRL.hold`` lets the step start through.


Latency and throughput
----------------------

The latency of a pair counts from the cycle in which it is committed. That is
the cycle in which its last triplet is accepted at the west port, or its pair
beat for a pair without third atoms. In the density pass the latency ends in
the cycle in which the lane accumulator takes the last density words of the
pair. In the force pass it ends in the cycle in which the force of the pair on
j is written into the force bank. The limits are 24 and 28 cycles.

Pair k of a pass goes to lane ``k mod L``. L lanes take L pairs every four
cycles, in the force pass at L = 1 when home atoms have about three pairs or
more (MEAM tile design review, DR-20). There, atoms of one pair run at one
pair every 8 cycles and atoms of two at about 80% of the rate. With enough
triplets, the screening unit takes one triplet per cycle.
A lane starts pairs ahead of their triplets and keeps their results until the
factors arrive, so the pass runs at the lane's rate as long as the triplets
keep up on average.

The per-atom unit spends 87 cycles on each atom. It starts two cycles after
the atom-phase command is taken and runs for 128 x 87 + 2 cycles. FORCE
follows a cycle after it finishes, and ``pair_ready`` can rise a cycle later.
``ATOM_PHASE_CYCLES`` is therefore 128 x 87 + 6 = 11,142 cycles from the cycle
in which the command is taken, and a force pair that waits at the port through
the atom phase is taken 11,142 cycles after the command.

Acceptance rule
~~~~~~~~~~~~~~~

Because ``pair_ready`` and ``trip_ready`` are registers, the rule below gives
what each of them computes in cycle t - 1 for cycle t. It uses the state of
cycle t, which cycle t - 1 fixes (the starts, fetches, commits and beats taken in
t - 1), and the beats at the ports in cycle t - 1. A beat that first shows up
at a port in cycle t is not seen. The tile takes a beat in every cycle the rule
allows and in no other. The terms are per lane.

- Start. A lane starts its next pair, in stream order, in a cycle of its
  frame slot (``frame == n``) when the pair beat was taken at least one cycle
  before, in the force pass the pair's coefficient rows have landed, and fewer
  than four result entries of earlier pairs will be in use 12 cycles later. A
  pair uses an entry from 12 cycles after its start until its last back-end
  cycle, and a pair that is not yet committed counts as using its entry for
  good. The entry is chosen at the start. A pair need not be committed to
  start.
- Coefficient buffers (force pass). Each of the two buffers holds the rows of
  one home atom. One fetch runs at a time. A fetch takes five cycles from its
  start until the rows have landed, and the next fetch starts no earlier than
  five cycles after it. The fetch for a pair beat starts in the beat's first
  cycle at the port, or later while a fetch runs or no buffer is free.
  A fetch takes an empty buffer, else the buffer that is not the newest
  unless that buffer is in use, else the newest. A buffer is in use from a
  start that uses it to the seventh cycle after that start, and while a taken
  pair that has not started, or a beat that has waited a cycle at the port,
  needs its atom. A beat in its first cycle at the port does not keep a
  buffer in use. Its first new row is therefore in place 12 cycles after the
  last start that used it, after the lane's last read of the buffer at offset
  11. A pair beat with triplets is taken without a buffer. Its pair is in
  screening in cycle t only when it started before t, or when it was taken
  before t and a buffer held its atom before t. A buffer holds an atom from
  the cycle after its fetch starts.
- Prefetch (force pass). When no pair needs a fetch, the buffer that is not
  the newest fetches the atom after the newest buffer's atom (atom 0 when
  both are empty), whether or not a pair has used the atom it holds. The
  buffers therefore step through the atoms, up to atom 127, while the lane is
  idle. At the start of the force pass atom 0 is fetched in the pass's first
  cycle and atom 1 five cycles later, unless a pair needs another atom first.
- Back end. The lane applies the factors in the order the pairs are committed,
  one pair every ``B`` cycles (``B`` = 3 in the density pass, 2 in the force
  pass). The first back-end cycle of pair k is
  ``X_k = max(s_k + R, f_k, X_prev + B)``, with ``s_k`` its start, ``f_k``
  the arrival of its factor at ``c_k + 14`` (``c_k`` its commit cycle, and
  ``c_k + 15`` in the case given under pairs without triplets), ``R`` = 14
  (density) or 17 (force) and ``X_prev`` the first back-end cycle of the pair
  committed before it in the lane. ``R`` is the first cycle after the front
  end has written every entry item that the back end reads (MEAM tile units,
  section Pair life in the lane). The last density words are added at
  ``X_k + 4`` and the force is written into the bank at ``X_k + 6``.
- Commit. A pair may be committed in cycle t only if ``X_k <= t + 20``
  (density) or ``X_k <= t + 22`` (force). A pair that has not started may be
  committed only as its lane's next pair to start, when the start rule lets
  it start in the lane's first slot after t, and ``s_k`` is that slot. The
  start logic and this check use the same terms. A pair that starts in
  cycle t counts as started in the checks of cycle t, with ``s_k = t``.
- Triplets. ``trip_ready`` is high in cycle t when a pair is in screening and
  either the triplet at the port waited in cycle t - 1 without its last flag,
  or the pair could be committed in cycle t and cycle t - 1 did not commit
  both a pair in screening and a pair without triplets. A triplet without the
  last flag is therefore taken at most one cycle after it is offered, and a
  last triplet at most three cycles after it is offered while its pair is in
  screening.
- Pairs with triplets. In a pass, ``pair_ready`` is high only for a beat that
  has waited one cycle at the port, and then when fewer than four pair beats
  with triplets are taken and not yet in screening.
- Pairs without triplets. Such a pair beat, once it has waited one cycle, is
  taken in cycle t when it could be committed in cycle t, every earlier pair
  of its lane has started, and every earlier pair of the pass that is not yet
  committed belongs to the same home atom. Its factor is 1. The beat is
  judged before the triplet of cycle t is known. While a triplet that may be
  the last can be taken in t (``trip_ready`` is high and the triplet at the
  port did not wait in t - 1 without the last flag), the pair must also fit
  behind the pair in screening committed in t, with its own factor at
  ``c_k + 15``, and the start rule still counts the entry of the pair in
  screening as in use. When both are committed in t, the pair in screening
  comes first and the factor of the pair without triplets reaches the lane at
  ``c_k + 15``. A pair without triplets may be applied before earlier pairs
  of its atom, which sum into the same density set and home sum, so the
  results do not change.
- Discarded beats. A pair beat that is discarded (step or pass, or kind 2 or
  3) is taken once it has waited one cycle, whatever the lane terms.

``pair_ready`` is also low while a command waits at the head of the pair
stream and in the two cycles after a command is taken. ``trip_ready`` does not
depend on a waiting command, and the pairs taken before the command therefore
still take their triplets. ``trip_ready`` is low in reset and outside a pass.
Because it is also low while no pair is in screening, a triplet that waits
then cannot hold back a pair without triplets.

In IDLE ``pair_ready`` is high while no beat waits and ``CTRL.hold`` is 0, so
a beat is taken in its first cycle at the port. Otherwise, in IDLE and DONE, a
beat is taken after one waiting cycle, except a step start while
``CTRL.hold`` is 1 and, in DONE, the atom-phase and drain commands, which
wait.

With the lane idle, a pair without triplets is taken one cycle after it is
offered in the density pass and one to eight cycles after in the force pass,
because its fetch may wait up to four cycles for a prefetch in flight. In the
force pass no buffer may hold its atom yet. Its coefficient rows land five
cycles after its fetch starts, and the pair may be committed only when they
land by the next slot of the lane. In the schedule model a last triplet waits
at most 3 cycles on the workload case and in the burst sequences while its
pair is in screening.

The schedule model (``model/schedule.py``, design "ahead, back end 3 and 2,
4 entries, next slot") plays this rule cycle by cycle, with the ready outputs
formed a cycle ahead. On the workload case it predicts 99.45% in the lowest
pass over the four frame phases.


Size and lane count
-------------------

L is set from the first synthesis. The figures are in the runs table.
