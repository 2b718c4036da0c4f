f11: whole run of release 1.3
=============================

Commit 1069e10 holds ECO 3 (h2), with its RTL and bench patches, the power
windowed on the peak workload, the ``make signoff`` of release 1.3 and the
rows of ``felsite_chip-eco3`` in ``runs/signoff.csv``. It was checked out
clean beside the working copy, ``build/`` was pointed at an empty folder,
and ``make signoff THREADS=8`` ran from 16:33 to 17:38 (64 minutes: the
flow, ECO 1 to ECO 3 and the views in 13, the two sign-off runs side by side
in 38, the own checks, the views' checks and the manifests in 14, which
also built the earlier releases' GDS files). A CI run on a clean clone of the
same commit ran beside it for the first 12 minutes.

.. code-block:: text

   == felsite_chip-eco3
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2276 s
   PASS  lvs          27 of 27 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS felsite_chip-eco3: 31 passed; not applicable: rebuilt, levels, faults
   == felsite_chip-eco3-bist
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL felsite_chip-eco3-bist (not signed off): 2 passed
   scan shift: 8 of 8 chains shift through exactly their length
   reset xcheck: no control output unknown after reset, pix_out_data known whenever valid
   reset edges: slow: 103 releases pass, ..., no timing-check violation, no control output unknown
   reset edges: fast: 69 releases pass, ..., no timing-check violation, no control output unknown
   power density: pass, 0 items over their limits or unjudged
   check_floorplan: build/pnr/3_3_detail_place.def meets the floorplan and scan targets
   pad table: flow/pad_table.csv and doc/pad_table.rst match build/final
   cells checked: 267258, outputs without a load: 0
   check-views: 28 passed, 0 failed
   view timing: PASS, 9 views within -0.15 and +0.02 ns of sign-off at every port
   spef: PASS, every routed net within 1% of sign-off's parasitics
     view timing: FAIL: func_slow_1p08V_125C: pix_in_data[3] setup: view 4.2863 ns, sign-off 4.4998 (-0.2135)
     view timing: FAIL: func_slow_1p08V_125C: pix_in_data[3] setup: view 4.6863 ns, sign-off 4.4998 (+0.1865)
   view timing faults: the check failed on both planted views
   manifest: 29 files of build match
   eco1 manifest: 31 files of build match
   eco2 manifest: 32 files of build match
   eco3 manifest: 29 files of build match
   make exit 0

The two ``FAIL`` lines are the planted views, on which the check must fail.

ECO 3's layout came out as in h2 (final DEF ``97888c208f61...``, database
``334f7184904e...``), on a release 1.2 database equal to f10's
(``1253dfede4f9...``). Its figures equal h2's: setup +0.278 ns, hold +0.109
ns, 60.46 mW at the peak workload (25.9 mW core), drop 0.22% and 0.27% at
1.25 times, the worst current density 38.1% of the DC limit at the peak
workload (54.4% of the bar) and 64.3% in BIST (91.9% of the bar), 132.4 mW
in BIST.

The CI run (``.ci/run`` on a clean clone of 1069e10 with an empty ``HOME``)
ended with ``ci: 11 passed, 0 failed`` after 12 minutes.

Release 1.0's layout, ECO 1 and ECO 2 were built in this run, since ECO 3
starts from them, but not judged: their verdicts are those of their commits
(98426a5, runs f6 and f7; 4e53998, run f9; 6cd8f60, run f10).
