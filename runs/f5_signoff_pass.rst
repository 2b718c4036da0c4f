f5: whole run with the corner-scaled ECO, SIGNOFF PASS
======================================================

Commit fb50008 has the ECO time each corner on its extraction with the
capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off scales it,
and repair to a setup margin of 0.2 ns. It was built from an empty folder
and judged by ``make signoff BUILD=/var/cache/felsite-runB THREADS=8``
(synthesis to GDS in 10 min, sign-off in 40 min, own checks in 6 min).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS felsite_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan shift: 8 of 8 chains shift through exactly their length
   reset xcheck: no control output unknown after reset, pix_out_data known whenever valid
   power density: pass, 0 items over their limits or unjudged
   manifest: 19 files of /var/cache/felsite-runB match

The run wrote ``runs/signoff.csv``. Its figures against f4:

.. list-table::
   :header-rows: 1

   * - figure
     - f4
     - f5
   * - worst setup, every mode and corner
     - +0.008 ns (receiver to tile accumulator)
     - +0.278 ns (``pix_out_data[7]`` pad output, slow corner)
   * - worst register-to-register setup (pix_clk, slow corner)
     - +0.008 ns
     - +0.743 ns
   * - worst hold
     - +0.098 ns
     - +0.109 ns (tck reset synchronizer, fast corner)
   * - cell area
     - 654,093 um2
     - 655,220 um2
   * - power with pads
     - 52.48 mW
     - 52.49 mW
   * - static drop at the workload (sign-off)
     - 0.20%
     - 0.20%
   * - current density, worst at 1.25 times the workload
     - not valid (shapes of another layout)
     - 53.0% of the 70% bar (VSS rail via stacks, Via1 to Via4)

Both margins of f3 (+0.146 and +0.032 ns) are kept. The worst paths of
every mode at both corners, their class and what sets each, are listed
below, generated from this run's setup and hold reports. Setup is set by
the host bus, whose budget (4.0 ns output delay) and the 16 mA pad's
4.8 ns at 10 pF leave 0.28 ns. The internal paths have 0.74 ns or more.
Hold is set by the two-flop synchronizers of the TAP and the tck reset,
whose data path (0.14 ns) is short against 0.13 ns of clock skew at the
fast corner, and at the slow corner by the sensor bus inputs behind their
hold buffers.

.. include:: f5_worst_paths.rst

The current-density check now judges every segment of sign-off's
currents, the Metal1 rails, cell pins and the via stacks from the rails to
the straps included. The BIST case rests on the router's grid analysis of
a gate-level simulation of ``test=mbist`` on the final netlist, with
typical Liberty (104 mW of SRAM power), and is an estimate. Its worst
figure is 67.2% of the bar, on the same VSS via stacks.

This build and the one in ``build/`` (the layout that f4's own checks
rebuilt, from the same flow) stand side by side, each with its stamps and
manifest in its own folder. Both manifests pass, and the two final DEFs and
databases have the same sums (``1edf45bad359...``, ``6e94374fd806...``).
With the GDS of ``build/`` copied into this build, ``make manifest`` failed
(``holds files of another build``) once the manifest followed the stamps
rather than the files' dates (commit after fb50008). Before that change the
copy, being newer, was listed in a new manifest and passed, which is the
weakness that was fixed.

Not run: the ``--release`` check, which waits for the release commit.
