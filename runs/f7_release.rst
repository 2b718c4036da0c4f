f7: release check of release 1.0
================================

``signoff run signoff/felsite_chip.toml --release -D build=build -j 8 --out
build/signoff/release`` was run in the checkout on the build of run f6,
from commit 254f9cd, which differs from 98426a5 only in the tools notes
(``tools/README.rst``). It took
46 min, with a CI run of 6 min beside it for part of the time.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS felsite_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with the committed
``runs/signoff.csv`` of f6 and found all 18 within its bounds. Nothing is
pending. This run and f6 release 1.0, commit 98426a5.
