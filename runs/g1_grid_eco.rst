g1: ECO 1, the north banks' periphery straps
============================================

Run :doc:`b1 <b1_bist_signoff>` found four Via4 arrays on the ``VDD!``
stubs of the north banks over the current-density bar in memory BIST. The
release's RTL and layout scripts stay as they are, so the mend is an ECO on
release 1.0's routed database, ``eco/periphery_grid.tcl`` (``make eco1``).

It reads ``pnr/5_3_eco.odb``, the routed design that the release's finishing
stage reads, and works on the four north banks (``u_bank_4``, ``u_bank_5``,
``u_bank_9`` and ``u_bank_10``). It finds the Metal5 VDD stripes that cross
each bank's ``VDD!`` stubs (the stubs shorter than half the macro; the
decoder column's full-height ``VDD!`` pins are left out) and widens each by
1 um on both sides, to 4.4 um. Every Via4 and TopVia1 array under a widened
stripe is rebuilt from its own via parameters with as many rows as the new
width takes. Signal nets with a Metal5 wire or via within 0.6 um of a
widened stripe lose their wires and are routed again incrementally, with
antenna repair after global routing, and the router runs until no marker is
left (at most three rounds). The release's finishing stage
(``flow/finish.tcl``) and database export then run unchanged in
``eco1/``. A first version that widened the stripes over all 14 macros
left one TopMetal1 spacing marker between two TopVia1 pads of one net over
bank 2 after three rounds, so the mend was narrowed to the banks where the
current crowds.

.. code-block:: text

   periphery straps widened: 10, vias rebuilt: 760
   periphery nets rerouted: 24
   [INFO GRT-0302] Inserted 25 jumpers for 24 nets.
   router violations: 0, antenna violations: 0

``signoff/felsite_chip_eco1.toml`` judges the ECO with the same limits, and
its ``[frozen]`` table compares it with release 1.0's final database. The
whole run (commit 86bd982 with the bench of 57db36a, on the build of f6,
``-j 6``) gave ``SIGNOFF PASS felsite_chip-eco1: 30 passed`` and recorded
its figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         ports, netlist, logic, clock_tree, placement, pins, pin_order, outline: 0 changes
         cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 80
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF PASS felsite_chip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``-bist`` variant on the ECO gave the same 132.4 mW and drops of 0.69%
(VDD) and 0.65% (VSS), and the own current-density check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (f6, b1)
     - ECO 1 (g1)
   * - worst VDD Via4 array in BIST, share of the bar
     - 1.50 (30 cuts, 0.456 mA)
     - 0.92 (54 cuts, 0.502 mA)
   * - arrays over the bar in BIST
     - 4
     - 0
   * - setup, hold
     - +0.278, +0.109 ns
     - +0.278, +0.109 ns
   * - workload power, drop
     - 52.49 mW, 0.197%
     - 52.49 mW, 0.197%
   * - signal wire length
     - 2,791,420 um
     - 2,790,920 um

The worst array now takes more current than before, since the wider stripe
has less resistance, but spreads it over 54 cuts. The VSS arrays were not
changed; their worst in BIST is 0.84 of the bar. The margin left on the
worst VDD array, 8%, is small, and a further mend would add stripes over the
periphery between the present ones.
