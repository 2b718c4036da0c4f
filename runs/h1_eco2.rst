h1: ECO 2, the cells whose outputs drive nothing
================================================

Release 1.1's final database held seven inverters whose outputs reach no
pin (``net1208``, for example), against the specification's rule that every
cell serves the function. The release's RTL and layout scripts stay as they
are, so the cells are removed by an ECO on release 1.1's final layout,
``eco/unloaded_cells.tcl`` (``make eco2``).

The query
---------

``eco/unloaded.tcl`` holds the query, which the router and the open tool
both source: every instance with a signal output (``OUTPUT`` or ``INOUT``)
whose net is missing or reaches no other pin and no port. Physical-only cells
are left out by their master's class: ``CORE SPACER`` (fill and decap),
``CORE WELLTAP``, ``CORE ANTENNACELL``, ``ENDCAP``, ``PAD SPACER`` (pad
fillers and corners) and ``COVER`` (bond pads), and any master that the
database marks as fill. ``make check-unloaded CHECK_DB=build/eco1/final/felsite_chip.odb``
ran it in the open tool on release 1.1's final database (the one that its
sign-off judged) and failed, exit 1:

.. code-block:: text

   physical-only, left out: 4001 CORE_ANTENNACELL
   physical-only, left out: 226993 CORE_SPACER
   physical-only, left out: 67 COVER
   physical-only, left out: 178 PAD_SPACER
   unloaded: rebuffer1208 sg13g2_inv_1 Y net1208
   unloaded: rebuffer1209 sg13g2_inv_1 Y net1209
   unloaded: rebuffer1210 sg13g2_inv_1 Y net1210
   unloaded: rebuffer1211 sg13g2_inv_1 Y net1211
   unloaded: rebuffer1683 sg13g2_inv_4 Y net1683
   unloaded: rebuffer2287 sg13g2_inv_2 Y net2287
   unloaded: rebuffer5833 sg13g2_inv_1 Y net5833
   cells checked: 267256, outputs without a load: 7

No cell with several outputs had one of them unloaded, and no pad, macro or
tie cell was found.

The ECO
-------

The ECO reads ``eco1/pnr/6_final.odb``, the router's database that release
1.1's finishing stage wrote beside the final DEF from which the sign-off
database is exported (the router can't read the database that the open
tool writes). It removes every cell that the query finds, and then each
cell that drove only removed cells, until the query finds none; each removed
cell is written to ``eco2/pnr/removed_cells.txt`` with its round, its nets
and the cells that it drove. A net left with no pin is deleted with its
wire. The nets that lost a load and still have one are routed again
incrementally (the others went with their drivers), the vacated sites get
fill cells while every other fill cell stays in place, and the router runs
on the result. ``eco/stream.tcl`` then draws the picture, the seal ring,
the merged GDS and the metal and Activ fill with the release's scripts
(``flow/merge_gds.py``, ``flow/fill_gds.py``), and the release's
``flow/export_odb.tcl`` writes ``eco2/final/felsite_chip.odb``.

.. code-block:: text

   round 1: removed 7 cells
   round 2: removed 4 cells
   ...
   round 41: removed 1 cells
   unloaded cells removed: 60 in 41 rounds
   nets rerouted: 1 (net5829)
   fill cells added: 91
   router violations: 0, antenna violations: 0
   outputs without a load after the ECO: 0

The same script on release 1.0's router database (``pnr/6_final.odb``,
the same cells) removed the same 60 cells in the same order. The ECO takes
about 2.5 minutes at eight threads.

The removed cells
-----------------

``eco/trace_stages.tcl`` looked each removed cell up in the database of
every stage of the release build (``pnr/2_3_pdn`` to ``pnr/5_3_eco``) and
listed the pins that its output reached there.

.. list-table::
   :header-rows: 1

   * - cells
     - made by
     - what they drove
     - how they lost their loads
   * - ``_44048_`` (``sg13g2_tielo``)
     - synthesis, from the RTL's constant 0 on the eight ``scan_out``
       ports
     - until the grid stage, the ``c2p`` pins of all eight ``scan_out``
       pads
     - the tie tree below lost its loads (below)
   * - 57 inverters and buffers ``rebuffer*``: ``rebuffer8967`` after the
       tie and ``rebuffer8968`` (``sg13g2_inv_16``), then a branch of 8
       cells ending in ``rebuffer2287`` and one of 8 cells to
       ``rebuffer1154``, which splits into 6 cells ending in
       ``rebuffer1683`` and 33 ending in ``rebuffer1208`` to
       ``rebuffer1211``
     - the global placement stage's ``repair_design``
       (``flow/global_place.tcl``, stage 3_1), which buffered the tie's
       long net across the die to the pads
     - at 3_1: the ``c2p`` pins of ``scan_out[0]`` to ``scan_out[3]``
       directly from ``rebuffer1208`` to ``rebuffer1211``, and those of the
       other four through further buffers, such as ``rebuffer2480``
       (``scan_out[4]``) and the ones after ``rebuffer9119`` and
       ``rebuffer9129``
     - the scan stitch (``flow/scan_stitch.tcl``, stage 3_2) joined each
       pad's ``c2p`` to its chain's ``scan_out_gate_*``. Its cleanup then
       walks up the old net from the pad and removes a driver only if it is
       a tie or buffer cell with no other load, so it removed those further
       buffers and stopped at the first inverter on each way up, leaving
       six inverters unloaded and the rest of the tree driving only them
   * - ``rebuffer5833`` (``sg13g2_inv_1``)
     - global placement's ``repair_design`` (3_1), on the output net of
       ``u_core.u_mbist.bist_active``
     - at 3_1: the ``SCD`` pin of ``bist_active`` itself, which the scan
       swap (2_2) joins to each flop's own ``Q`` until the chains are
       stitched
     - the stitch moved ``SCD`` to the chain and has no cleanup for the
       old ``SCD`` net
   * - ``load_slew14838`` (``sg13g2_buf_1``)
     - the repair stage's slew repair (``flow/repair.tcl``, stage 4_2)
     - ``rebuffer5833`` only, already unloaded
     - it never had a load that served the function

The query on the stages' databases found the seven unloaded cells from
3_2 on, and none at 3_1.

A fix for the next layout
-------------------------

Not applied to the released stages, which stay as they are. In
``flow/scan_stitch.tcl``, after every ``SCD`` and ``c2p`` pin is rewired and
before its ``repair_design``, remove every cell that the query of
``eco/unloaded.tcl`` finds, and repeat until it finds none, in place of the
walk that removes only ties and buffers on the pads' old nets. Run
``make check-unloaded`` on the final database of every build, so that a
stage that leaves such a cell fails the build. The scan swap could also
join each ``SCD`` to a tie instead of the flop's own ``Q``, so that no
repair buffers the old nets at all.

Sign-off of ECO 2
-----------------

``signoff/felsite_chip_eco2.toml`` judges the ECO with the same limits, and
its ``[frozen]`` table compares it with release 1.1's final database
(``eco1/final/felsite_chip.odb``), keeping ports, netlist, logic, clock
tree, placement, pins, pin order and outline, with each of the 60 removed
cells under ``except``. Without the ``except`` list, ``--only frozen``
failed netlist and placement with "60 changes: ``_44048_`` (removed),
``load_slew14838`` (removed), ..."; the added fill cells are not counted.

The whole run on the build of this session (commit 24f72c4 for the ECO,
``-j 8``) gave:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   PASS  routing      5 of 5 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for felsite_chip-eco2: run once with --record, and commit it
   SIGNOFF FAIL felsite_chip-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A second whole run with ``--record`` (``-j 6``, 42 minutes) gave
``SIGNOFF PASS felsite_chip-eco2: 30 passed; not applicable: rebuilt,
levels, faults, record`` and wrote the 18 rows of ``felsite_chip-eco2``
into ``runs/signoff.csv``. Figures against release
1.1 (f9):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (f9)
     - ECO 2 (h1)
   * - outputs that drive nothing (``check-unloaded``)
     - 7
     - 0
   * - cells that serve no function (the removed tie tree and chain)
     - 60
     - 0
   * - cells removed, added, moved (frozen, against the start database)
     - 0, 0, 0
     - 60, 0, 0
   * - nets rerouted (frozen, against the start database)
     - 80
     - 54 (53 nets deleted with their drivers, ``net5829`` rerouted)
   * - setup, hold slack
     - +0.278, +0.109 ns
     - +0.278, +0.109 ns
   * - power at the workload
     - 52.5 mW
     - 52.49 mW
   * - placed cells (sign-off's placement figure)
     - not recorded
     - 39,877
   * - static drop at the workload (VDD)
     - 0.20%
     - 0.197%
