MEAM tile interface
===================

``meam_tile`` takes the pair and triplet streams on its west edge, sends
forces east, and is loaded and controlled through an AHB-Lite slave on its
north edge. Beat layouts and arithmetic are given in MEAM tile specification,
sections Beats and Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 889 ps
   * - ``clk_fab``
     - in
     - 1
     -
     - south
     - fabric clock (AHB HCLK), 2 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, asynchronous
   * - ``rst_fab_n``
     - in
     - 1
     - clk_fab
     - south
     - AHB HRESETn, active low, released in step with clk_fab
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in scan test: both resets come straight from their pins
   * - ``scan_in[3:0]``
     - in
     - 4
     -
     - south
     - scan chain inputs; chains 0 to 2 on clk_core, chain 3 on clk_fab
   * - ``scan_out[3:0]``
     - out
     - 4
     -
     - south
     - scan chain outputs, tied low in the RTL
   * - ``pair_valid``
     - in
     - 1
     - clk_core
     - west
     - pair stream valid
   * - ``pair_ready``
     - out
     - 1
     - clk_core
     - west
     - pair stream ready, from a register and closed by the core reset
   * - ``pair_data[127:0]``
     - in
     - 128
     - clk_core
     - west
     - pair or command beat
   * - ``trip_valid``
     - in
     - 1
     - clk_core
     - west
     - triplet stream valid
   * - ``trip_ready``
     - out
     - 1
     - clk_core
     - west
     - triplet stream ready, from a register and closed by the core reset
   * - ``trip_data[127:0]``
     - in
     - 128
     - clk_core
     - west
     - triplet beat
   * - ``force_valid``
     - out
     - 1
     - clk_core
     - east
     - force stream valid, from a register
   * - ``force_ready``
     - in
     - 1
     - clk_core
     - east
     - force stream ready from the ring
   * - ``force_data[127:0]``
     - out
     - 128
     - clk_core
     - east
     - force beat, from registers
   * - ``ahb_hsel``
     - in
     - 1
     - clk_fab
     - north
     - HSEL
   * - ``ahb_haddr[15:0]``
     - in
     - 16
     - clk_fab
     - north
     - HADDR, byte address inside the tile's 64 KB window
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - clk_fab
     - north
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - clk_fab
     - north
     - HWRITE
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - clk_fab
     - north
     - HSIZE; only 32-bit transfers (2) are accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - clk_fab
     - north
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - clk_fab
     - north
     - HREADY of the bus
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - clk_fab
     - north
     - HRDATA
   * - ``ahb_hreadyout``
     - out
     - 1
     - clk_fab
     - north
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - clk_fab
     - north
     - HRESP, 1 for ERROR

Streams use valid/ready, and a beat moves in a cycle in which both are high.
A source may raise valid at any time and must hold the beat until it moves. The
tile's ready outputs and the force output come straight from registers. In a
pass, the cycles in which ``pair_ready`` and ``trip_ready`` are high follow the
acceptance rule of the MEAM tile specification, section Latency and
throughput, which also bounds how long the tile holds an offered beat.

AHB-Lite slave
--------------

The slave takes NONSEQ and SEQ transfers with ``ahb_hsel`` and ``ahb_hready``
high. IDLE and BUSY get a zero-wait OKAY. Every transfer that is taken is
carried to the core clock by a four-phase request/acknowledge handshake, so it
completes with ``ahb_hreadyout`` low for 5 to 13 clk_fab cycles, as in the
table below. An ERROR takes the usual two cycles, with ``ahb_hreadyout`` low in
the first. Outside its data phases the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` OKAY.

The number of cycles with ``ahb_hreadyout`` low is set by the following.

- The request passes two clk_core flops and the acknowledge two clk_fab flops.
  Where the clk_core edges fall between the clk_fab edges changes from one
  transfer to the next (by about 1 ps every 8 ns at the specified periods), and
  moves a count by up to one cycle.
- The addressed unit answers in a fixed number of clk_core cycles, except the
  radial table. Its host accesses wait for slot 3 of the four-cycle frame, and
  a write waits for it twice, once to read the row and once to write it back.
- The slave registers each transfer before its request starts. A read starts
  its request at the edge after its address phase, and a write at the edge
  after its data phase, one cycle later than a read.
- A transfer taken in the cycle in which the previous one completes starts its
  request only after the previous handshake has returned to idle. This adds 1
  or 2 cycles to a read and up to 1 to a write, for errors from the core as
  for OKAY transfers, and gives the upper end of each range.

.. list-table::
   :header-rows: 1

   * - address space
     - read
     - write
   * - registers
     - 5 to 8
     - 6 to 8
   * - radial table
     - 8 to 12
     - 10 to 13
   * - embedding table
     - 8 to 10
     - 9 to 10
   * - derivative bank, density banks
     - 8 to 10
     - ERROR, 1
   * - ERROR from the core (a held access while ``STATUS.held`` is 0)
     - 6 to 9
     - 7 to 9
   * - ERROR from the slave (HSIZE, alignment, unmapped, read-only)
     - 1
     - 1

The counts are clk_fab cycles at clk_core 889 ps and clk_fab 2 ns, for
transfers that meet no reset, and include the first cycle of an ERROR. A pass
never lengthens a memory-window transfer. While a pass or the atom phase runs,
``STATUS.held`` is 0. The transfer then gets ERROR from the core without
reaching the memory, and the lane reads, commit writes and coefficient fetches
that share the memory ports cannot meet a host access. The counts were measured with
the main testbench over 80 seeds of its ``ahb`` run and four seeds of each
other run. Those runs reached both ends of every OKAY range. For ERROR from
the core they reached 6 and 7 cycles for reads and 7 and 8 for writes, and the
upper end of 9 follows from the added cycles above. The testbench holds every
transfer to the largest OKAY count of its address space, whatever the
response (registers 8, radial table 13, embedding table and banks 10,
unmapped addresses 1), so it allows a register write that gets ERROR from the
core 8 cycles, not the 9 of the table (MEAM tile verification, section
Testbench).

A transfer gets ERROR, with no effect, when

- its HSIZE is not 2 (32 bits) or its address is not word-aligned,
- its address is not mapped, or it writes a read-only location,
- it writes a table or a configuration register, or reads a memory window,
  while ``STATUS.held`` is 0,
- the core side is in reset when the transfer is taken, or goes into reset
  before it completes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``CTRL``
     - rw
     - bit 0 ``hold``
   * - 0x0004
     - ``STATUS``
     - ro
     - bit 0 ``held``, bit 1 ``abort`` (sticky), bits 4:2 ``phase`` (0 IDLE, 1 DENSITY, 2 ATOM, 3 FORCE, 4 DRAIN, 5 DONE), bits 11:8 ``step``
   * - 0x0008
     - ``STATUS_CLEAR``
     - wo, reads as 0
     - write 1 to bit 1 to clear ``abort``
   * - 0x0010
     - ``CMIN``
     - rw, held
     - bits 11:0, Cmin in Q4.8
   * - 0x0014
     - ``CRANGE``
     - rw, held
     - bits 11:0, Cmax - Cmin in Q4.8
   * - 0x0020 + 4w
     - ``WEIGHT0`` to ``WEIGHT8``
     - rw, held
     - bits 15:0, s16 Q4.12 weight of class w
   * - 0x0080
     - ``COUNT_PAIRS``
     - ro
     - pair beats taken into a pass
   * - 0x0084
     - ``COUNT_TRIPLETS``
     - ro
     - triplet beats taken into screening
   * - 0x0088
     - ``COUNT_DISCARD``
     - ro
     - beats discarded, of either stream
   * - 0x008C
     - ``COUNT_STEPS``
     - ro
     - step starts taken
   * - 0x0090
     - ``COUNT_FORCES``
     - ro
     - force beats accepted at the east port

Bits not listed read as 0. Counters are 32 bits, wrap, and clear on a core
reset. Configuration registers clear to zero on a core reset. ``CTRL.hold``
clears on a core reset.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - memory
     - access
     - word
   * - 0x1000 + 32n + 4w
     - radial table row n (0..63), word w (0..7)
     - rw, held
     - bits 32w+31:32w of the row
   * - 0x2000 + 8n + 4w
     - embedding table row n (0..127), word w (0..1)
     - rw, held
     - w = 0 value Fv, w = 1 slope Fs
   * - 0x3000 + 8n + 4w
     - derivative bank address n (0..255), word w (0..1)
     - ro, held
     -
   * - 0x4000 + 0x1000b + 16n + 4w
     - density bank b (0..2), address n (0..255), word w (0..3)
     - ro, held
     - density word or force coefficient k = 8b + 4(n mod 2) + w of atom n/2

A table write changes one 32-bit word of the row and leaves the others.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 8 clk_core cycles
     - aborts the step: pipelines, banks' control and counters clear, ``STATUS.step`` clears to 0, phase IDLE, ``STATUS.abort`` set; SRAM contents survive
   * - ``rst_fab_n``
     - 4 clk_fab cycles
     - AHB slave and the fabric side of the crossings return to idle; a transfer in progress is dropped

A reset of one domain leaves the other running. While the core is in reset the
streams hold their ready outputs low and ``force_valid`` is low, and AHB
transfers get ERROR. The first transfer after ``rst_fab_n`` rises is taken
normally.


Collisions and ordering
-----------------------

Requests meet on one address or resource in the cases below. Each row gives
the outcome, or states that the order is free. A request that waits does so
with the ready output of its stream low, or with ``ahb_hreadyout`` low, and is
never lost or reordered within its stream.

Force bank
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - Pairs in flight add to the same neighbor j: consecutive pairs in one
       lane, pairs in different lanes, or two lanes in the same cycle.
     - Every force is added once. The bank compares addresses and forwards
       the pending sum, so the record ends with the exact sum, wrapped at 40
       bits. The order is free.
   * - A home atom's summed opposite force arrives while pair forces on the
       same atom, as a neighbor j of earlier pairs, are still in flight.
     - As above. The record holds the exact sum of all of them, in any order.
   * - Several lanes close the same home atom and each adds its own sum.
     - Each sum is added once. The order is free.
   * - The drain command arrives while pair forces or home sums are in flight.
     - The command waits at the head of the pair stream until every pair
       force and every home sum of the pass is in the bank.
   * - A step start follows a drain that ``force_ready`` holds back.
     - The step start waits until the 256th force beat has been accepted. No
       record is cleared before it has left.
   * - A step start is taken.
     - The force-valid bitmap clears, and every record reads as zero until
       its first update in the new step.

Density banks and atom phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A pair beat of the next home atom arrives while the previous atom's
       commit is pending.
     - The beat is taken. Its lane closes the previous atom's set and opens
       its second set, and the commit writes the previous atom once no lane
       can still add to it. If a lane would need a third set, ``pair_ready``
       falls until the commit takes a closed set. Densities are exact.
   * - The pairs of one home atom are spread over the lanes.
     - The commit adds the closed sets of every lane for that atom, zero from
       a lane without one, and writes the atom once.
   * - The atom-phase command arrives while the last density atom's commit
       is pending.
     - The command waits at the head of the pair stream until every density
       pair has reached its accumulator, the lanes have closed their sets and
       the last atom is written. The per-atom unit reads committed values only.
   * - A pair of a home atom follows pairs of a higher home atom in the same
       pass.
     - Not allowed. The stream must be sorted by home atom, and that atom's
       densities are not defined.
   * - Coefficient fetches of the force pass and the per-atom unit's writes.
     - They cannot meet. The force pass starts only when the per-atom unit
       has finished.

Streams and commands
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A command beat arrives before the pipeline has drained, or in a phase
       that does not take it.
     - It waits at the head of the pair stream with ``pair_ready`` low, and
       the beats behind it wait too. It is never lost or reordered.
       ``trip_ready`` keeps following the acceptance rule, so the pairs taken
       before the command, up to the last pair of the pass, take their
       triplets.
   * - Triplets arrive before their pair beat, or while no pair is in
       screening, in any phase (IDLE and DONE included).
     - They wait with ``trip_ready`` low. Discarding them instead would lose
       a valid triplet that runs ahead of its pair beat and hang the pass.
       A waiting triplet, with or without the last flag, does not hold back a
       pair without triplets.
   * - A triplet's step or tag differs from that of the pair in screening.
     - The triplet is discarded and counted in ``COUNT_DISCARD``.
   * - A pair beat's step differs from the current step, or its pass from the
       current phase.
     - The beat is discarded and counted in ``COUNT_DISCARD``. It is taken
       after one waiting cycle at the port, whatever the state of the lane.
   * - A pair beat and a triplet beat are discarded in the same cycle.
     - Both are counted.
   * - A pair without third atoms arrives while another pair is in
       screening, or while a pair of its lane waits to start.
     - It is taken as soon as the acceptance rule of the specification
       allows: it must meet its latency limit and start in its lane's next
       slot, every earlier pair of its lane must have started, and every
       earlier pair still waiting for triplets must belong to the same home
       atom. If a last triplet may be taken in the same cycle, the pair must
       also meet its limit behind the pair in screening. When both are taken in one
       cycle, the pair in screening is committed first, the pair's factor
       comes one cycle later and no last triplet is taken in the next cycle.
       Its result may be added before those of the earlier pairs of its atom,
       which does not change the sums.
   * - Triplets arrive for a pair that is already complete (stale triplets).
     - They carry a tag other than that of the pair in screening, so they are
       discarded and counted in ``COUNT_DISCARD``, as above.
   * - A core reset while started pairs hold results in the lane's entries.
     - The results are dropped and nothing of them is written. The step is
       aborted as for any core reset, and the first step start after it finds
       every entry free.
   * - ``force_ready`` is low during the force pass.
     - The force pass writes into the force bank only, so the lanes and both
       ready outputs are not affected. Only the drain waits.
   * - Stale beats remain in the sources after a core reset.
     - Pair beats are discarded in IDLE. Triplets wait until a pair is in
       screening, and stale ones are then discarded by step or tag. All are
       counted. This holds when the first step start after
       the reset carries a step number other than the aborted step's.
   * - ``CTRL.hold`` reaches the core side in the cycle in which a step start
       would be taken.
     - The order is free. Either the step start waits, or the step runs and
       the tile holds before the following one. ``STATUS.held`` tells the host
       which.
   * - ``CTRL.hold`` is set during a step.
     - The step runs to its end. ``STATUS.held`` rises in DONE.
   * - ``CTRL.hold`` is 1 in IDLE or DONE with no step start waiting.
     - ``STATUS.held`` is 1, so the host can load tables before the first step.

Host accesses
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A table write, a configuration write or a memory read while
       ``STATUS.held`` is 0.
     - ERROR, with no effect.
   * - The same accesses while ``STATUS.held`` is 1.
     - Carried out. No pass and no atom phase runs while the tile is held, so
       they never meet lane reads, commit writes, per-atom accesses or force
       updates. Radial-table accesses use slot 3 of the frame.
   * - Register reads, and writes of ``CTRL`` and ``STATUS_CLEAR``.
     - Carried out at any time, held or not.
   * - Two AHB transfers back to back.
     - The second is taken only when the first completes, and its crossing
       starts after the first's handshake has ended. Effects follow bus order,
       so a read after a write of the same word returns the new value.
   * - Two table writes to different words of one radial-table row.
     - Each is a read, modify and write of the row, in bus order. The row
       ends with both words.
   * - A counter is read while beats are counted.
     - The value is that of one clk_core cycle. A beat that moves in that cycle
       may or may not be included.
   * - ``CTRL.hold`` is cleared and a table write follows.
     - The write gets ERROR, because it is carried out after the hold write
       has taken effect.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - during the reset
     - after the release
   * - ``rst_core_n`` alone, at least 8 clk_core cycles
     - The step is aborted. Pipelines, counters, configuration registers and
       ``CTRL.hold`` clear, ``STATUS.step`` clears to 0, the phase is IDLE and
       ``STATUS.abort`` is set. SRAM contents are kept. ``pair_ready`` and
       ``trip_ready`` are low from the second clk_core edge after
       ``rst_core_n`` falls, so no beat moves at the third, at which the
       dispatch takes its reset. ``force_valid`` is low from the fourth edge,
       at which the output stage takes its reset, even in the middle of a
       drain, so the ring may see fewer than 256 force beats. In scan test the
       ready outputs are low as soon as ``rst_core_n`` falls and
       ``force_valid`` from the second edge. An AHB transfer
       taken while the core is in reset, or cut by the reset, gets ERROR. A
       write that the core side carried out before the reset may still have
       changed its word.
     - ``pair_ready`` rises within four clk_core cycles after
       ``rst_core_n`` rises. The tile takes command beats and discards pair
       beats until a step start. Triplets wait for a pair in screening, so
       ``trip_ready`` stays low until then. An AHB transfer taken in the first
       five clk_fab cycles after ``rst_core_n`` rises may get ERROR, with no
       effect. Later transfers complete normally.
   * - ``rst_fab_n`` alone, at least 4 clk_fab cycles
     - The AHB slave and the fabric side of the crossing return to idle, with
       ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. A transfer in progress
       gets no response. The core side keeps running, and the streams and the
       step go on. A write whose request had reached the core side is carried
       out, and one whose request had not is dropped. No other word changes.
       A request starts only from registers that captured its transfer at an
       earlier edge, and only while the pin is high, so it carries its own
       transfer's address, direction and data even where the master's
       outputs change as the pin falls.
     - A transfer in the first cycle after ``rst_fab_n`` rises is taken
       normally. Its crossing starts once the crossing is idle, so
       ``ahb_hreadyout`` may stay low a few cycles longer than usual.
   * - both together, each at least its own length
     - As for the core reset on the core side, and the fabric reset on the
       fabric side. No transfer survives.
     - As after the core reset alone. A transfer taken in the first five
       clk_fab cycles after ``rst_core_n`` rises may get ERROR, with no
       effect, and later transfers complete normally.

The minimum lengths cover every clock edge, pipeline and handshake that each
reset must clear.

- For ``rst_core_n``, two cycles pass through ``reset_sync``, one more sets
  every root-gate enable to 1, and one clock edge then resets every flop, gated
  or not. The rest covers the crossing's return to idle, which takes the
  two-flop synchronizer's two cycles and one more edge. A transfer cut by the
  reset is answered with ERROR and never carried out after the release. Eight
  clk_core cycles (7.1 ns) also span at least three clk_fab edges, so the
  fabric side sees the reset whatever the phase of the clocks.
- For ``rst_fab_n``, two clk_fab edges bring the synchronized copy low, and
  the third resets every fabric flop, since the fabric side has no root gate. The fabric side's request returns to idle with
  the reset, and the core side sees it within two clk_core cycles, well inside
  the reset. A late acknowledge of a cut transfer is never taken for a new
  transfer.
