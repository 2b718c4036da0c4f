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
board sees the data lag the clock by the on-chip difference only; the
closing of this budget after the clock tree is open work (see the README).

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
