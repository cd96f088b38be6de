Hand-off views trial on meam_tile4
==================================

We ran ``make views`` on the routed database of run ``meam_tile4`` (RTL
b16cde2, flow of commit 12b2158) and on sign-off's extraction of it. That
database predates the current RTL, so every figure here is a trial figure.
The build folder linked the run's results, and no stage was rebuilt:

.. code-block:: text

   make views WORK=build/trial -o build/trial/results/asap7/meam_tile/base/6_final.gds \
       VIEWS_PARASITICS=<sign-off folder of meam_tile4>/parasitics

Two other flow runs were on the machine at the same time, so the times of the
last whole run, 8 min 28 s in all, are upper bounds.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - SDC of both modes and the Liberty variant
     - under 1 s
   * - LEF, both netlists and the pin table (one session)
     - 20 s
   * - Liberty at SS, TT and FF (one session each)
     - 85 s, 77 s, 83 s
   * - GDS link, SPEF comparison and copy, README
     - 9 s
   * - LEF check
     - under 1 s
   * - Liberty check (three sessions, two at a time)
     - 3 min 53 s

The first whole run stopped in the Liberty check with 1,343 failures. The
unread beat bits have no path, but the timer gives their ports a slack, and
``rst_core_n`` has no input delay. The check now leaves out ports that no
cell reads or drives, and prints ``rst_core_n`` and ``scan_out`` without
holding them to the tolerance. The next whole run passed (lines from the
check's report):

.. code-block:: text

   == SS: 1174 arcs of meam_tile_SS.lib compared
   interface       arc              worst diff port             edge      model     block    OCV
   force stream    clock_to_output      -2.763 force_valid      rise    837.985   840.748  +42.0
   force stream    setup                +0.000 force_ready      fall    -78.113   -78.113  +55.5
   pair stream     hold                 +0.001 pair_data[94]    rise    386.818   386.817  +48.2
   pair stream     setup                +0.001 pair_data[51]    rise   -353.899  -353.900  +55.9
   not compared: rst_core_n setup rise: model -409.3 ps; the block bounds the port by set_max_delay
   not compared: scan_out[1] clock_to_output fall: model 833.5 ps, block 846.8 ps (-13.3), shift mode only
   == FF: 1174 arcs of meam_tile_FF.lib compared
   force stream    clock_to_output      -2.319 force_valid      rise    499.420   501.739  +25.1
   force stream    hold                 +0.000 force_ready      rise    343.701   343.701  +25.3
   liberty_views: 0 failures over corners SS, TT, FF, tolerance 1.0 ps on setup and hold and 3.0 ps on clock to output

   lef_view: 494 signal ports, outline 283.348 x 190.241 um, pins by layer and edge: M4 east 130, M4 west 260, M5 north 90, M5 south 14
   lef_view: VDD 26 and VSS 26 shapes, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP
   lef_view: 0 failures

With the setup arc of ``pair_valid`` edited
(``tests/cases/checks/liberty_views_setup_edited.sed``), the check failed on
that arc alone:

.. code-block:: text

   FAIL SS: pair_valid setup rise: model 100.000 ps, block -87.577 ps (+187.577)
   liberty_views: 1 failures over corners SS, tolerance 1.0 ps on setup and hold and 3.0 ps on clock to output

With the pin of ``pair_valid`` moved to M5 in a copy of the LEF
(``tests/cases/checks/lef_view_pin_layer.sed``), the LEF check failed on that
pin alone (``FAIL pair_valid: LEF [('M5', 'west', ...)], database [('M4',
'west', ...)]``).

The trial settled these points:

- ``write_timing_model`` leaves out the derates and the clock uncertainty.
  With the SDC as written, the block's setup at ``pair_valid`` is -18.3 ps at
  SS against the model's -87.6. Without uncertainty and derates the two agree
  to 0.001 ps on every setup and hold arc, so the check compares those figures
  and prints the OCV share that the chip must allow for (up to 56 ps of setup
  and 48 ps of hold at SS).
- The models are written from the flattened SDC, whose port delays have no
  reference pin. With the mode SDC as sign-off reads it (reference pins after
  the tree), setup and hold came out the same, but the clock-to-output tables
  of ``pair_ready`` and ``trip_ready`` moved by 7 to 9 ps.
- The three SPEF files of sign-off are one extraction (the same apart from
  the date line, and the same as the flow's final SPEF), so the views keep
  one file for every corner.
- The first version of the check measured every port by path queries. With
  the other runs on the machine it had done a fifth of its first pass after
  5 minutes, and it was stopped. It now reads each port's worst slack, which
  takes seconds after the timing update. The figures equal those of the path
  queries on the ports compared both ways (``pair_valid``, ``ahb_haddr[0]``,
  ``force_ready`` and ``force_valid``).

We did not check the clock insertion arcs of the models (519 to 940 ps on
``clk_core`` at SS), the models' transition tables, or the GDS beyond the
link to the flow's own file. The ``make signoff`` recipe now ends with
``make views``, and that recipe has not been run with it.


Views of the present RTL (run meam_tile13)
------------------------------------------

``make views`` ran on the routed database of ``meam_tile13`` (RTL of 0e0c5c3,
no ECO stage) with sign-off's extraction of that layout, as above
(``-o`` on ``6_final.odb`` so that no stage was rebuilt). It took 10 min 12 s
beside a tree stage and a sign-off test run, and wrote every view. Both
checks passed:

.. code-block:: text

   lef_view: 494 signal ports, outline 283.348 x 190.241 um, pins by layer and edge: M4 east 130, M4 west 260, M5 north 90, M5 south 14
   lef_view: 0 failures
   == SS: 1174 arcs of meam_tile_SS.lib compared
   force stream    clock_to_output      -2.985 force_valid      rise    820.401   823.386  +41.2
   pair stream     setup                +0.001 pair_data[97]    fall   -185.961  -185.962  +50.7
   liberty_views: 0 failures over corners SS, TT, FF, tolerance 1.0 ps on setup and hold and 3.0 ps on clock to output

The scan outputs, compared in shift mode only, differ by 4.0 to 6.3 ps at SS
(the model earlier), as on ``meam_tile4``. These views come from a layout
that is not signed off (setup, hold, slew and clock misses in its sign-off
run), so they serve to try the hand-off, not to hand off.

Views of meam_tile20
--------------------

``make signoff`` ran ``make views`` on the layout of ``meam_tile20`` (RTL of
caa1027, no ECO stage) after its sign-off run, and every view was written in
about 11 minutes. The LEF check passed (494 signal ports on M4 east and west and M5 north and
south as before, 26 shapes each of VDD and VSS, 0 failures). The Liberty check failed
on one port:

.. code-block:: text

   force stream    clock_to_output      -9.593 force_valid      rise    747.504   757.097  +37.9
   FAIL SS: force_valid clock_to_output rise: model 747.504 ps, block 757.097 ps (-9.593)
   FAIL TT: force_valid clock_to_output fall: model 543.167 ps, block 553.390 ps (-10.223)
   FAIL FF: force_valid clock_to_output fall: model 434.217 ps, block 445.440 ps (-11.223)
   liberty_views: 6 failures over corners SS, TT, FF, tolerance 1.0 ps on setup and hold and 3.0 ps on clock to output

Every other port agrees within 2.1 ps of clock to output and 0.001 ps of
setup and hold. The models give ``force_valid`` 9.2 to 11.2 ps less clock to
output than the block's own timing, against 3.0 ps on ``meam_tile13``, so
the model is optimistic by up to 11 ps for the chip's setup on that port.
It stays a listed miss of the views, and these views come from a layout
that is not signed off.

Cause of the force_valid miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the port's path on the final database of ``meam_tile20`` with the
sign-off run's SS extraction and the SDC that the models are written from,
without uncertainty and derates (the conditions of the models' arcs), in a
scratch OpenROAD session, and the placed distance from each port to the cell
on its net:

.. code-block:: text

   u_force_out.u_buffer.out_valid/QN   72.20  625.40 v   (fanout 4)
   _260348_/Y (INVx1)                  31.19  656.92 ^   (fanout 4)
   output1218/Y (BUFx2)                69.35  726.33 ^   22.93 fF, slew 153.2 ps
   force_valid (out)                   30.76  757.10 ^   slew 176.0 ps
   Net force_valid: pin 10.00 fF, wire 12.93 fF; driver at (249, 29) um, pin at (283, 46) um

The output buffer stands 51.5 um from its pin, and the wire from it to the
pin takes 30.8 ps (32.3 ps on the rising path to the port in a second
reading), the most of any output that the check times: ``pair_ready`` 15.1
ps, ``trip_ready`` 8.7 ps, every ``force_data`` and ``ahb_hrdata`` bit 6.2
ps or less. The model carries that wire as the pin's capacitance (12.9 fF in
the SS model, the port's wire capacitance) in a table indexed by load, and
the check reads the table at the port load plus that capacitance: 747.5 ps,
against 757.1 ps through the wire's resistance. On ``pair_ready`` (15.1 ps
of wire) the same reading is 1.5 ps short, on ``trip_ready`` 2.1 ps. The
placement hook (``flow/place_repair.tcl``) moves each input buffer beside its
pin, and leaves output buffers where the placer put them, beside the logic
that drives them; the out_valid register and its inverter also drive the
force buffer's own logic, which pulls the buffer inward. The fix at the cause
is to put output buffers beside their pins as well, so that the long wire is
inside the model's arcs; it needs a new placement and has not been built.
The scan outputs' buffers stand 113 to 199 um from their pins, with 19.6 to
88.0 ps of wire at SS. The check lists them as not compared (they change in
shift mode only), and its list shows the same direction: ``scan_out[1]``
(88.0 ps of wire) has a model 13.6 to 14.7 ps early, ``scan_out[2]`` (67.5
ps) 6.7 to 7.8 ps, ``scan_out[0]`` (19.6 ps) 2.4 to 3.0 ps. The error is
not proportional to the wire delay (``scan_out[3]``, 51.0 ps, is 3.7 to 4.3
ps early), but every port with more than 30 ps of wire is off by more than
3 ps.

Views of meam_tile24
--------------------

``make views`` on the layout of ``meam_tile24`` (RTL of 9a78c38, flow of
87693ba, no ECO stage; Sign-off runs), with sign-off's extraction of each
corner, one OpenROAD session a corner. This is the first layout whose
placement puts output buffers beside their pins: every one of the 169 output
buffers stands within 5.0 um of its pin (``force_valid`` 2.8 um, against
51.5 on ``meam_tile20``). The LEF check passed (494 signal ports: M4 east
130, M4 west 260, M5 north 90, M5 south 14; 26 shapes each of VDD and VSS;
0 failures). The Liberty check passed at every corner, 1,174 arcs each:

.. code-block:: text

   == SS: 1174 arcs of meam_tile_SS.lib compared
   force stream    clock_to_output      -0.736 force_data[102]  rise    693.497   694.233  +37.4
   pair stream     clock_to_output      -0.263 pair_ready       rise    804.641   804.904  +40.2
   triplet stream  clock_to_output      -0.172 trip_ready       rise    792.273   792.445  +39.6
   AHB             clock_to_output      -0.435 ahb_hrdata[24]   rise    386.478   386.913  +20.4
   liberty_views: 0 failures over corners SS, TT, FF, tolerance 1.0 ps on setup and hold and 3.0 ps on clock to output

Clock to output agrees within 0.75 ps at every corner, and setup and hold
within 0.001 ps. The scan outputs, not compared (shift mode only), agree
within 0.4 ps, against 2.4 to 14.7 ps on ``meam_tile20``. So the port wire
was the cause of the ``force_valid`` miss, and the miss is closed on this
layout. These views come from a layout that is not signed off (setup, hold
and slew misses in its sign-off run).
