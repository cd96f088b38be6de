MEAM tile interface
===================

This note gives what is seen at the ports and registers of ``meam_tile``. Beat
layouts and arithmetic are in the specification, sections Beats and Arithmetic.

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
     - pair stream ready, from a register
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
     - triplet stream ready, from a register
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

Streams use valid/ready: a beat moves in a cycle in which both are high. A
source may raise valid at any time and must hold the beat until it moves. The
tile's ready outputs and the force output come straight from registers.

AHB-Lite slave
--------------

The slave takes NONSEQ and SEQ transfers with ``ahb_hsel`` and ``ahb_hready``
high. IDLE and BUSY get a zero-wait OKAY. Every transfer that is taken is
carried to the core clock by a request/acknowledge handshake, so it completes
with ``ahb_hreadyout`` low for a few cycles (about 4 to 6 clk_fab cycles). An
ERROR takes the usual two cycles, with ``ahb_hreadyout`` low in the first.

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
     - wo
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

Counters are 32 bits, wrap, and clear on a core reset. Configuration registers
clear to zero on a core reset. ``CTRL.hold`` clears on a core reset.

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
     - aborts the step: pipelines, banks' control and counters clear, phase IDLE, ``STATUS.abort`` set; SRAM contents survive
   * - ``rst_fab_n``
     - 4 clk_fab cycles
     - AHB slave and the fabric side of the crossings return to idle; a transfer in progress is dropped

A reset of one domain leaves the other running. While the core is in reset the
streams hold their ready outputs low and ``force_valid`` is low, and AHB
transfers get ERROR. The first transfer after ``rst_fab_n`` rises is taken
normally.
