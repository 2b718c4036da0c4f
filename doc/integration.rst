Integration notes
=================

Felsite-MPI is a packaged part with its own pad ring, so integration is at
the board and the package. This section lists what the board, the tester
and the package need from the die.

Pads
----

The pad order is ``flow/pad_order.csv`` (67 pads), drawn from the table in
:doc:`floorplan`. The south edge keeps the predecessor's order of both pixel
buses, their forwarded clocks and valids, and its two I/O supply pairs. Core
supply pads stand two VDD and two VSS on each of the west, north and east
edges; the first west and east pairs sit at the southern ends, nearest the
receiver and formatter. Inputs are ``sg13g2_IOPadIn``, the host bus and
``pix_out_clk`` ``sg13g2_IOPadOut16mA``, the scan outputs
``sg13g2_IOPadOut4mA`` and ``tdo`` ``sg13g2_IOPadTriOut4mA``.

.. include:: pad_table.rst

Board timing
------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the pins
   * - sensor bus
     - input delay 1.0 ns min, 4.5 ns max, against ``pix_in_clk``
   * - host bus
     - output delay 4.0 ns max, -1.0 ns min, against ``pix_out_clk``
   * - JTAG and scan
     - 0 to 50% of the tck period in, 0 to 45% out
   * - every output but ``tdo``
     - 10 pF board load
   * - ``tdo``
     - 9 pF board load
   * - every input
     - driven by the equivalent of ``sg13g2_buf_4``

The kit characterizes its tri-state pad to 10 pF in all, its own pad pin
(0.17 pF) included, so ``tdo`` is specified and constrained with 9 pF on the
board. Every other output is specified and constrained with 10 pF.

The host samples the host bus at the rising edge of ``pix_out_clk``. The
forwarded clock and the data leave through the same kind of pad, so the
board sees the data lag the clock by the on-chip difference only. Sign-off
closes this budget with 0.28 ns of setup at the slow corner, the chip's
worst setup path, and 0.21 ns of hold at the fast corner (runs f5 and f6).

Start-up
--------

Hold ``rst_n`` low for at least 3 ``pix_clk`` periods with the pixel clock
running, and ``trst_n`` low for at least 2 ``tck`` periods. After ``rst_n``
the part waits for a frame start and sends output blanking lines until 16
lines after it; the first 16 output lines after any frame start after reset
are blanking lines. Configuration packets can be sent in any blanking line
from the first one after reset.

Memory test
-----------

Load instruction ``MBIST_CTRL`` (4'b1000), shift a 1 and update, wait at
least 10,300 ``pix_clk`` periods with ``pix_clk`` running, then load
``MBIST_STATUS`` (4'b1001) and shift out 15 bits: bit 0 is done and bits 1
to 14 the pass flags of banks 0 to 10, the two statistics macros and the
field macro. Shift a 0 into ``MBIST_CTRL`` to return the memories to the
datapath; the receiver then waits for the next frame start. The pixel
stream is ignored during the run.

IDCODE
------

The IDCODE is 32'h1F351001: version 1, part number 0xF351. Its manufacturer
field is 0 and must be set to the owner's JEDEC code before tape-out.

Power
-----

The core takes 25.9 mW at the peak workload (sign-off's 60.5 mW less 34.6 mW
in the pads) and 120.0 mW in memory BIST (132.4 mW less 12.4 mW), 103.8 mW
of it in the fourteen SRAMs, over 12 supply pads, two VDD and two VSS on
each of the west, north and east edges. Both are sign-off figures of release
1.4 (ECO 4) in run f12. The peak workload is the stretch of the gate-level run
``test=workload`` in which both passes work on frame rows, from
``peak_start_ns`` to ``peak_end_ns`` that the bench prints (496,735 to
590,175 ns, rows 16 to 31 of the third frame); over the whole run the core
takes 22.5 mW. BIST is the variant ``-bist``, whose power workload is the
gate-level run ``test=mbist`` in mode ``bist``, counted over the march of
its first run (4,355 to 106,765 ns, all 14 macros accessed every clock). The
drop is static, with ideal supplies at the pads' core-side pins. The pads,
bond wires and package are not part of it.

.. list-table:: Static drop
   :header-rows: 1

   * - Supply and case
     - Worst drop
     - At 1.25 times
     - Where
   * - VDD, workload
     - 2.58 mV (0.22%)
     - 3.23 mV (0.27%)
     - filler row at (1152, 1758) um, centre of the spine
   * - VSS, workload
     - 1.96 mV (0.16%)
     - 2.46 mV (0.20%)
     - (1802, 1958) um, middle channel
   * - VDD, BIST
     - 8.20 mV (0.68%)
     - 10.25 mV (0.85%)
     - (1152, 1758) um, centre of the spine
   * - VSS, BIST
     - 7.76 mV (0.65%)
     - 9.70 mV (0.81%)
     - (2843, 2041) um, east column

The limits are 1.6% at the power and 2% at 1.25 times it, in both cases.
Sign-off's ``ir`` check judges the first column, and the project's
``make power-density`` the second.

The current density is judged by ``make power-density`` on every shape of
the grid, read from the final database: the followpin rails and the cells'
supply pins on Metal1, the via stacks from the rails to the straps, the
straps, the SRAM straps and their vias, the core ring, and the pad straps,
vias and pins. It reads the currents of every segment from sign-off's
``ir`` analysis of each case. Each figure is the worst share of the
technology LEF's DC limit at 1.25 times the power and, after it, at the
power, with the kind of shape that sets it. The bar is 70% at 1.25 times.

.. list-table:: Current density, share of the DC limit at 1.25 and at 1.0 times the power
   :header-rows: 1

   * - Layer
     - VDD, workload
     - VSS, workload
     - VDD, BIST
     - VSS, BIST
   * - Metal1
     - 17.7%, 14.2% (cell pin)
     - 17.4%, 13.9% (cell pin)
     - 16.2%, 13.0% (cell pin)
     - 20.7%, 16.6% (cell pin)
   * - Metal2
     - 0.4%, 0.3% (via metal)
     - 0.3%, 0.2% (via metal)
     - 1.1%, 0.9% (pad pin)
     - 0.6%, 0.5% (pad pin)
   * - Metal3
     - 0.2%, 0.2% (pad pin)
     - 0.6%, 0.5% (pad pin)
     - 1.1%, 0.9% (pad pin)
     - 2.3%, 1.8% (pad pin)
   * - Metal4
     - 1.8%, 1.4% (macro pin)
     - 1.8%, 1.4% (macro pin)
     - 9.0%, 7.2% (macro pin)
     - 10.5%, 8.4% (macro pin)
   * - Metal5
     - 2.6%, 2.1% (macro strap)
     - 2.6%, 2.1% (macro strap)
     - 12.8%, 10.2% (macro strap)
     - 14.5%, 11.6% (macro strap)
   * - TopMetal1
     - 3.3%, 2.6% (ring)
     - 2.6%, 2.1% (ring)
     - 16.9%, 13.5% (ring)
     - 12.3%, 9.8% (ring)
   * - TopMetal2
     - 2.1%, 1.7% (pad strap)
     - 1.8%, 1.4% (ring)
     - 11.2%, 9.0% (pad strap)
     - 9.8%, 7.8% (ring)
   * - Via1
     - 33.7%, 27.0% (rail stack)
     - 38.1%, 30.5% (rail stack)
     - 40.0%, 32.0% (rail stack)
     - 48.5%, 38.8% (rail stack)
   * - Via2
     - 33.7%, 27.0% (rail stack)
     - 38.1%, 30.5% (rail stack)
     - 40.0%, 32.0% (rail stack)
     - 48.6%, 38.9% (rail stack)
   * - Via3
     - 33.7%, 27.0% (rail stack)
     - 38.1%, 30.5% (rail stack)
     - 40.0%, 32.0% (rail stack)
     - 48.5%, 38.8% (rail stack)
   * - Via4
     - 33.7%, 27.0% (rail stack)
     - 38.1%, 30.5% (rail stack)
     - 64.5%, 51.6% (macro via)
     - 57.4%, 45.9% (macro via)
   * - TopVia1
     - 7.0%, 5.6% (macro via)
     - 8.4%, 6.7% (macro via)
     - 35.0%, 28.0% (macro via)
     - 46.6%, 37.3% (macro via)
   * - TopVia2
     - 3.7%, 3.0% (strap via)
     - 1.0%, 0.8% (ring via)
     - 20.1%, 16.1% (strap via)
     - 5.7%, 4.6% (ring via)

Figures on SRAM pins, straps and vias rest on the SRAM abstracts, whose
supply pins stand for the macros' own grid. Every figure is under the bar.
The pad straps, cut into strips by ECO 4, carry at most 11.2% of the DC
limit (a VDD strip at the west pads in BIST).
The worst is a Via4 array on a ``VDD!`` stub of ``u_bank_9`` in BIST, at
64.5% of the DC limit, 0.92 of the bar, after ECO 1 widened the north
banks' periphery straps. On release 1.0's grid the same array carried
105.2%, 1.50 of the bar (run b1). At the peak workload the worst is the VSS
via stacks from the rails to the straps, at 54% of the bar.

Views
-----

``make views`` writes the hand-off views into ``views/`` of the build folder
(``BUILD``); ``make eco4-views`` writes those of release 1.4 into
``eco4/views/``. Every view is made from the final layout, the DEF
``pnr/6_final.def`` from which the database that sign-off reads
(``final/felsite_chip.odb``) is written. The place-and-route tool cannot
read that database, so it reads the DEF with the same abstracts; the SPEF is
extracted from the database itself. Each timing view is made in a session of
its own, for one mode at one corner, with only that corner's libraries
loaded and that mode's own constraints read.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
   * - ``final/felsite_chip.gds``
     - layout with seal ring and metal and Activ fill
     - the final stage (``flow/finish.tcl``; for ECO 2 to ECO 4, ``eco/stream.tcl``, ECO 4 with squares of
       at least the kit's filler widths and no pair closer than its filler space)
   * - ``views/felsite_chip.lef``
     - abstract: a 3205 by 3580 um block with 51 signal and 4 supply pins
       on the bond pads, obstructed over the whole die on Metal1 to
       TopMetal2
     - ``write_abstract_lef -bloat_occupied_layers`` after an obstruction
       over the die on each metal, which stands for the seal ring
   * - ``views/felsite_chip.v``
     - netlist, with fill cells and bond pads
     - ``write_verilog``
   * - ``views/felsite_chip.spef``
     - nominal parasitics of every routed net
     - ``extract_parasitics`` of the open tool on the final database with
       the platform's ``IHP_rcx_patterns.rules`` and the technology LEF's
       via resistances, as sign-off extracts them (``flow/handoff_spef.tcl``)
   * - ``views/felsite_chip_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - each mode at the chip's boundary: clocks, case analysis on
       ``test_mode`` (and on ``pix_in_clk`` in shift mode), port budgets and
       the paths that the reader leaves out; no load, driver or derate
     - ``constraints/handoff/MODE.sdc`` read and written back
   * - ``views/felsite_chip_MODE_CORNER.lib``, nine in all
     - timing model of the chip in one mode at one corner (``func``,
       ``shift``, ``bist``; ``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``)
     - ``write_timing_model`` after ``constraints/MODE.sdc`` with its
       ``set_driving_cell`` lines left out, on the SPEF with its
       capacitance scaled by 1.12, 1.0 and 0.88, as sign-off scales it
   * - ``views/felsite_chip_MODE_CORNER.derate.sdc``, nine in all
     - the on-chip variation that the reader applies to the chip's instance
     - written in the same session as the view (``flow/handoff.tcl``)

``flow/views.mk`` holds the rules and ``flow/handoff.tcl`` the sessions.

Reading the views
~~~~~~~~~~~~~~~~~

A reader times the chip as one cell: it reads the view of the mode and
corner, the mode's SDC, its own board drivers and loads (those of sign-off
are ``set_driving_cell -lib_cell sg13g2_buf_4`` on every input, 10 pF on
every output and 9 pF on ``tdo``, in ``constraints/environment.sdc``), and
then, with the Tcl variable ``felsite_chip`` set to the chip's instance, the
derate file of the same view. No other derate may be applied to the chip.

The view's check arcs (setup and hold of the inputs) carry sign-off's 5%
derates already, and its delay arcs (clock to output, and the forwarded
clock) are nominal. The derate file therefore derates the delay arcs:

.. list-table::
   :header-rows: 1

   * - arcs
     - early
     - late
   * - data arcs: every clock-to-output arc (host bus, ``tdo``,
       ``scan_out``)
     - 0.95
     - 1.05
   * - clock arcs: ``pix_in_clk`` to ``pix_out_clk`` in ``func`` and
       ``bist``
     - 1.0002 (slow), 1.0018 (typical), 1.0016 (fast)
     - 1.0006 (slow), 0.9992 (typical), 0.9995 (fast)
   * - clock arcs in ``shift``, where no clock is forwarded
     - 0.95
     - 1.05

The forwarded clock shares about half of its path, from ``pix_in_clk``
through the clock tree, with the clocks of the host bus registers. Sign-off
credits that shared part once (clock reconvergence pessimism, about
0.3 ns at the slow corner), which a reader of one cell cannot do. Its arc
therefore gets the derate raised by that credit over the forwarded clock's
delay, at the least credit of any host bus output: ``early = 0.95 + crpr *
0.95 / latency`` and ``late = 1.05 - crpr * 1.05 / latency``, with ``crpr``
and the capture latency taken from the session that writes the view with
sign-off's derates and board drivers. The factors are near 1 because the
credit is close to 5% of the forwarded clock's delay.

Ports that a mode bounds inside the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some ports have no budget at the board, and sign-off bounds their paths
inside the chip by a ``set_max_delay -ignore_clock_latency``: ``rst_n`` and
``trst_n`` in every mode (asynchronous resets into their synchronizers),
``scan_in`` in ``func`` and ``bist`` (into the heads of the chains, which
the pixel clock captures), and in ``shift`` ``rst_n``, the sensor bus and
the host bus (held or compared by the tester between patterns). A cell
model cannot carry such a bound: its check arcs count from the clock pin,
so at an input the clock latency inside the chip would count as slack, and
at a registered output the launch clock's latency would count against it.
The hand-off SDC leaves these paths out (``set_false_path``); their bounds
are sign-off's, at the slacks below. The views still carry the inputs'
check arcs against the clock, such as the release window of ``rst_n``
against ``pix_in_clk`` (doc/test.rst). ``pix_out_clk`` in shift mode is
``tck`` forwarded through gates alone, and its bound holds at the board as
in the chip, so it stays in the hand-off SDC.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - least sign-off slack (slow, typical, fast)
   * - ``func``
     - ``rst_n``, ``trst_n``, ``scan_in[7:0]`` (setup)
     - 7.032, 8.155, 8.802 ns (``rst_n``)
   * - ``bist``
     - ``rst_n``, ``trst_n``, ``scan_in[7:0]`` (setup)
     - 7.340, 8.339, 8.921 ns (``rst_n``)
   * - ``shift``
     - ``rst_n``, ``trst_n``, ``pix_in_valid``, ``pix_in_data[15:0]``,
       ``pix_out_valid``, ``pix_out_data[7:0]``
     - 10.517, 14.153, 15.969 ns (host bus)

Ports that a mode does not use have no arcs against their budget's clock
in its views: ``scan_in`` and ``scan_out`` in ``func`` and ``bist``
(``scan_out`` is held low, and ``scan_in`` reaches only the heads of the
chains), and ``tdi`` in ``shift`` (the TAP is held in reset and ``tdi`` is
forced to 0).

Checks
~~~~~~

``make check-views`` runs ``scripts/check_views.py``, which reads each view
as integration would and fails on any view it cannot read.

.. list-table::
   :header-rows: 1

   * - view
     - checked
   * - GDS
     - one top cell ``felsite_chip`` whose outline is the die, seal ring
       (EdgeSeal) within 60 um of every edge, fill on every layer that the
       platform's layer map gives a fill datatype
   * - LEF
     - one macro, its size the die, every port of the DEF a pin with the
       DEF's direction and exactly its pin shapes, obstructions covering the
       die on every layer that the layout routes on
   * - netlist
     - module ``felsite_chip``, its ports those of the DEF and the RTL, one
       instance for every component of the DEF
   * - SPEF
     - design name, ports, a net with parasitics for every routed net of
       the DEF, the file complete
   * - SDC
     - one for each mode, read as Tcl, its clocks and port delays those of
       the mode's own SDC, and no load or derate
   * - Liberty, each mode and corner
     - parses, named ``felsite_chip_MODE_CORNER``, every port with its
       direction and the supply pins, corner in its ``nom_voltage`` and
       ``nom_temperature``, and arcs against its budget's clock for every
       port with a board budget in the mode, but those that the mode does
       not use
   * - derates, each mode and corner
     - the four lines of the file, data and clock, early and late
   * - Liberty of each mode, across corners
     - every delay table of the slow view slower than the typical one, and
       that slower than the fast one, at every point of the slow view's
       index

``make eco4-view-checks`` runs these and three more on release 1.4, which
read its sign-off run (``signoff/felsite_chip-eco4`` of the build folder):

* ``check-view-timing`` (``scripts/check_view_timing.py``) times each of the
  nine views as its reader would: the view as one cell in a board netlist
  with the chip's port names, the mode's hand-off SDC, the board drivers and
  loads of ``constraints/environment.sdc`` and the view's derate file. A
  second session times the final database itself with sign-off's parasitics
  and libraries and the mode's own SDC, in the open tool that sign-off
  times with, and must match sign-off's own table of endpoint slacks within
  2 ps at every port that the table gives. The worst setup and hold slack
  of every port from both sessions are then compared: a view may lie below
  sign-off (pessimistic) by at most 0.15 ns and above it (optimistic) by at
  most 0.02 ns. A port that only one session times fails, unless the mode's
  own SDC bounds it inside the chip, as above.
* ``check-spef`` (``scripts/check_spef.py``) compares the hand-off SPEF net
  by net with sign-off's parasitics at the typical corner: every routed net
  present in both, total capacitance and total resistance each within 1%.
  A net of the DEF without a wire and without parasitics fails, with its
  connections named; a port's net that only joins the port to the pad pin
  under it is counted instead.
* ``view-timing-faults`` plants a copy of the ``func`` slow view with the
  setup tables of ``pix_in_data[3]`` raised by 0.2 ns, and one with them
  lowered by 0.2 ns, and fails unless the timing check fails at that port
  on each.

Margins of the views
~~~~~~~~~~~~~~~~~~~~

Release 1.4's views, from ``make eco4-view-checks`` in run f12, the same to
the picosecond as release 1.3's in run h2 (the least slack of any port in the
view session, and the largest difference of a port from sign-off; negative
is pessimistic):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: least margin
     - setup: largest difference
     - hold: least margin
     - hold: largest difference
   * - ``func`` slow
     - 0.274 ns (host bus)
     - -0.037 ns (``tdo``)
     - 0.204 ns (sensor bus)
     - -0.030 ns (``scan_in``)
   * - ``func`` typical
     - 2.292 ns (host bus)
     - -0.031 ns (``tdo``)
     - 0.437 ns (``scan_in``)
     - -0.020 ns (``scan_in``)
   * - ``func`` fast
     - 3.379 ns (host bus)
     - -0.023 ns (``tdo``)
     - 0.201 ns (host bus)
     - -0.023 ns (``scan_in``)
   * - ``shift`` slow
     - 7.306 ns (``scan_out``)
     - -0.055 ns (``scan_out``); most optimistic +0.013 ns (``tms``)
     - 0.327 ns (``scan_in``)
     - -0.052 ns (``scan_out``)
   * - ``shift`` typical
     - 12.756 ns (``scan_out``)
     - -0.040 ns (``scan_out``)
     - 0.203 ns (``scan_in``)
     - -0.037 ns (``tms``)
   * - ``shift`` fast
     - 15.683 ns (``scan_out``)
     - -0.033 ns (``scan_out``)
     - 0.164 ns (``scan_in``)
     - -0.027 ns (``scan_out``)
   * - ``bist``, each corner
     - as ``func``
     - as ``func``
     - as ``func``
     - as ``func``

510 port checks were compared and all lie within the bounds (-0.055 to
+0.013 ns); 144 are bounded inside the chip and listed above. The timing
session of the layout matched sign-off's table at all 74 (slow and fast) or
75 (typical) ports that it gives in ``func`` and ``bist``, and 65 in
``shift``. The SPEF check compared 36,804 nets, none more than 0.0000%
apart, with no net of the DEF left without parasitics.

The derate file is what passes. Read without any derate, the same views
were optimistic at 180 port checks, by up to +0.634 ns (``scan_out[0]``
setup, shift, slow); with sign-off's ±5% on every arc, the forwarded clock
included, they were pessimistic at 108, by up to -0.378 ns (host bus setup
at the slow corner, the clock reconvergence credit and the board driver's
spread counted against the chip). Release 1.1's func views, read as its
notes said (±5% on every arc), gave -0.110 ns of host bus setup at the slow
corner against sign-off's +0.278 ns, and ``tdo`` 3.42 ns too pessimistic in
setup and 2.11 ns too optimistic in hold; its func and bist hand-off SDCs
named 256 cells and one pin inside the chip, which a reader of the views
cannot resolve. These runs are
in runs/v1_views.rst.

Not checked
~~~~~~~~~~~

* The Liberty views' arcs beyond the port checks: clock tree paths, pulse
  widths, minimum periods, pin capacitances and limits. The output pads'
  ``max_capacitance`` (0.66 to 6.5 pF) lies below the 10 pF board load,
  which sign-off accepts for the pads under ``[[timing.macro_pin]]``.
* The derate factors of the forwarded clock at another board driver than
  ``sg13g2_buf_4``: they were taken with sign-off's, and the check times the
  views with the same.
* Timing of the views in a timer other than the place-and-route tool's; the
  derate file uses only ``set_timing_derate -cell_delay -data|-clock`` on
  one instance.
* The layout and the netlist beyond the points above. Design rules, LVS and
  equivalence are sign-off's.
* The SRAMs' fast views, which the kit characterizes at -55 °C, in a corner
  that is otherwise at -40 °C.
