Runs
====

One row for each run that decided something. Timing is from the router's
timer at the slow corner (setup) and at both corners (hold) with the
placement's wire estimates, with ideal clocks before the clock tree and
propagated clocks after it;
areas are the placed cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, utilization)
   * - :doc:`s1 <s1_first_synthesis>`
     - 78a9e7d
     - synthesis, 16 iterations
     - -0.02 (estimate)
     -
     -
     -
     -
     - 24,931 logic cells
   * - :doc:`p1 <p1_first_placement>`
     - 8e60772
     - detailed placement
     - -0.47
     - -0.47
     - -0.51
     - not routed
     - not run
     - 3,761,033 (53.1%)
   * - :doc:`p2 <p1_first_placement>`
     - 0acec95
     - detailed placement
     - +0.66
     - 0.00
     - -0.51 slow, -0.21 fast
     - not routed
     - not run
     - 3,759,486 (53.1%)
   * - :doc:`s2 <s1_first_synthesis>`
     - d45b547
     - synthesis, 18 iterations
     -
     -
     -
     -
     -
     - 25,311 logic cells
   * - :doc:`p3 <p1_first_placement>`
     - ccb48fd
     - detailed placement, 18 iterations
     - +0.67
     - 0.00
     - -0.51 slow, -0.21 fast
     - not routed
     - not run
     - 52.6% (floorplan check)
   * - :doc:`l1 <l1_logic_checks>`
     - d41f021
     - detailed placement, sign-off's logic checks
     - +0.64
     - 0.00
     - -0.52 slow, -0.22 fast
     - not routed
     - not run
     - 52.6% (floorplan check)
   * - :doc:`c1 <c1_clock_tree>`
     - 91fd593
     - clock trees and repair after the tree
     - +0.31
     - 0.00
     - +0.19 slow, +0.10 fast
     - not routed
     - not run
     - 3,807,037 (53.7%)
   * - :doc:`f1 <f1_first_signoff>`
     - 91fd593 (trial)
     - filled GDS, sign-off without the function group
     - -0.030
     - -0.030
     - +0.031 (extracted)
     - 0
     - 0 router markers; density deck timed out
     - 624,160 cells (extracted run)
   * - :doc:`e1 <e1_eco>`
     - 91fd593 (trial)
     - ECO on the routed trial
     - +0.281
     - 0.00
     - +0.034 slow, +0.103 fast (extracted)
     - 0
     - 0 router markers
     - 3,810,091 (53%)
   * - :doc:`f2 <f2_whole_signoff>`
     - fa73f46
     - whole sign-off run, filled GDS
     - +0.144
     - 0.00
     - -0.003 (extracted)
     - 0
     - fill off grid, 32 TM2Fil.c; LVS clean
     - 657,830 cells
   * - :doc:`e2 <e1_eco>`
     - 5bca349
     - ECO in the flow, sign-off's slack and electrical
     - +0.146
     - 0.00
     - +0.032 (extracted)
     - 0
     - 0 router markers
     - 3,847,330 (54%)
   * - :doc:`f3 <f3_after_eco>`
     - fa3a3f2
     - sign-off after the ECO, logic, timing, layout and decks
     - +0.146
     - 0.00
     - +0.032 (extracted)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 664,380 cells
   * - :doc:`f4 <f4_whole_after_eco>`
     - 18ec6f0
     - whole sign-off run after the ECO, from an empty build
     - +0.008 (sign-off)
     - 0.00
     - +0.098 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 654,093 cells
   * - :doc:`f5 <f5_signoff_pass>`
     - fb50008
     - whole sign-off run from an empty build, SIGNOFF PASS
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 655,220 cells
   * - :doc:`f6 <f6_release_candidate>`
     - 98426a5
     - whole sign-off run of the release commit, SIGNOFF PASS
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 655,220 cells
   * - :doc:`f7 <f7_release>`
     - 254f9cd (98426a5 and the tools notes)
     - release check on f6's build, SIGNOFF PASS
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 655,220 cells
   * - :doc:`b1 <b1_bist_signoff>`
     - 57db36a
     - power and drop of memory BIST on f6's build (variant ``-bist``)
     - not run
     - not run
     - not run
     - 0
     - not run; 4 Via4 arrays over the current-density bar
     - 655,220 cells
   * - :doc:`g1 <g1_grid_eco>`
     - 86bd982
     - ECO 1 on f6's routed database, whole sign-off run, SIGNOFF PASS
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 655,220 cells
   * - :doc:`f8 <f8_release_candidate>`
     - 7463cf5
     - make signoff from an empty build, both layouts with the release bars: ECO 1 SIGNOFF PASS, release 1.0's layout failed ``record`` only
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 655,220 cells
   * - :doc:`f9 <f9_release>`
     - 4e53998
     - make signoff from an empty build, both layouts with the release bars, SIGNOFF PASS: release 1.1
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 655,220 cells
   * - :doc:`h1 <h1_eco2>`
     - 24f72c4
     - ECO 2 on release 1.1's final database, whole sign-off run: all passed but ``record`` (no rows yet); then a run with ``--record``
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 654,739 cells
   * - :doc:`v1 <v1_views>`
     - 9e85f91
     - views of every mode on ECO 2's build, checked against its sign-off run: timing of nine views, SPEF, planted faults
     - +0.274 (host bus, view)
     - not run
     - +0.164 (``scan_in``, shift view, fast)
     - not run
     - not run
     - 654,739 cells
   * - :doc:`f10 <f10_release>`
     - 6cd8f60
     - make signoff from a clean checkout and an empty build, ECO 2 with the release bars, SIGNOFF PASS, every own check and the views' checks passing: release 1.2
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 654,739 cells
   * - :doc:`h2 <h2_eco3>`
     - 11215aa
     - ECO 3 on release 1.2's final database (pass two's copy at every frame's row 0), power windowed on the peak workload, whole sign-off run with ``--record``: SIGNOFF PASS, 30 passed; own checks and views' checks passing
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 654,889 cells
   * - :doc:`f11 <f11_release>`
     - 1069e10
     - make signoff from a clean checkout and an empty build, ECO 3 with the release bars, SIGNOFF PASS, every own check and the views' checks passing: release 1.3
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3, LVS 27 of 27)
     - 654,889 cells
   * - :doc:`h3 <h3_eco4>`
     - 723ff1b
     - ECO 4 on release 1.3's final database (supply pad straps cut into strips, fill at the kit's filler widths), whole sign-off run with the kit's extra DRC rules and ``--record``: SIGNOFF FAIL on 115 filler-space markers alone (fixed after it by the spaced fill), 29 passed
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 115 (DRC 3 of 8, LVS 27 of 27)
     - 654,889 cells
   * - :doc:`f12 <f12_release>`
     - 9df4e65
     - make signoff from a clean checkout and an empty build, ECO 4 with the release bars and, in a second run, sign-off's DRC with the kit's extra rules: SIGNOFF PASS (31 passed), extra rules 3 of 3, every own check and the views' checks passing: release 1.4
     - +0.278 (sign-off)
     - 0.00
     - +0.109 (sign-off)
     - 0
     - 0 (DRC 3 of 3 with and without the extra rules, LVS 27 of 27)
     - 654,889 cells
