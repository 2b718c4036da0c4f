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

The core takes 22.5 mW at the workload (sign-off's 52.5 mW less 30.0 mW in
the pads) and 120.0 mW in memory BIST (132.4 mW less 12.4 mW), 103.8 mW of
it in the fourteen SRAMs, over 12 supply pads, two VDD and two VSS on each
of the west, north and east edges. Both are sign-off figures of release 1.1
(ECO 1) in run f8: the workload from the whole run of
``signoff/felsite_chip_eco1.toml``, BIST from its variant ``-bist``, whose
power workload is the gate-level run ``test=mbist`` in mode ``bist``,
counted over the march of its first run (4,355 to 106,765 ns, all 14 macros
accessed every clock). The drop is static, with ideal supplies at the pads'
core-side pins. The pads, bond wires and package are not part of it.

.. list-table:: Static drop
   :header-rows: 1

   * - Supply and case
     - Worst drop
     - At 1.25 times
     - Where
   * - VDD, workload
     - 2.36 mV (0.20%)
     - 2.96 mV (0.25%)
     - filler row at (1152, 1758) um, centre of the spine
   * - VSS, workload
     - 1.75 mV (0.15%)
     - 2.19 mV (0.18%)
     - (1802, 1958) um, middle channel
   * - VDD, BIST
     - 8.27 mV (0.69%)
     - 10.33 mV (0.86%)
     - (1152, 1758) um, centre of the spine
   * - VSS, BIST
     - 7.83 mV (0.65%)
     - 9.79 mV (0.82%)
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
     - 17.8%, 14.2% (cell pin)
     - 17.2%, 13.8% (cell pin)
     - 16.2%, 13.0% (cell pin)
     - 20.7%, 16.6% (cell pin)
   * - Metal2
     - 0.4%, 0.3% (via metal)
     - 0.3%, 0.2% (via metal)
     - 1.1%, 0.9% (pad pin)
     - 0.7%, 0.6% (pad pin)
   * - Metal3
     - 0.2%, 0.2% (pad pin)
     - 0.5%, 0.4% (pad pin)
     - 1.1%, 0.9% (pad pin)
     - 2.0%, 1.6% (pad pin)
   * - Metal4
     - 1.5%, 1.2% (macro pin)
     - 1.5%, 1.2% (macro pin)
     - 8.9%, 7.1% (macro pin)
     - 10.3%, 8.2% (macro pin)
   * - Metal5
     - 2.2%, 1.8% (macro strap)
     - 2.3%, 1.8% (macro strap)
     - 12.8%, 10.2% (macro strap)
     - 14.9%, 11.9% (macro strap)
   * - TopMetal1
     - 2.8%, 2.2% (ring)
     - 2.2%, 1.8% (ring)
     - 16.8%, 13.4% (ring)
     - 12.1%, 9.7% (ring)
   * - TopMetal2
     - 1.0%, 0.8% (ring)
     - 1.6%, 1.3% (ring)
     - 5.7%, 4.6% (strap)
     - 10.0%, 8.0% (ring)
   * - Via1
     - 32.7%, 26.2% (rail stack)
     - 37.1%, 29.7% (rail stack)
     - 40.0%, 32.0% (rail stack)
     - 48.5%, 38.8% (rail stack)
   * - Via2
     - 32.7%, 26.2% (rail stack)
     - 37.1%, 29.7% (rail stack)
     - 40.1%, 32.1% (rail stack)
     - 48.5%, 38.8% (rail stack)
   * - Via3
     - 32.7%, 26.2% (rail stack)
     - 37.1%, 29.7% (rail stack)
     - 40.0%, 32.0% (rail stack)
     - 48.5%, 38.8% (rail stack)
   * - Via4
     - 32.7%, 26.2% (rail stack)
     - 37.1%, 29.7% (rail stack)
     - 64.3%, 51.4% (macro via)
     - 58.8%, 47.0% (macro via)
   * - TopVia1
     - 6.0%, 4.8% (macro via)
     - 7.4%, 5.9% (macro via)
     - 34.9%, 27.9% (macro via)
     - 47.7%, 38.2% (macro via)
   * - TopVia2
     - 3.2%, 2.6% (pad via)
     - 0.9%, 0.7% (ring via)
     - 20.5%, 16.4% (pad via)
     - 5.8%, 4.6% (ring via)

Figures on SRAM pins, straps and vias rest on the SRAM abstracts, whose
supply pins stand for the macros' own grid. Every figure is under the bar.
The worst is a Via4 array on a ``VDD!`` stub of ``u_bank_9`` in BIST, at
64.3% of the DC limit, 0.92 of the bar, after ECO 1 widened the north
banks' periphery straps. On release 1.0's grid the same array carried
105.2%, 1.50 of the bar (run b1). At the workload the worst is the VSS
via stacks from the rails to the straps, at 53% of the bar.

Views
-----

``make views`` writes the hand-off views into ``views/`` of the build folder
(``BUILD``). Every view is made from the final layout after the ECO, the
DEF ``pnr/6_final.def`` from which the database that sign-off reads
(``final/felsite_chip.odb``) is written. The place-and-route tool cannot
read that database, so it reads the DEF with the same abstracts. The
timing views are made in functional mode, one session a corner, each with
only that corner's libraries loaded.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
   * - ``final/felsite_chip.gds``
     - layout with seal ring and metal and Activ fill
     - the final stage (``flow/finish.tcl``)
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
     - nominal parasitics
     - ``extract_parasitics`` with the platform's ``IHP_rcx_patterns.rules``
   * - ``views/felsite_chip_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints of each mode, with propagated clocks
     - ``constraints/MODE.sdc`` read in its own mode and written back
   * - ``views/felsite_chip_slow_1p08V_125C.lib``,
       ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing model of the chip in functional mode
     - ``write_timing_model`` on the SPEF with its capacitance scaled by
       1.12, 1.0 and 0.88, as sign-off scales it

``flow/views.mk`` holds the rules and ``flow/handoff.tcl`` the sessions.
Note that the timing views carry no on-chip variation: the ±5% derates of
``constraints/environment.sdc`` must be applied to the cell by its reader.
The SDC's driving cell does not enter the model, and path exceptions with
``-through`` or ``-to`` are left out of it, which can only make the model
tighter than sign-off.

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
     - design name, ports, nets with parasitics for every routed net of the
       DEF, the file complete
   * - SDC
     - one for each mode, read as Tcl, its clocks, port delays, loads and
       derates those of the mode's own SDC
   * - Liberty
     - parses, every port with its direction and the supply pins, corner in
       the library name with its ``nom_voltage`` and ``nom_temperature``,
       port timing within the board budgets of ``constraints/func.sdc``
   * - all Liberty views
     - every delay table of the slow view slower than the typical one, and
       that slower than the fast one, at every point of the slow view's
       index (1320 points)

Input setup and hold constraints are taken at their worst over the whole
table. Output delays are taken at the board load of ``environment.sdc``
with the ±5% derate applied, worst over the clock pin's slew, and the host
bus is judged against the delay of ``pix_out_clk`` at the same slew. No
clock uncertainty is added. The least margins of the views are:

.. list-table::
   :header-rows: 1

   * - budget
     - slow
     - typical
     - fast
   * - sensor bus setup
     - 3.35 ns
     - 3.47 ns
     - 3.58 ns
   * - sensor bus hold
     - 0.21 ns
     - 0.52 ns
     - 0.71 ns
   * - host bus setup
     - 0.28 ns
     - 2.40 ns
     - 3.55 ns
   * - host bus hold
     - 2.35 ns
     - 0.89 ns
     - 0.13 ns
   * - ``tdi`` and ``tms`` setup
     - 15.43 ns
     - 16.50 ns
     - 17.12 ns
   * - ``tdi`` and ``tms`` hold
     - 0.82 ns
     - 0.49 ns
     - 0.34 ns
   * - ``tdo`` late
     - 8.48 ns
     - 13.65 ns
     - 16.33 ns
   * - ``tdo`` early
     - 4.97 ns
     - 2.85 ns
     - 1.78 ns

Sign-off, which adds the clock uncertainty and credits the common clock
path, gave 0.28 ns of host bus setup at the slow corner and 0.21 ns of host
bus hold at the fast one.

The views were made by ``make views check-views`` from the build of run f6
(commit 98426a5), after its sign-off run, with ``JUDGED`` set so that no
step of the layout could run again. Their margins equal those of the table,
which came from an earlier copy of the same layout (the same final DEF,
SHA-256 ``1edf45bad359...``). All 11 checks passed. With the pin ``tdo``
removed from a copy of the LEF, the LEF check failed (``pins missing
['tdo']``) and the command exited 1.

Not checked
~~~~~~~~~~~

* The Liberty views' arcs beyond the port budgets: clock tree paths, pulse
  widths, minimum periods, pin capacitances and limits. The output pads'
  ``max_capacitance`` (0.66 to 6.5 pF) lies below the 10 pF board load,
  which sign-off accepts for the pads under ``[[timing.macro_pin]]``.
* Scan ports in shift mode. In functional mode ``scan_out`` is held low and
  ``scan_in`` reaches only the heads of the chains, so none of the 16 scan
  ports has an arc against ``tck``. The shift and BIST modes have no timing
  view.
* The values of the SPEF. Seven nets driven by repair buffers have no load
  and no wire (``net1208``, for example), so they have no parasitics.
* The layout and the netlist beyond the points above. Design rules, LVS and
  equivalence are sign-off's.
* The SRAMs' fast views, which the kit characterizes at -55 °C, in a corner
  that is otherwise at -40 °C.
