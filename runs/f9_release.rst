f9: whole run of release 1.1
============================

Commit 4e53998 differs from f8's commit 7463cf5 in the two rows of
``runs/signoff.csv`` that f8 missed, the targets ``eco1-views`` and
``eco1-picture`` and documents, and changes no input of a layout step.
``build/`` was pointed at an empty folder and ``make signoff THREADS=8`` was
run in the checkout, with a CI run of commit 67394d3 (documents and the
runs table on top of this commit) in a clone beside it at low priority.

.. code-block:: text

   SIGNOFF PASS felsite_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS felsite_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL felsite_chip-eco1-bist (not signed off): 2 passed
   PASS  record       20 of 20 items passed              (both layouts)
   PASS  drc          3 of 3 items passed, 4021 s        (release 1.0's layout)
   scan shift: 8 of 8 chains shift through exactly their length
   reset xcheck: no control output unknown after reset, pix_out_data known whenever valid
   reset edges: slow: 103 releases pass, ... no timing-check violation, no control output unknown
   reset edges: fast: 69 releases pass, ... no timing-check violation, no control output unknown
   power density: pass, 0 items over their limits or unjudged
   check_floorplan: build/pnr/3_3_detail_place.def meets the floorplan and scan targets
   pad table: 67 pads and 4 corners as in the DEF, with their nets, south order as in flow/pad_order.csv
   manifest: 19 files of build match
   eco1 manifest: 23 files of build match
   make exit 0

Both layouts came out as in f8 and f6 (release 1.0's final DEF and
database ``1edf45bad359...`` and ``6e94374fd806...``, ECO 1's routed DEF
``b9243b083ea3...``, and its database ``665fd75f1aeb...``), and every figure
of the record lay within 2% of ``runs/signoff.csv``, so the file was not
written again. The GDS files differ from f8's: ``cmp`` finds 1,968
differing bytes, the first in the library's date record, and they were not
compared further. The run took 88 minutes (flow and ECO 1 in 17, the three
sign-off runs side by side in 70, the own checks in 1). The CI run passed
(``ci: 9 passed, 0 failed``).

No bench case of the mode changes failed on the RTL or on either final
netlist, so no functional ECO and no patch in ``eco/`` was needed. The only
change to release 1.0's layout is the grid mend of ECO 1. Release 1.1 is
this commit.
