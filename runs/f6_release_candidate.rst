f6: whole run of the release commit
===================================

Commit 98426a5 adds to f5's flow the reset and crossing phases of the
bench, the pad table and its check, and the hand-off views, and changes no
input of a layout step. ``build/`` was pointed at an empty folder and
``make signoff THREADS=8`` was run in the checkout (the flow in 10 min,
sign-off and own checks in about 90 min, slower than f5 because a second
run shared the machine for most of it).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS felsite_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan shift: 8 of 8 chains shift through exactly their length
   reset xcheck: no control output unknown after reset, pix_out_data known whenever valid
   power density: pass, 0 items over their limits or unjudged
   pad table: 67 pads and 4 corners as in the DEF, with their nets, south order as in flow/pad_order.csv
   check_floorplan: build/pnr/3_3_detail_place.def meets the floorplan and scan targets
   pad table: flow/pad_table.csv and doc/pad_table.rst match build/final
   manifest: 19 files of build match

The layout is that of f5: the final DEF and the database have the same
SHA-256 sums (``1edf45bad359...``, ``6e94374fd806...``), and every figure of
``runs/signoff.csv`` came out the same, so the committed file stands as this
run's record. The worst paths are those of
:doc:`f5 <f5_signoff_pass>`. The bench's new reset and crossing phases ran on
the RTL and, in gatesim, on the synthesized and final netlists, with
``test=mbist``, ``test=mbist_fault`` and ``test=bist_crossing`` passing on the
final netlist.

After the run, ``make views check-views JUDGED=1`` wrote the hand-off views
from this build (11 of 11 checks), and ``make pictures`` drew
``doc/images``. A run of the same commit in a separate clone, started first
and meant to be stopped, ran on beside it to ``SIGNOFF PASS`` with ``lock``
not applicable, because a clone has no lock beside it. It is not counted.
