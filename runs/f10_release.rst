f10: whole run of release 1.2
=============================

Commit 6cd8f60 holds ECO 2 (h1), the views of every mode and their checks
(v1), the ``make signoff`` of release 1.2 and the rows of
``felsite_chip-eco2`` in ``runs/signoff.csv``. It was checked out clean
beside the working copy, ``build/`` was pointed at an empty folder, and
``make signoff THREADS=8`` ran from 00:38 to 01:38 (60 minutes: the flow,
ECO 1 and ECO 2 and the views in 15, the two sign-off runs side by side in
43, the own checks and the views' checks in 2).

.. code-block:: text

   == felsite_chip-eco2
   PASS  slack        60 of 60 items passed
   PASS  frozen       9 of 9 items passed
   PASS  drc          3 of 3 items passed, 2396 s
   PASS  lvs          27 of 27 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS felsite_chip-eco2: 31 passed; not applicable: rebuilt, levels, faults
   == felsite_chip-eco2-bist
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL felsite_chip-eco2-bist (not signed off): 2 passed
   scan shift: 8 of 8 chains shift through exactly their length
   reset xcheck: no control output unknown after reset, pix_out_data known whenever valid
   reset edges: slow: 103 releases pass, rst_n 0.4 ns before to 0.8 ns after the edge ..., no timing-check violation, no control output unknown
   reset edges: fast: 69 releases pass, rst_n 0.1 ns before to 0.4 ns after the edge ..., no timing-check violation, no control output unknown
   power density: pass, 0 items over their limits or unjudged
   check_floorplan: build/pnr/3_3_detail_place.def meets the floorplan and scan targets
   pad table: flow/pad_table.csv and doc/pad_table.rst match build/final
   cells checked: 267287, outputs without a load: 0
   check-views: 28 passed, 0 failed
   view timing: PASS, 9 views within -0.15 and +0.02 ns of sign-off at every port
   spef: PASS, every routed net within 1% of sign-off's parasitics
     view timing: FAIL: func_slow_1p08V_125C: pix_in_data[3] setup: view 4.2862 ns, sign-off 4.4996 (-0.2135)
     view timing: FAIL: func_slow_1p08V_125C: pix_in_data[3] setup: view 4.6862 ns, sign-off 4.4996 (+0.1865)
   view timing faults: the check failed on both planted views
   manifest: 26 files of build match
   eco1 manifest: 27 files of build match
   eco2 manifest: 24 files of build match
   make exit 0

The two ``FAIL`` lines are the planted views, on which the check must fail.
The pad table check reads ECO 2's database and GDS (``FINAL_DB`` and
``FINAL_GDS`` are set to them); its message names the folder of the
default. The last manifest step also built release 1.0's final GDS and
database, which ECO 2 does not need.

ECO 2's layout came out as in h1 (final DEF ``326b4ac44340...``, database
``1253dfede4f9...``), on a release 1.1 database equal to f8's and f9's
(``665fd75f1aeb...``), and the views' timing table was the same line for
line as in v1. The own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (f10)
   * - current density at the workload, worst
     - VSS rail via stacks, 37.1% of DC, 53.0% of the bar
   * - current density in BIST, worst
     - VDD Via4 array on a ``VDD!`` stub of ``u_bank_9``, 64.3% of DC, 91.9%
       of the bar; VSS Via4 58.8%, 84.0% of the bar
   * - static drop at the workload, VDD
     - 0.20%, 0.25% at 1.25 times
   * - static drop in BIST, VDD
     - 0.69%, 0.86% at 1.25 times (132.4 mW with pads)
   * - reset release windows, slow and fast
     - as in f9
   * - views: port checks within the bounds
     - 510 of 510, from -0.055 to +0.013 ns; 144 bounded inside the chip
   * - SPEF: nets compared, largest difference
     - 36,804, 0.0000%

Release 1.0's layout and ECO 1 were built in this run, since ECO 2 starts
from them, but not judged: their verdicts are those of their commits
(98426a5, runs f6 and f7; 4e53998, run f9).
