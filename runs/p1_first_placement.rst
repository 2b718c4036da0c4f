p1 and p2: first placement of the whole chip
=============================================

Run p1 (commit 8e60772) took the netlist of s1 through the floorplan, scan
swap, grid, global placement, stitching and detailed placement
(``make place``, 8 threads, 10 s in all). The placed design was 53.1% of
the core, every stage was legal and the grid passed ``check_power_grid``.
One setup path failed at the slow corner:

.. code-block:: text

   Startpoint: u_core.u_tx.pix_out_data[0]$_DFF_PP0_
   Endpoint: pix_out_data[0] (output port clocked by pix_out_clk)
      1.11    1.11 ^ u_core.u_tx.pix_out_data[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.52    1.63 ^ rebuffer6212/X (sg13g2_buf_2)
      4.54    6.17 ^ u_pad_pix_out_data_0/pad (sg13g2_IOPadOut16mA)
           5.70   data required time
          -0.47   slack (VIOLATED)

The output register drove its pad and also the next scan input through a
long wire: the stitching had ended chain 4 on it, so the register also
drove the scan_out[4] wire to the east edge, and its clock-to-output rose
to 1.11 ns. Two changes followed. A chain may no longer end on a register
that drives a pad, and detailed placement repairs setup with a margin of
0.1 ns before it legalizes.

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2 (commit 0acec95)
   * - worst setup, slow
     - -0.47 ns
     - +0.66 ns
   * - TNS, slow
     - -0.47 ns
     - 0.00 ns
   * - worst hold, slow
     - -0.51 ns
     - -0.51 ns
   * - worst hold, fast
     - not timed
     - -0.21 ns
   * - design area
     - 3,761,033 um2
     - 3,759,486 um2

The hold misses are into the SRAM data pins (``A_DIN``) with ideal clocks,
where the macros ask about 1 ns of hold at the slow corner. They are left
to the hold repair after the clock tree, which will also place the SRAM
clock pins. The shift and bist modes were not timed at placement; the
constraints of all three modes were read on the placed design by
``make check-constraints`` and ``signoff run --early``, which passed.
