s1: first synthesis and the CORDIC iteration count
===================================================

The whole RTL was synthesized at 16 CORDIC iterations (``make synth``,
commit 78a9e7d) with the slow-corner Liberty and a 10 ns pixel clock.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (pads and macros included, buffers and ties left out)
     - 24,931
   * - buffers
     - 1,623
   * - ties
     - 2
   * - all cells
     - 26,556
   * - registers
     - 5,344
   * - clock estimate
     - missed by 0.02 ns, by the synthesis layout estimate

The plan's estimate is 31,000 cells. The pass-two datapath came out
smaller than planned (9,106 cells against 11,400), because interpolation
and subtraction share one datapath over the four components of a pixel and
the CORDIC's X and Y are as narrow as their bounds allow. A trial of the
datapath alone gave 8,409 cells at 13 iterations, 9,106 at 16 and 9,684 at
18, about 290 cells an iteration. No count from 13 to 18 reaches 31,000, so
18 iterations, the nearest, were chosen. Run s2 (commit d45b547)
synthesized the RTL at 18 iterations:

.. list-table::
   :header-rows: 1

   * - figure
     - 16 iterations (s1)
     - 18 iterations (s2)
   * - logic cells
     - 24,931
     - 25,311
   * - buffers
     - 1,623
     - 1,696
   * - all cells
     - 26,556
     - 27,009

Each iteration adds about 190 cells after flat synthesis. The latency is
47 clocks beyond 16 line periods at 18 iterations, against the bound of
64, and every bench run passes at 18 iterations.
