MEAM tile integration notes
===========================

``meam_tile`` is one hard block, placed 32 times on the die, one per
interaction tile. Its neighbor-list engine abuts it on the west, the
force-reduction ring is reached on the east, the fabric's AHB-Lite bus on the
north, and clocks, resets and scan on the south. The block routes signals on
M1 to M7 and brings its supplies out as M7 straps, so M8 and M9 above it
belong to the chip. The die is 283.348 x 190.241 um, frozen with the RTL (MEAM
tile plan, section RTL freeze). The core lies 2.052 um inside the west edge,
2.008 um inside the east edge, 2.160 um inside the south edge and 2.051 um
inside the north edge.

The tables are written by ``make integration`` and ``make power`` from the
final database, and each names the run it came from: at present run
``meam_tile24`` (RTL of 9a78c38, routed without the post-route repair) for
the pins, supplies, scan chains, clock latency and power. Figures in the
text name their run: ``meam_tile24`` for the most part, some older ones
``meam_tile13`` (RTL of 0e0c5c3, also routed without the post-route repair)
or ``meam_tile20`` (RTL of caa1027). No layout is signed off, so every figure here is a trial figure, to be replaced by those
of the final run. Every figure that includes the SRAM macros rests on
their abstract models and is an estimate.


Pins
----

Each interface is on one edge: the pair and triplet streams on the west,
the force output on the east, the AHB-Lite slave on the north and the clocks,
resets and scan on the south. Stream pins are on M4 and the others on M5.
Every pin is a rectangle at the die edge, given below as its width along the
edge and its depth into the die.

Within its edge, the flow's pin placer puts each pin where its wire is
shortest, so the bits of different buses are interleaved. A row of the table
below is a run of neighboring pins of one bus, in one direction and on one
layer, so a bus that is interleaved with another takes several rows. The bits
of a row need not be in index order along the edge. The LEF view gives the
position of each pin, and the pins of the neighbor must match it bit for bit.

The delays are the port budgets as the layout's SDC states them, checked by
the generator against the locked limits of the sign-off configuration. They
count from the mean clock latency of the tile's registers (section Clocks).

.. include:: integration_pins.inc

In ``meam_tile24`` (whose pins the ECO stage leaves in place) the 260 west
pins lie between 66.9 and 189.4 um above the south die edge.
``trip_data[31:0]`` lies at 146.9 to 150.3 um, and the 108 bits that carry no
field (``trip_data[127:45]`` and ``pair_data[125:101]``, MEAM tile
specification, section Beats) lie at 176.7 to 189.4 um, near the north
corner. The 90 AHB pins take 56.5 to 127.7 um of the north edge, west of the
density banks, the 130 force pins take 2.5 to 39.6 um of the east edge, and
the 14 south pins 126.7 to 156.6 um of the south edge. These positions are
the pins' centres, read from the final DEF of that run.


Port timing
-----------

Every output of the tile comes from a register, and every input goes to a
register, with a port buffer between the pin and the logic. ``pair_ready`` and
``trip_ready`` also pass an AND gate with the synchronized core reset. The flow puts each
port buffer beside its pin. In ``meam_tile24`` every one of the 169 output
buffers stands within 5.0 um of its pin (Manhattan distance from the pin's
centre to the cell's origin, read from the final DEF): ``force_valid`` 2.8,
``pair_ready`` 2.7, ``trip_ready`` 2.5 and ``scan_out[3:0]`` 2.3 to 3.8 um.
The layouts before it predate this for output buffers, which stood where the
placer put them: in ``meam_tile20`` those of ``force_valid``, ``pair_ready``
and ``trip_ready`` stood 51.5, 69.7 and 44.8 um away (their registers also
drive logic inside the tile), and the wire to the pin took 32.3, 15.1 and
8.7 ps at SS. The Liberty models carry such a wire only as pin capacitance,
which made the model of ``force_valid`` 9.2 to 11.2 ps early there (section
Views).

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - left for the tile
     - assumed of the other side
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
5% OCV on its internal paths. ``rst_fab_n`` is timed as an AHB input with the host
group. ``rst_core_n`` is asynchronous and needs no timing from the chip.
Inside the tile its paths are bounded to one clk_core period.

The budgets do not count from the tile's clock pin. The constraints place each
input and output delay against the register whose clock latency is nearest the
mean latency of all registers of that clock, at every corner. The chip's clock
tree must therefore deliver the clock to the neighbor's and the ring's port
registers at the time it reaches the tile's registers on average, which is the
tile's mean latency after its clock pin (section Clocks). Any skew between the
two sides comes out of the other side's share.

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
     - 5 fF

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
``clk_core`` must run during a core reset and ``clk_fab`` during a fabric
reset, because both resets act on clock edges.

The block builds its clock tree from the south pins, with a root clock
gate per large unit. The tables below give the clock latency from the clock
pin to the register clock pins and to the SRAM clock pins, measured by
``make integration`` in one OpenROAD timing session per corner, each with
the parasitics that sign-off extracted for that corner and the functional
constraints. A pin's latency is the mean of its early and late arrival, as
sign-off counts it, so the 5% OCV derates cancel. Clock gates are not
counted as registers.

The second table holds the port registers, those that take an input or drive
an output through logic alone, found by the netlist walk that the flow and
sign-off use (``port_registers`` in ``flow/clock_walk.tcl``). Each is compared
with the mean latency of its clock's registers, from which the port budgets
count. A register on the paths of two interfaces counts once in the row
``all``. The scan rows are the last flops of the chains, which drive
``scan_out``.

.. include:: integration_clocks.inc

Sign-off holds every port register within 5% of the period of that mean,
which is 44 ps on clk_core and 100 ps on clk_fab. On ``meam_tile24`` every
port register meets it at every corner: the worst offset on clk_core is
28 ps at SS (a triplet register early; the pair registers up to 26 ps late),
21 ps at TT and 18 ps at FF, and on clk_fab 3 ps. Sign-off's clocks check
passes on the same layout. The flow balances the tree against the clock's
mean and delays early port registers in the tree stage, on the global route
of that stage; the ECO stage, which would delay them again on the
extraction, did not run on this layout. On ``meam_tile13``, before these
steps, 607 of 784 clk_core port registers were more than 44 ps early at SS.

The plan aims at about 200 ps of clock latency at SS (MEAM tile plan,
section Clocks). The tree of ``meam_tile24`` gives a mean of 594 ps on
clk_core at SS, with registers from 554 to 672 ps, and 198 ps on clk_fab.
The chip should plan with the figures of the tables above, which are
trial figures until a layout passes sign-off.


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
     - at any time, synchronized inside the tile by two flops
     - 8 clk_core cycles (7.1 ns) with clk_core running
   * - ``rst_fab_n``
     - at any time
     - in step with clk_fab, within the 900 ps input budget
     - 4 clk_fab cycles (8 ns) with clk_fab running

The lengths come from MEAM tile interface, section Resets. The reasons for
them, and what each side sees during and after a reset of one domain or of
both, are given in MEAM tile interface, section Reset cases. When both resets
are asserted together, each must last its minimum length. The points that matter for
the chip are these.

- A reset of one domain leaves the other running.
- While the core is in reset, ``pair_ready``, ``trip_ready`` and
  ``force_valid`` are low, even in the middle of a drain. The ring then sees
  fewer than 256 force beats, and the next drain starts again at atom 0. AHB
  transfers that reach the core side get an ERROR response.
- ``pair_ready`` rises within four clk_core cycles after ``rst_core_n``
  rises. An AHB transfer taken in the first five clk_fab cycles after
  ``rst_core_n`` rises may get ERROR, with no effect, and later transfers
  complete normally.
- After a core reset the tile is in IDLE (MEAM tile specification, section
  Phases). It takes command beats and discards pair beats until a step start,
  and triplet beats wait until a pair is in screening, where stale ones are
  discarded by step or tag. This holds only if the first step start after the
  reset carries a step number other than the aborted step's (MEAM tile
  interface, section Collisions and ordering).
- A core reset clears ``CTRL.hold`` and the configuration registers, so the
  host loads them again. The tables and banks keep their contents.
- A fabric reset returns the AHB slave to idle with ``ahb_hreadyout`` high and
  ``ahb_hresp`` OKAY. A transfer in progress gets no response, and a transfer
  in the first cycle after ``rst_fab_n`` rises is taken normally.
- With ``test_mode`` at 1 both resets come straight from their pins, so the
  tester holds them steady while the chains shift.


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
     - chains 0 to 2, shifted by clk_core
   * - ``scan_in[3]``, ``scan_out[3]``
     - chain 3, shifted by clk_fab

Every flop is on a chain, and no chain crosses a clock domain. The chains are
stitched by location after global placement, each clock branch kept
together, and the flops of each clock are divided evenly among its chains
(``flow/scan_stitch.tcl``). Because the lengths follow the netlist, the
table below is written by ``make integration`` from the ``scan_shift`` check
of the final layout. That check is an Icarus simulation of the routed netlist
that shifts 128 pattern bits through every chain and compares them at
``scan_out``. In ``meam_tile13`` all chains shifted with no mismatch.

.. include:: integration_scan.inc

Because the ASAP7 scan flop has an inverting output, a chain inverts the data
at each flop. The pattern at ``scan_out`` is therefore the input pattern or its
inverse by the parity of the chain, as the table gives.

Shift runs at 100 MHz on both clocks (mode ``shift``, 10 ns). The tester gets
a quarter of the period on each side of the scan pins (2.5 ns in and out), and
the longest chain sets the time of one load. In shift mode ``scan_en`` and
``test_mode`` are both 1, which opens every clock gate and takes the resets
from their pins. Capture at speed is not a sign-off mode, and no figure for it
exists.

``scan_en`` and ``test_mode`` are static pins. The tester changes them only
with both clocks stopped for at least one shift period (10 ns), between shift
and capture, and the chip holds them at 0 in function. No sign-off mode times
a change on them at speed, since each mode holds them by case analysis. The
block bounds their paths to 2.5 ns, a quarter of the shift period, so that
their buffer trees settle well inside the time the tester leaves.


Power feed
----------

The block's supply pins are its M7 straps, which run north to south over the
core height. VDD and VSS alternate 5.4 um apart, so each net has a strap every
10.8 um. The chip's M8 straps run east to west across them, and the vias where
they cross are the only feeds of the block. Below M7 the block's grid has
M6 and M5 straps at 5.4 um pitch and M1 and M2 rails on every row
(``flow/pdn.tcl``).

.. include:: integration_supply.inc

The specification allows 3% static IR drop per rail, 21 mV of the 0.7 V
supply at TT, for the block and the chip's grid together, since their drops
add. The block's IR analysis feeds each net where the chip's M8 straps cross
its M7 pins (MEAM tile plan, section Power). We assume M8 straps of each net
every 20 um, VDD at y = 10, 30, ... 170 um and VSS at y = 20, 40, ... 180 um
from the die's south edge, which gives 234 feed points a net. The feed points
are given in the sign-off configuration, written by ``scripts/power_sources.py``
from the DEF of the layout (the outline and the grid are frozen). The block's
figure therefore covers the drop along each M7 strap between two crossings
and from there down to the cell pins. An M8 pitch wider than 20 um, or
straps offset from these positions by more than a few um, needs the block's
analysis to be run again with them.

Sign-off took the drop at the power of its workload simulation at TT, which
was 56.1 mW in ``meam_tile24``. That is 18.8 mW of standard cells and 37.3 mW
of macros, the macro figure being their Liberty view plus the macro allowance
of the sign-off limits (3.5 mW for each 256x128 macro and 2.0 mW for each
other one, 24.5 mW in all). The full load of section Power is higher, with
47.7 mW of standard cells and 21.7 mW of macros at TT, or 93.9 mW with the
allowances. Because static drop follows the current about linearly, the second
column below scales the measured drop to that power. It is a calculation and
not a run, and the spread of the current over the block differs between the
two workloads.

.. list-table:: Static IR drop of the block fed at the M8 crossings, run ``meam_tile24`` (estimates, from its sign-off run)
   :header-rows: 1

   * - rail
     - measured at 56.1 mW
     - scaled to 93.9 mW
     - left for the chip at full load
   * - VDD
     - 6.00 mV (0.86%)
     - 10.0 mV (1.43%)
     - 11.0 mV (1.57%)
   * - VSS
     - 5.54 mV (0.79%)
     - 9.3 mV (1.32%)
     - 11.7 mV (1.68%)

All of these are estimates, because the macro figures rest on the abstract
models. Fed over the whole of its M7 pins instead, the layout of run
``meam_tile4`` dropped
4.73 mV (0.68%) on VDD and 4.44 mV (0.63%) on VSS, so the M7 straps between
crossings 20 um apart take about 1.4 mV. The chip's grid may take the rest of
the 3%, from its bumps through M9 and M8 to the vias on the M7 straps. Until
the final run measures the block's drop at full load, we ask the chip to hold
its share to 1.5% (10.5 mV) on each rail, with M8 straps of each net at
20 um pitch or less across the whole block, crossing every M7 strap at the
positions above.


Power
-----

``make power`` takes the power of the final layout at TT and at SS from the
two windows that ``make activity`` simulates on its netlist. Full load is the
workload case of the testbench. Idle has the tables loaded, both streams empty
and both clocks running (MEAM tile plan, section Idle and full load). Each
timing session is set up as in the ``idle_power`` check, with the layout's
parasitics and the functional constraints, and every pin is annotated from the
activity. The SRAM macros have a typical view only, which serves both corners,
so their figures are estimates. Standard cells and macros are given apart, per
tile and for the 32 tiles of the die.

.. include:: integration_power.inc

Idle standard-cell power must stay within 15% of full load at TT and at SS
(MEAM tile plan, section Idle and full load). In ``meam_tile24`` it is 9.9%
at TT and 14.4% at SS, both within the limit. SS binds, since leakage, which
clock gating does not remove, is higher there and the full-load power lower.
The global-route stage moves cells with setup slack to spare to RVT, which
took the share at SS from 17.0% on ``meam_tile20`` to 14.4%, so the margin
is 0.6 points. A tile at full load draws 69.4 mW at TT, 47.7 mW of it in
standard cells and 21.7 mW in the macros, so 32 tiles draw about 2.22 W.
Idle, 32 tiles draw about 0.19 W at TT and 0.23 W at SS. The totals are
estimates, because they include the macros.

The macro figures come from the macros' Liberty view at the activity of the
two windows. Sign-off's IR analysis adds the allowance of the sign-off limits
on top of them (section Power feed), 24.5 mW per tile and 784 mW for 32
tiles. The chip's power budget should carry that allowance as well until the
real memories replace the abstract models, which gives 93.9 mW per tile and
3.0 W for 32 tiles at full load and TT, an estimate.


West edge and abutment
----------------------

The west edge of the tile touches the east edge of its neighbor-list engine,
with no channel between them. The 3 fF load of the west outputs and the 355 ps
budgets assume this direct abutment.

- The stream pins are on M4 at the die edge, each 0.024 um wide and 0.084 um
  deep. The neighbor places its matching pins at the same heights, which the
  LEF view gives for each bit.
- Nothing else of the block's interface is on the west edge. The supply
  straps run north to south, and the westmost one (VSS) has its centre
  4.052 um from the die edge.
- The rows start 2.052 um inside the die edge, so no cell of the tile lies
  nearer the edge than that. The neighbor may place its cells up to its
  edge.
- The tile's wiring on M1 to M7 may reach its die edge. The chip routes
  nothing on those layers over the tile, and only M8 and M9 cross the
  boundary.
- No macro is placed near the west edge. Macros are placed flush with a core
  edge or at least 14 um from it, every macro edge with pins faces a 14 um channel, and
  the power grid keeps a 2 um halo round each macro (``flow/macros.tcl``,
  ``flow/pdn.tcl``). The nearest macro to the west edge is the radial table on
  the south edge, whose west side is 57.9 um from the die edge, with its
  pins facing east.
- The west strip holds the stream registers, the dispatch and the screening
  unit (MEAM tile plan, section Floorplan).

The neighbor drives both streams under valid/ready rules and holds a beat until
it moves, as MEAM tile interface, section Ports, states.


Views
-----

``make views`` writes the hand-off views of the routed block into ``views/``
in the build folder, from the final database after the ECO and hold stages and from
sign-off's extraction of each corner. Nothing in that folder is committed.
The target runs at the end of ``make signoff``, and it can run alone once
sign-off has extracted the layout (``VIEWS_PARASITICS`` names the folder of
the extraction). A ``README.txt`` in the folder carries the notes below for
the reader of the views.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from
     - made by
   * - GDS
     - ``meam_tile.gds``
     - the flow's final GDS, linked
     - the flow's GDS merge
   * - LEF
     - ``meam_tile.lef``
     - final database
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty
     - ``meam_tile_SS.lib``, ``meam_tile_TT.lib``, ``meam_tile_FF.lib``
     - final database, the corner's cells and SPEF, ``meam_tile_liberty.sdc``
     - ``write_timing_model``, one OpenROAD session a corner
   * - netlist
     - ``meam_tile.v``, ``meam_tile_pg.v``
     - final database
     - ``write_verilog`` without fill, tap and decap cells, the second with
       the supply connections
   * - SPEF
     - ``meam_tile.spef``
     - sign-off's extraction
     - copied once, since every corner has the same extraction
   * - SDC
     - ``meam_tile_func.sdc``, ``meam_tile_shift.sdc``
     - the constraints of each mode
     - ``scripts/views/flatten_sdc.py``

The ten SRAM macros are empty cells in the GDS (four ``fakeregfile_128x64``,
three ``fakeram_256x128`` and one each of ``fakeram7_64x256``,
``fakeram7_128x64`` and ``fakeram_256x64``). The kit ships no layout for
them, and the flow lets them go empty (``GDS_ALLOW_EMPTY``). The chip's
memories replace them.

The LEF has the outline, every signal pin on the edge and layer where pin
placement put it (M4 on the west and east, M5 on the north and south), VDD
and VSS as the M7 straps, and one obstruction over the whole outline on M1 to
M7. It also blocks the threshold-voltage implant layers, which the chip's
router does not read.

Timing models
~~~~~~~~~~~~~

Each model is written in a separate session. With several corners loaded,
the fast model gets the slow corner's clock-to-output, which would hide hold
misses at the chip. The models come from ``meam_tile_liberty.sdc``, the
functional constraints without the driving cell on ``clk_core`` and
``clk_fab``, because ``write_timing_model`` adds the clock driver's delay to
every arc and the chip drives these pins from its clock tree.

A model holds the setup and hold of every input against its clock pin, the
clock-to-output of every output as a table over the load on the net, and the
least and greatest insertion delay of each clock. An output pin's capacitance
is the block's wiring to the pin, which the chip's timer adds to the load
of the net.

- ``write_timing_model`` leaves out the SDC's derates and clock uncertainty.
  The chip adds its uncertainty and derates the clock-to-output arcs as
  it derates any cell delay, but the setup and hold arcs carry no OCV of the
  paths inside the block. The chip must leave that share at the tile's pins.
  The Liberty check prints it for each interface (column OCV).
- ``rst_core_n`` has setup arcs in the model, but the block bounds its paths
  by a ``set_max_delay`` that ignores clock latency, and the chip gives it no
  timing (section Port timing).
- Scan shift has no model. Its budgets stand in ``meam_tile_shift.sdc``. The
  functional model's clock-to-output of ``scan_out`` is up to 15 ps under
  the block's figure, because the table leaves out the resistance of the
  long wire to each pin. Those pins are timed in shift mode only.
- Every arc through an SRAM macro rests on the macros' typical-only abstract
  views and is an estimate.

SPEF and SDC
~~~~~~~~~~~~

The kit has one set of extraction rules, with no minimum or maximum RC
corner. Sign-off extracts the layout once for each of SS, TT and FF, and on
``meam_tile4`` the three files were the same apart from their date line, and
the same as the flow's final SPEF. The views keep that extraction once,
for every corner. ``scripts/views/package.py`` compares the files and keeps one
a corner if they differ.

``flatten_sdc.py`` copies the files that a mode sources into one file, puts
the values in place of the variables and keeps every comment, so each
exception keeps its reason. It stops on a line that it does not know. The
port delays are written against the clock (``-clock clk_core``), the form
the constraints take before the clock tree is built. Sign-off measures them
from the mean clock arrival at the registers with a reference pin on the
routed layout, which means nothing outside the block.

Checks
~~~~~~

- ``scripts/checks/lef_view.py`` holds the LEF to the database. Every signal
  port must be a pin of the LEF with the same layer, edge and rectangle, VDD
  and VSS must lie on M7 only, and the obstructions must cover M1 to M7 and
  nothing above.
- ``scripts/checks/liberty_views.py`` holds each model to the block's
  timing at its corner (MEAM tile verification, section Liberty views
  check).

Trial on ``meam_tile4``
~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make views`` on the routed database of run ``meam_tile4`` and its
sign-off extraction. That run predates the current RTL, so the figures below
are trial figures only. The run record is Hand-off views trial on
``meam_tile4``.

.. list-table:: Trial figures, run ``meam_tile4``
   :header-rows: 1

   * - corner
     - clk_core insertion (ps)
     - clk_fab insertion (ps)
     - arcs held to the block
     - worst difference, setup and hold (ps)
     - worst difference, clock to output (ps)
     - OCV left out, setup and hold (ps)
   * - SS
     - 519 to 940
     - 162 to 191
     - 1,174
     - 0.001
     - 2.8 (``force_valid``)
     - 56 and 48
   * - TT
     - 387 to 764
     - 130 to 151
     - 1,174
     - 0.001
     - 2.5 (``force_valid``)
     - 43 and 35
   * - FF
     - 314 to 678
     - 112 to 128
     - 1,174
     - 0.001
     - 2.3 (``force_valid``)
     - 36 and 27

The insertion delays are the models' rising-edge figures. The spread of
``clk_core`` is that of the clock tree of ``meam_tile4``, whose clock-pin slew
and port-register skew are still open. The LEF check found all 494 signal
ports with their layer, edge and rectangle, and 26 straps each of VDD and VSS.

A second trial ran on the routed database of ``meam_tile13`` (RTL of
0e0c5c3) and its sign-off extraction. Both checks passed there too, with
1,174 arcs at each corner, setup and hold within 0.001 ps of the block and
clock to output within 3.0 ps (``force_valid``, 2.985 ps at SS). The run record is
Views of the present RTL.

On ``meam_tile24``, the first layout with its output buffers beside their
pins, both checks passed: 1,174 arcs at each corner, clock to output within
0.75 ps of the block and setup and hold within 0.001 ps (run record Views of
meam_tile24). On ``meam_tile20``, whose ``force_valid`` buffer stood 51.5 um
from its pin, the models gave that port 9.2 to 11.2 ps less clock to output
than the block's timing (section Port timing; run record Views of
meam_tile20); views of that layout should not be used.

Until the sign-off passes at the frozen outline, the views come from the best
routed database, and the hand-off states that the block is not signed off.
The idle and full-load power and the IR drop figures come from the checks of
``make signoff`` (section Power feed).
