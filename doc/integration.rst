MEAM tile integration notes
===========================

``meam_tile`` is one hard block, placed 32 times on the die, one per
interaction tile. Its neighbor-list engine abuts it on the west, the
force-reduction ring is reached on the east, the fabric's AHB-Lite bus on the
north, and clocks, resets and scan on the south. The block routes signals on
M1 to M7 and brings its supplies out as M7 straps, so M8 and M9 above it
belong to the chip. The outline is a rectangle 1.5 times as wide as high, about
208 x 138.5 um at the planning estimate, and it is frozen at RTL freeze. The
LEF view gives the exact figure.


Edges and pin groups
--------------------

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - ports
     - pins
     - layer
     - clock
   * - west
     - pair stream
     - ``pair_valid``, ``pair_ready``, ``pair_data[127:0]``
     - 130
     - M4
     - clk_core
   * - west
     - triplet stream
     - ``trip_valid``, ``trip_ready``, ``trip_data[127:0]``
     - 130
     - M4
     - clk_core
   * - east
     - force output
     - ``force_valid``, ``force_ready``, ``force_data[127:0]``
     - 130
     - M4
     - clk_core
   * - north
     - host
     - ``ahb_*``
     - 90
     - M5
     - clk_fab
   * - south
     - clocks and resets
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - 4
     - M5
     -
   * - south
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
     - M5
     -

The west pins are grouped by stream and centred on the stream registers, the
east pins on the output stage, and the north pins lie in the western part of
the edge. The clock pins are at mid-south, next to the clock root. The LEF view
gives every pin position.


Port timing
-----------

Every budget is measured from the edge of the clock at the tile's own clock
pin. Every output of the tile comes from a register next to its pin, and every
input goes to a register next to its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - left for the tile
     - assumes of the other side
   * - pair and triplet streams
     - clk_core, 889 ps
     - 355 ps
     - 355 ps
     - 507 ps
     - The abutting neighbor launches its valid and data from registers within
       355 ps, and needs at most 355 ps from the tile's ready pin to its capture
       register.
   * - force output
     - clk_core, 889 ps
     - 445 ps
     - 445 ps
     - 417 ps
     - The ring's share covers the wire to the ring, a repeater if needed, and
       its capture register, and its ready leaves a register within 445 ps.
   * - host
     - clk_fab, 2.0 ns
     - 900 ps
     - 900 ps
     - 1,040 ps
     - The fabric's bus, decoder and multiplexer fit 900 ps each way.

The share left for the tile is the period less the external delay and the
setup uncertainty (27 ps on clk_core, 60 ps on clk_fab). The tile also carries
5% OCV on its own paths. ``rst_fab_n`` is timed as an AHB input with the host
group. ``rst_core_n`` is asynchronous and needs no timing from the chip. The budgets assume that
the chip's clock tree keeps the skew between the tile's ``clk_core`` pin and the
neighbor's small, and any skew between them comes out of the neighbor's share.

.. list-table:: Drivers and loads assumed at the pins
   :header-rows: 1

   * - ports
     - driver or load
   * - every input except the clocks
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``clk_core``, ``clk_fab``
     - driven by ``BUFx4_ASAP7_75t_R``
   * - west outputs
     - 3 fF
   * - east outputs
     - 10 fF, a wire toward the ring
   * - north outputs
     - 5 fF
   * - ``scan_out[3:0]``
     - 5 fF, timed in shift mode only

The 10 fF on the east outputs stands for a short wire. A longer route to the
ring needs a repeater or a pipeline register on the chip, and the ring's share
of 445 ps must cover it.


Clocks
------

``clk_core`` runs at 1.125 GHz (889 ps) and ``clk_fab`` at 500 MHz (2.0 ns).
The block treats them as asynchronous, even if the chip derives both from one
source, and every signal between them passes a two-flop synchronizer or a held
register guarded by a handshake. The chip therefore needs no timing between
the two clocks at the block's pins. In scan shift both clocks run at 10 ns.

The block builds its own clock tree from the south pins, with a root clock gate
per large unit. Its insertion delay is reported with the sign-off and is part
of the Liberty view. ``clk_core`` must run during a core reset and ``clk_fab``
during a fabric reset, because both resets act on clock edges.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
   * - ``rst_core_n``
     - at any time
     - at any time, synchronized inside the tile
     - 8 clk_core cycles with clk_core running
   * - ``rst_fab_n``
     - at any time
     - in step with clk_fab, within the 900 ps input budget
     - 4 clk_fab cycles with clk_fab running

The reasons for the lengths and what each side sees during and after a reset
of one domain, or of both, are in MEAM tile interface, sections Resets and
Collisions and ordering. Four points matter for the chip.

- While the core is in reset the streams hold their ready outputs low, and
  ``force_valid`` is low, even in the middle of a drain. The ring then sees
  fewer than 256 force beats, and the next drain starts again at atom 0.
- After a core reset the tile discards pair and triplet beats until a step
  start, and the scheduler must give that step start a step number other than
  the aborted step's.
- The scheduler offers a step's triplets only after the cycle in which its
  step start was accepted, because triplets that reach the tile in IDLE are
  discarded.
- A core reset clears ``CTRL.hold`` and the configuration registers, so the
  host loads them again. The tables keep their contents.


Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - shift enable, which also opens every clock gate
   * - ``test_mode``
     - 1 in scan test, when both resets come straight from their pins
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - chains 0 to 2, on clk_core
   * - ``scan_in[3]``, ``scan_out[3]``
     - chain 3, on clk_fab

Every flop is on a chain. A chain inverts the data at each flop, because the
ASAP7 scan flop has an inverting output, so the pattern seen at ``scan_out``
is the input pattern inverted once per flop. The chain lengths are given with
the netlist. In functional mode ``scan_en`` and ``test_mode`` must be held at 0.

``scan_en`` and ``test_mode`` are static pins: the tester changes them only
with both clocks stopped for at least one shift period (10 ns), between shift
and capture, and the chip holds them at 0 in function. No sign-off mode times
a change on them at speed; each mode holds them by case analysis. The block
bounds their paths to 2.5 ns, a quarter of the shift period, so that their
buffer trees settle well inside the time the tester leaves.


Power feed
----------

The block's supply pins are its M7 straps, which run north to south over the
full height at about 10.8 um pitch per net. The chip's M8 straps run east to
west across them, and the vias where they cross are the only feeds of the
block.

The block assumes M8 straps at 20 um pitch per net, with VDD and VSS alternating every
10 um. Over the block's height that gives about seven feeds of each net on
every M7 strap, and no point of a strap lies more than 10 um from a feed. The
drop then stays in the block's own lower layers, where the block controls it.
A coarser chip grid moves drop into the block's M7 straps, and the block's IR
analysis must then be repeated with the chip's pitch. The block's IR analysis
places its sources at these crossings.

The specification allows 3% static IR drop per rail. The block holds this
figure from ideal sources at the crossings to every cell pin, and the sign-off
reports its worst drop on VDD and VSS. The drops of the two levels add, so the
chip's own drop from its bumps through M9 and M8 to the crossings must be
budgeted on top of the block's figure, within whatever limit the die sets.
The SRAM power used in the analysis (3.5 mW per 256x128 macro and 2.0 mW for
each other macro) is an estimate on abstract models.


Abutment with the neighbor-list engine
--------------------------------------

The west edge of the tile touches the east edge of its neighbor-list engine,
with no channel between them. The stream pins are on M4 at the edge, and the
neighbor must place its matching pins at the same heights, which the LEF view
gives. The 3 fF load of the west outputs and the 355 ps budgets assume this
direct abutment. The neighbor drives both streams under valid/ready rules and
holds a beat until it moves, as MEAM tile interface, section Ports, states.


Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - estimate
   * - GDS
     - routed layout of the block
     - The ten SRAM macros are abstract references with no layout inside, to
       be replaced by the chip's memories.
   * - LEF
     - outline, pins, M7 supply pins, obstructions on M1 to M7
     -
   * - Liberty
     - timing model of the block at SS, FF and TT, from the routed design
     - Arcs that pass a macro rest on the macros' typical-only Liberty with a
       10% derate.
   * - netlist
     - final Verilog netlist, scan stitched
     -
   * - SPEF
     - extracted parasitics at each corner
     -
   * - SDC
     - constraints for the func and shift modes
     -
   * - power and IR figures
     - idle and full-load power, static IR drop per rail
     - Every figure that includes the macros rests on their abstract models.

Until the sign-off passes at the frozen outline, the views come from the best
routed database, and the hand-off states that the block is not signed off.
