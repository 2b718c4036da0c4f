c1: clock trees and repair after the tree
=========================================

Run c1 took the placed design through two new stages, the clock trees
(``flow/cts.tcl``, stage 4_1_cts) and timing repair after the tree
(``flow/repair.tcl``, stage 4_2_repair), with 4 threads. The trees took
2.8 s and the repair 25 s (3.9 GB at its peak). Every figure below is from
the router's timer with placement wire estimates and propagated clocks, each
mode and corner in a session of its own.

The pixel clock enters at ``pix_in_clk`` and reaches 5,394 sinks through the
clock mux: 5,379 registers, many of them behind 76 clock gates, the 14 SRAM
clock pins and the ``pix_out_clk`` pad. The tree builder made 1,070 buffers
in 11 to 12 levels with at most eight loads each, and 25 for the 66 TAP
registers on ``tck``, which it delayed to the main tree's latency. No clock
gate was left driving registers without a buffer.

Placement had left the scan enable as 1,127 buffers and inverter pairs up to
31 deep. The tree stage takes them out and builds the enable's tree afresh
from the 5,455 sinks' places: one root buffer and four levels of 2, 11, 86
and 682 buffers. Repair keeps that tree as built, so hold repair delayed
``tms`` ahead of the enable gate, with two delay cells, and not inside the
tree.

South bands
-----------

The receiver and formatter registers lie in the south bands, which the
legalizer keeps for their members. The first tree left their leaf buffers
just above the band, up to 430 um from the registers, and the clock slew at
``u_core.u_tx.pix_out_data[0]`` reached 342 ps at the slow corner and 223 ps
at the typical one, against 150 ps allowed at typical. A tree buffer whose
loads all lie in one band now joins that band before legalizing, and so does
a buffer that drives only such buffers. The largest clock slew at a register
pin is now 135 ps at the slow corner, 88 ps at the typical and 65 ps at the
fast, and the spread of the pixel clock's latency at the registers fell from
196 to 94 ps at the slow corner.

Host bus
--------

The host bus data must lag the forwarded clock at the pins by 1.05 to 5.7 ns
at both corners. Hold repair met the lag at the fast corner with up to nine
cells on each output, but those cells are about 2.4 times slower at the slow
corner, and setup there had nothing left:

.. code-block:: text

   Startpoint: u_core.u_tx.pix_out_data[6]$_DFF_PN0_
   Endpoint: pix_out_data[6] (output port clocked by pix_out_clk)
      0.53    2.85 ^ u_core.u_tx.pix_out_data[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
      0.19    3.04 ^ hold15173/X (sg13g2_buf_2)
      ...
      0.67    7.31 ^ hold15143/X (sg13g2_dlygate4sd2_1)
      4.79   12.11 ^ u_pad_pix_out_data_6/pad (sg13g2_IOPadOut16mA)
      6.13   16.13   clock network delay (propagated)
             12.11   data required time
              0.00   slack (MET)

After hold repair, each delay cell on a host bus path now steps down a size
while that raises the smaller of the output's fast hold slack and slow setup
slack. The worst bus output then had 0.19 ns of hold slack at the fast corner
and 0.31 ns of setup slack at the slow one, where it had 0.30 and 0.00 ns.
The repair session, which holds all three modes at both corners, read these
slacks within 10 ps of sessions with one corner loaded. The lag is 1.05 ns
plus the hold slack and 5.70 ns less the setup slack:

.. list-table::
   :header-rows: 1

   * - host bus lag
     - slow
     - fast
   * - least
     - 3.54 ns
     - 1.24 ns
   * - most
     - 5.39 ns
     - 2.30 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - placed, ideal clocks
     - tree, before repair
     - after repair
   * - func slow, setup / hold
     - +0.64 / -0.52 ns
     - +1.20 / -1.81 ns
     - +0.31 / +0.19 ns
   * - func fast, setup / hold
     - +3.54 / -0.22 ns
     - +5.25 / -1.44 ns
     - +3.40 / +0.10 ns
   * - shift slow, setup / hold
     - +9.76 / -0.52 ns
     - +7.22 / -2.01 ns
     - +8.02 / +0.20 ns
   * - shift fast, setup / hold
     - +16.06 / -0.22 ns
     - +15.50 / -0.92 ns
     - +15.82 / +0.10 ns
   * - bist slow, setup / hold
     - +0.64 / +0.03 ns
     - +1.20 / -1.81 ns
     - +0.31 / +0.19 ns
   * - bist fast, setup / hold
     - +3.54 / -0.01 ns
     - +5.25 / -1.44 ns
     - +3.40 / +0.10 ns
   * - setup TNS, every mode and corner
     - 0.00 ns
     - 0.00 ns
     - 0.00 ns
   * - design area
     - 3,769,294 um2 (53.2%)
     - 3,788,844 um2 (53.5%)
     - 3,807,037 um2 (53.7%)

Hold repair added 1,276 cells with a margin of 0.1 ns. The worst hold paths
before repair ran from ``scan_in`` into registers that the tree now clocks
2.2 ns late at the slow corner, and the sensor bus missed hold by 0.75 ns
there. Setup repair found no path under its margin.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - pixel clock latency at the registers, early and late midway
     - 2.12 to 2.21 ns, mean 2.16
     - 0.91 to 0.98 ns, mean 0.93
   * - port registers of the pixel buses from that mean
     - 0.06 ns at most (``u_tx``)
     - 0.04 ns at most
   * - ``tck`` latency in shift mode, every register
     - 2.30 to 2.40 ns
     - 1.00 to 1.06 ns
   * - SRAM clock pins (late) and the read capture register (early)
     - 2.33 and 1.99 ns, read slack +1.52 ns
     - 1.01 and 0.87 ns
   * - hold into the SRAM pins
     - +0.21 ns
     - +0.10 ns
   * - sensor bus hold
     - +0.19 ns
     - +0.61 ns
   * - ``tms`` to every scan enable pin, setup / hold (shift)
     - +16.94 / +0.64 ns
     - +18.58 / +0.19 ns
   * - worst slew at a scan enable pin
     - 0.28 ns
     - 0.14 ns

The tree builder gives the pixel tree a skew of 66 ps by its own count, at
a latency of 2.16 to 2.22 ns at the slow corner. ``report_clock_skew`` reads
about 1 ns, because it counts the clock gates, which sit earlier in the tree,
as targets.

Open
----

- ``flow/report_corner.tcl`` times ideal clocks, so after the tree it needs
  ``set ::clock_tree_built 1`` before ``read_sdc`` and
  ``set_propagated_clock [all_clocks]`` after it. The figures here come from
  a copy with those two lines. As it stands it reads -3.73 ns of setup at
  the slow corner on the host bus, whose delay cells it sets against an
  ideal forwarded clock.
- ``repair_design`` puts chains of up to nine buffers on the reset nets, some
  of them stacked within a few microns of each other, for nets ahead of
  reset pins that switching neighbours could flip. A chain of eight from
  placement stands on a line-buffer net. Neither fails timing.
- 38 output pad pins break the pads' own slew and capacitance limits under
  the 10 pF board load, as at placement.
- The tree builder moved some clock gates up to 1 mm towards their
  registers.
- Setup repair rebuilt 10 cones of logic. The repaired netlist
  (``4_2_repair.v``) was proved equal to the RTL by ``make equivalence`` with
  ``PLACED_NETLIST`` set to it, with ``test_mode`` held at 0, so the scan
  enable tree was compared in functional mode only. Routing, extraction and
  sign-off's clocks check were not run.
