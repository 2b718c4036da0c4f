f4: first whole run after the ECO stage
=======================================

The flow of commit 18ec6f0 (the locked limits with the 9 pF load on
``tdo``, every folder and stamp under ``BUILD``) was built from an empty
``build/`` and judged by ``make signoff THREADS=8``, which runs
``signoff run signoff/felsite_chip.toml -D build=build -j 8 --record`` and
then the project's own checks (about 50 min in all).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   28 of 29 items passed
        fail pending/capacitance/*: nothing fails under the pending row
        felsite_chip:electrical:capacitance/*: remove the row
   PASS  slack        60 of 60 items passed
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       0 of 1 items passed
        16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL felsite_chip (not signed off): 28 passed; failed: electrical, record

Both failures were pending rows that no longer failed. The tdo pad now
carries 9 pF of board load and its own pin, within its tables, and the
SRAM data pins and the channel write-data flops, which f2 showed, passed
every slew and capacitance item after the ECO. The record was written for
the first time. Every bench run passed on the RTL, and on the synthesized
and final netlists in gate simulation, including ``test=mbist`` (all 14
macros), ``test=mbist_fault`` and ``test=bist_crossing``.

Timing met in every mode and corner, but with less margin than f3:

.. list-table::
   :header-rows: 1

   * - figure
     - f3
     - f4
   * - worst setup (func, slow corner)
     - +0.146 ns
     - +0.008 ns (``u_rx.line_time[4]`` to ``u_accum.sum_q1[2]``)
   * - worst hold
     - +0.032 ns
     - +0.098 ns (``pix_in_data[13]``, slow corner)
   * - cell area
     - 664,380 um2
     - 654,093 um2
   * - power with pads
     - 53.6 mW
     - 52.5 mW
   * - static drop at the workload
     - 0.16%
     - 0.20%

The worst setup path has a slow slew on every net of any length: the
launching flop drives 230 fF (1.19 ns), and the last two gates
(``sg13g2_a22oi_1`` and ``sg13g2_o21ai_1``) drive 104 and 136 fF with
slews of 1.4 ns. The ECO stage had timed this path at +0.08 ns on its own
nominal extraction, while sign-off scales the capacitance by 1.12 at the
slow corner (its note: ``max and min RC are its capacitance times 1.12 and
0.88``). The ECO's setup margin of 0.05 ns covered less than that scaling.
The fix, in commit fb50008, has the ECO read a copy of its extraction
scaled as sign-off scales it for each scene, and repair to 0.2 ns. On the
same routed database the ECO then ends at +0.23 ns setup and +0.11 ns hold
at the slow corner. Run f5 judges it.

The own checks of this run are not valid. The ECO settings were edited
while the sign-off run was going on, and the own checks' make rebuilt the
layout from the floorplan with them, so the scan shift and reset checks ran
on a different netlist, and the current-density check read the shapes of
the rebuilt layout against sign-off's currents of the first. It failed on
76 VDD and 118 VSS segments that lie on no shape, which is how the mix
showed. Commit fb50008 makes every step fail, instead of running, when
``JUDGED`` is set, and ``make signoff`` sets it for the own checks and the
final manifest check. The manifest held the files that sign-off judged to
one build (19 files matched before the run).
