v1: views of every mode, checked against sign-off
==================================================

Release 1.1's hand-off views covered the functional mode only: three
Liberty views, no arc for the 16 scan ports, no timing view of the shift and
BIST modes, no on-chip variation, and a SPEF whose values nobody compared.
This run made the views of every mode from ECO 2's layout (h1) and checked
them against that layout's sign-off run, on the build of this session
(commits 9e85f91 and after, ``make eco2-view-checks THREADS=6``).

What was changed
----------------

* Nine Liberty views, ``felsite_chip_MODE_CORNER.lib``, each written in a
  session of its own with that corner's libraries and the mode's own SDC
  (``constraints/func.sdc``, ``shift.sdc``, ``bist.sdc``), with the SDC's
  ``set_driving_cell`` lines left out so that the board's driver enters only
  at the reader.
* Beside each, ``felsite_chip_MODE_CORNER.derate.sdc``: the derates that a
  reader applies to the chip's instance (below).
* Hand-off SDCs at the chip's boundary, from ``constraints/handoff/``: clocks,
  case analysis, port budgets, and ``set_false_path`` on the paths that
  sign-off bounds inside the chip. Release 1.1's were the modes' own SDCs
  written back, and its ``func`` and ``bist`` SDCs named 256 cells and one
  pin inside the chip, which a reader of one cell cannot resolve.
* The SPEF extracted by the open tool from the final database, as sign-off
  extracts it. The router's own extraction of the same layout, which made
  release 1.1's SPEF, differed from sign-off's parasitics by more than 1% at
  33,766 of 36,857 nets, up to 83% on one (``_21241_``, 0.117 fF against
  0.204 fF).

What the first timing comparison showed
---------------------------------------

``scripts/check_view_timing.py`` times each view as a reader would and
compares every port's worst setup and hold slack with sign-off's. Its first
runs, on the ``func`` slow view, found three causes:

* The views' check arcs carry sign-off's derates: the sensor bus matched
  sign-off within 16 ps without any derate. Their delay arcs do not: with no
  derate the host bus was 0.55 ns optimistic in both setup and hold, and
  ``tdo`` 0.61 ns in setup and 0.24 ns in hold, which is 5% of their paths.
* With ±5% on the chip's delay arcs and on the forwarded clock's, the host
  bus turned pessimistic in both setup and hold (up to 0.38 ns with the
  board driver derated too, table below): sign-off credits the clock path
  that the forwarded ``pix_out_clk`` shares with the host bus registers
  (0.282 ns of clock reconvergence pessimism at the slow corner, on
  ``pix_out_data[7]``), which a reader of one cell cannot see.
* ``rst_n``, ``trst_n`` and ``scan_in`` (setup) were 2.1 to 2.6 ns
  optimistic: sign-off bounds them with ``set_max_delay
  -ignore_clock_latency``, and the views' check arcs subtract the clock
  latency inside the chip. In shift mode the host bus, bounded the same way
  at registered outputs, was 2.8 ns pessimistic, the launch clock's latency.

The fixes: the derate file beside each view (data arcs 0.95 and 1.05, the
forwarded clock's arc raised by the shared path's credit over its delay,
which gives factors near 1), and the boundary SDCs leave the ports bounded
inside the chip out, which the check accepts only where the mode's own SDC
bounds them so. The layout's own timing session was first run in the
router and differed from sign-off's table by up to 37 ps (``rst_n``, 10 ps
on ``tms``); in the open tool that sign-off uses it matched at every port.

Result
------

.. code-block:: text

   view timing: func_slow_1p08V_125C: 74 of 74 port slacks of sign-off's table matched by the layout session
   view timing: func_typ_1p20V_25C: 75 of 75 port slacks of sign-off's table matched by the layout session
   view timing: shift_slow_1p08V_125C: 65 of 65 port slacks of sign-off's table matched by the layout session
   view timing: func slow_1p08V_125C: 10 ports bounded inside the chip by a set_max_delay that ignores clock latency, left out of the hand-off SDC; least sign-off slack 7.032 ns (rst_n)
   view timing: shift slow_1p08V_125C: 28 ports bounded inside the chip by a set_max_delay that ignores clock latency, left out of the hand-off SDC; least sign-off slack 10.517 ns (pix_out_data[5])
   view timing: func slow_1p08V_125C setup: least margin 0.274 ns (pix_out_data[7]), largest difference -0.037 ns (tdo)
   view timing: func slow_1p08V_125C hold: least margin 0.204 ns (pix_in_data[9]), largest difference -0.030 ns (scan_in[3])
   view timing: func fast_1p32V_m40C hold: least margin 0.201 ns (pix_out_valid), largest difference -0.023 ns (scan_in[3])
   view timing: shift slow_1p08V_125C setup: least margin 7.307 ns (scan_out[0]), largest difference -0.055 ns (scan_out[4])
   view timing: PASS, 9 views within -0.15 and +0.02 ns of sign-off at every port
   spef: routed nets in the DEF 36804, nets in the hand-off SPEF 36804, in sign-off's 36804, compared 36804
   spef: largest capacitance difference 0.0000%
   spef: largest resistance difference 0.0000%
   spef: PASS, every routed net within 1% of sign-off's parasitics
   PASS  liberty shift slow_1p08V_125C: library felsite_chip_shift_slow_1p08V_125C, 51 pins, arcs for each of the 18 ports with a board budget in shift; 1 port that the mode doesn't use left out
   check-views: 28 passed, 0 failed

510 port checks were compared, from -0.055 ns (pessimistic, ``scan_out[4]``
setup in shift at the slow corner) to +0.013 ns (optimistic, ``tms`` setup
in shift at the slow corner); 144 are bounded inside the chip. The table of
every mode and corner is in doc/integration.rst.

Before and after
----------------

Release 1.1's func views, read as its notes said (±5% on every arc of the
cell), with the new boundary SDC, against release 1.1's sign-off slacks
(a ``--only slack,parasitics`` run on its build), and release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's views
     - release 1.2's views
   * - modes with views
     - ``func``
     - ``func``, ``shift``, ``bist``
   * - scan ports with arcs against ``tck``
     - none
     - all 16, in ``shift``
   * - host bus setup, slow: view (sign-off)
     - -0.110 ns (+0.278)
     - +0.274 ns (+0.278)
   * - host bus hold, fast: view (sign-off)
     - 0.041 ns (0.209)
     - 0.201 ns (0.209)
   * - ``tdo``, slow: largest difference from sign-off
     - -3.422 ns setup, +2.107 ns hold
     - -0.037 ns setup, -0.011 ns hold
   * - port checks over the bounds (func, three corners)
     - 117 of 198 compared; its own SDCs could not be read at all
     - none of 510, all modes
   * - SPEF nets more than 1% from sign-off
     - 33,766 of 36,857
     - none of 36,804
   * - nets of the DEF without parasitics
     - 7 (driven by the cells that ECO 2 removed)
     - none

Which derates are right
-----------------------

The same nine views with other derates (``--derate none`` and
``--derate environment`` of the check):

.. list-table::
   :header-rows: 1

   * - derates at the reader
     - port checks over the bounds
     - worst difference
   * - the file beside each view
     - none of 510
     - -0.055 ns
   * - none
     - 180
     - +0.634 ns (``scan_out[0]`` setup, shift, slow)
   * - sign-off's ±5% on every cell, the chip and its forwarded clock
       included
     - 108
     - -0.378 ns (``pix_out_valid`` setup, bist, slow)

Seen to fail
------------

* ``make view-timing-faults``: with the setup tables of ``pix_in_data[3]``
  in the func slow view raised by 0.2 ns the check failed with
  ``pix_in_data[3] setup: view 4.2862 ns, sign-off 4.4996 (-0.2135)``; with
  them lowered, ``view 4.6862 ns, sign-off 4.4996 (+0.1865)``.
* ``check_spef.py`` on release 1.1's views and sign-off: 33,766 nets
  beyond 1%, exit 1. On a SPEF of release 1.1's database extracted as
  sign-off does, it passed the values and failed on the seven nets without
  wire, such as ``net1208 has no wire and no parasitics; it joins
  rebuffer1208/Y``.
* ``check_views.py`` before the modes' unused ports were named: it failed
  the func views for ``scan_in`` with no arcs against ``tck`` and the shift
  views for ``tdi``.
* ``make check-unloaded`` on release 1.1's final database: exit 1, seven
  cells (h1).
