l1: sign-off's logic checks on the placed netlist
==================================================

Before any routing, sign-off's netlist checks were run on the placed
database (``build/pnr/3_3_detail_place.def`` written out as a database by
OpenROAD with the pad abstracts, since sign-off's reading of a DEF leaves
out the pad library outside an early run). The first run (commit 0acec95
plus the reset-synchronizer fix below under test) gave:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 7 s
   FAIL  crossings    4 of 8 items passed, 13 s
        fail unlisted/func: 24 crossings with no [[crossing]] entry:
          u_core.u_cordic.g_iteration[12].g_inner.y_register[3] (pix_clk) to scan_out[0] (tck) ...
        fail unlisted/shift: 3243 crossings with no [[crossing]] entry:
          pix_in_data[9] (asynchronous) to u_core.u_rx.beat[9] (tck) ...
        fail reset/rst_n: in mode bist, rst_n to u_core.u_lbuf.g_column[0].g_channel[0].target[1]:
          stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else
   PASS  equiv        6 of 6 items passed, 14 s

Three causes were found.

- Synthesis had built the reset synchronizer's test bypass
  (``test_mode ? rst_n : stage_1``) as ``a21o(rst_n, stage_1, mux)``, which
  is the same function but leaves a structural path from the raw reset
  around the synchronizer to every ``pix_rst_n`` register. The bypass is
  now an instantiated ``sg13g2_mux2_1`` cell, kept by synthesis.
- The scan chains' tails drove the ``scan_out`` pads directly, so in the
  functional modes a ``pix_clk`` register drove a port timed by ``tck``.
  Each tail now reaches its pad through an AND with ``test_mode``, which
  holds ``scan_out`` low outside test mode as the RTL does.
- The BIST request and done synchronizers, the pass flags qualified by
  done, and the shift mode's bypassed reset and steady sensor bus were not
  listed. They are now entries of ``signoff/felsite_chip.toml``.

After the changes (commit 735aa55 and d41f021):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - 6 of 6 items
   * - crossings
     - 11 of 11 items (the shift-mode entry is taken on its reason alone)
   * - equiv
     - 6 of 6 items, test_mode held at 0
   * - rtl
     - 7 of 7 items; 163 of 20,338 compare points (the CORDIC's final phase
       sum) rest on 20,000 random cycles, not on a proof
   * - size
     - 25,386 of the 62,000-cell ceiling
   * - gatesim
     - 24 of 24 items: every bench run on the synthesized and the placed
       netlist from three random starts and from all ones, 481 s

The equivalence proof of CI now compares ``scan_out`` too, since the AND
gates make it 0 with ``test_mode`` held at 0.
