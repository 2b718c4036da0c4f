f12: whole run of release 1.4
=============================

Commit 9df4e65 holds ECO 4 (h3) with the fill that leaves out close pairs,
the ``make signoff`` of release 1.4, which runs sign-off's DRC with the kit's
extra rules beside the release run, and the rows of ``felsite_chip-eco4`` in
``runs/signoff.csv``. It was cloned clean beside the working copy,
``build/`` was pointed at an empty folder, and ``make signoff THREADS=8`` ran
from 14:09 to 15:50 (101 minutes: the flow, ECO 1 to ECO 4 and the views
in 16, the three sign-off runs side by side in 65, of which the extra rules
took 64 and the release run 49, the own checks, the views' checks and the
manifests in 21, which also built the earlier releases' GDS files). A CI run on a clean clone of the same
commit ran beside it for the first 14 minutes.

.. code-block:: text

   == felsite_chip-eco4
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2827 s
   PASS  lvs          27 of 27 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS felsite_chip-eco4: 31 passed; not applicable: rebuilt, levels, faults
   == felsite_chip-eco4-bist
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL felsite_chip-eco4-bist (not signed off): 2 passed
   == felsite_chip-eco4-extra-rules
   PASS  drc          3 of 3 items passed, 3865 s
   SIGNOFF PARTIAL felsite_chip-eco4 (not signed off): 1 passed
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
   manifest: 30 files of build match
   eco1 manifest: 32 files of build match
   eco2 manifest: 34 files of build match
   eco3 manifest: 37 files of build match
   eco4 manifest: 30 files of build match
   make exit 0

The release run's ``drc`` ran 591 rules and the density rules, and noted
``the kit's extra rules were not run: this is a release of over 10,000
cells``. The run ``felsite_chip-eco4-extra-rules`` is sign-off's ``drc``
alone on the same GDS, outside a release, where ECO 4's configuration leaves
the extra rules in: it ran 863 rules and the density rules, and found no
marker. Its note on the kit's bond pads (766 Pad.fR markers inside black
boxes, not counted) is the release run's too.

The two ``FAIL`` lines of the view timing are the planted views, on which
the check must fail.

ECO 4's figures equal h3's and ECO 3's: setup +0.278 ns, hold +0.109 ns,
60.46 mW at the peak workload (25.9 mW core), drop 0.22% (2.58 mV) and
0.27% at 1.25 times, 132.4 mW in BIST with a drop of 0.68% and 0.85% at 1.25
times. The worst current density is 38.1% of the DC limit at the peak
workload (54.4% of the bar, VSS rail via stacks) and 64.5% in BIST (92.2%
of the bar, a Via4 array on a ``VDD!`` stub of ``u_bank_9``, 64.3% before
ECO 4). The pad straps carry at most 11.2% of the DC limit, in BIST.

The CI run (``.ci/run`` on a clean clone of 9df4e65 with an empty ``HOME``)
ended with ``ci: 11 passed, 0 failed`` after 14 minutes.

Release 1.0's layout and ECO 1 to ECO 3 were built in this run, since ECO 4
starts from them, but not judged: their verdicts are those of their commits
(98426a5, runs f6 and f7; 4e53998, run f9; 6cd8f60, run f10; 1069e10, run
f11). With its default sizes the fill script gives the same layout as
release 1.3's script (``strmcmp`` of both fills of release 1.0's merged
layout found no difference), so the earlier releases' GDS files keep their
fill.
