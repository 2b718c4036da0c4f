f3: sign-off after the ECO stage and the fill fix
==================================================

The flow of commit fa3a3f2 (ECO stage in the chain, fill on the 5 nm grid,
3.5 um around the top metals) was built in ``build/`` at 8 threads
(``make final`` and the database export, 4 min from detailed routing) and
judged by ``signoff run signoff/felsite_chip.toml --only
logic,timing,layout,decks -j 10`` (35 min):

.. code-block:: text

   PASS  size structure placement crossings grid antenna equiv parasitics slack corners
         macros constrained clocks sdc exceptions power ir routing rtl drc lvs
   OPEN  electrical   19 of 28 items passed
        (capacitance/*: u_pad_tdo/pad 1.017e+04 fF, at most 1e+04, listed in signoff/pending)
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   figures: setup_slack_ns=0.1459 hold_slack_ns=0.031672 power_mw=53.617
            wire_length_um=2.7583e+06 cell_area_um2=6.6438e+05
   SIGNOFF PARTIAL felsite_chip (not signed off): 21 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - f2 (before the ECO)
     - f3
   * - worst setup, every mode and corner
     - +0.144 ns
     - +0.146 ns
   * - worst hold
     - -0.003 ns (pix_in_data[14])
     - +0.032 ns
   * - electrical items passed
     - 16 of 28
     - 19 of 28 (the rest is the tdo pad alone)
   * - DRC markers outside black boxes
     - 3,239,580 (fill off grid, TM2Fil.c)
     - 0
   * - LVS
     - 27 of 27
     - 27 of 27

The function group (bench, coverage, mutants, gatesim) was not repeated on
this build; it passed in f2, whose netlist the ECO changed by 181 buffers
and 114 resized cells, and ``equiv`` and ``rtl`` pass on the new one. The
project's own checks on this build: the scan shift through all eight
chains and the four-state reset check pass on ``build/pnr/6_final.v``; the
current-density check on sign-off's workload currents leaves 18,062 Metal1
segments unjudged and fails (listed in ``signoff/pending``).

While this run went on, a later ``make`` at 3 threads rebuilt ``build/pnr``
from the scan swap on, because a stamp had been overwritten by a run with a
different ``PNR_DIR``, and rewrote the GDS at 08:47. The decks copied the
GDS at 08:56, so they judged that rebuilt GDS against the database exported
at 08:35 from the 8-thread build; sign-off's first step holds the GDS to the
database (the same cells in the same places, every wire and via), and it
passed, so the two builds gave the same layout.
