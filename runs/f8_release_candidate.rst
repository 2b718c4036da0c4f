f8: whole run of the release 1.1 candidate
==========================================

Commit 7463cf5 holds the bench's new phases (``bist_in_frame`` in
``mbist``, ``tms_in_bist`` in ``reset_tap``, ``reset_edges`` in
``reset_both``), the own check ``reset-edges``, the variant ``-bist``, ECO 1
and its configuration. ``build/`` was pointed at an empty folder and
``make signoff THREADS=8`` was run in the checkout: the flow and ECO 1 in
16 minutes, then the release checks of both layouts and the BIST variant
side by side in 64 minutes, then the own checks.

.. code-block:: text

   SIGNOFF FAIL felsite_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS felsite_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL felsite_chip-eco1-bist (not signed off): 2 passed
   scan shift: 8 of 8 chains shift through exactly their length
   reset xcheck: no control output unknown after reset, pix_out_data known whenever valid
   reset edges: slow: 103 releases pass, ... no timing-check violation, no control output unknown
   reset edges: fast: 69 releases pass, ... no timing-check violation, no control output unknown
   power density: pass, 0 items over their limits or unjudged
   check_floorplan: build/pnr/3_3_detail_place.def meets the floorplan and scan targets
   manifest: 19 files of build match
   eco1 manifest: 23 files of build match

The layouts are reproduced exactly: release 1.0's final DEF and database
have the sums of f6 (``1edf45bad359...``, ``6e94374fd806...``) and ECO 1's
routed DEF that of g1 (``b9243b083ea3...``). ECO 1 passed every check with
the release bars. Release 1.0's layout passed every check but ``record``:

.. code-block:: text

   FAIL  record       17 of 18 items passed
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_march_end_ns, bench_march_start_ns

The bench prints the BIST window of ``test=mbist`` since commit 57db36a, and
sign-off records every printed figure. ECO 1's run g1 had recorded them
under its own name, but no run had recorded them for ``felsite_chip``. A run
of the bench checks with ``--record`` wrote the two rows (commit 066bf16,
4,355 and 106,765 ns, as ECO 1 has them), and run
:doc:`f9 <f9_release>` repeats the whole ``make signoff`` on that commit.

.. list-table:: Figures of the two layouts
   :header-rows: 1

   * - figure
     - release 1.0's layout
     - ECO 1
   * - setup, hold (ns)
     - +0.278, +0.109
     - +0.278, +0.109
   * - power at the workload (mW), drop
     - 52.493, 0.198%
     - 52.495, 0.197%
   * - power in BIST (mW), drop
     - 132.39, 0.691% (b1)
     - 132.39, 0.689%
   * - worst current density in BIST at 1.25 times, share of the bar
     - 1.50 (b1)
     - 0.92
   * - signal wire length (um)
     - 2,791,420
     - 2,790,917
   * - frozen against release 1.0
     -
     - 8 of 8, 0 cells added, removed or moved, 80 nets rerouted
   * - coverage, mutants
     - 99.6% lines, 93.8% branches, 30 of 30 and 20 of 20
     - the same
   * - gatesim
     - 24 of 24 items (96 runs)
     - 24 of 24 items (96 runs)

The longest bench run is now ``reset_tap`` with 331,877 pixel clocks. After
the run, ``make eco1-views eco1-picture`` on this build wrote ECO 1's
hand-off views (``check-views`` 11 of 11) and ``doc/images/routed.png``.
