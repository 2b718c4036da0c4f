h3: ECO 4, the kit's extra rules on the pad straps and the fill
=================================================================

Sign-off's ``drc`` check runs the kit's main rules (``ihp-sg13g2.drc``) and
its density rules, and on a release of over 10,000 cells it leaves out the
extra rules (``sg13g2_maximal.drc``), so release 1.3 was never checked
against them. Windows of 200 by 200 um were cut out of its GDS
(``eco3/final/felsite_chip.gds``) around eight reported places and checked
with the kit's ``run_drc.py --no_density``, which runs both decks. A cut
window adds markers along its edges where shapes are cut, so only markers
more than 10 um inside the window were counted:

.. code-block:: python

   cell = layout.cell(layout.clip(top.cell_index(), pya.DBox(x - 100, y - 100, x + 100, y + 100)))

.. list-table:: Markers inside the eight windows
   :header-rows: 1

   * - rule
     - release 1.3
     - ECO 4, first GDS
   * - Slt.c.TM1, Slt.c.TM2 (slit needed in metal wider than 30 um)
     - 2, 3
     - 0, 0
   * - M1Fil.a1 to M5Fil.a1 (filler width at least 1 um)
     - 16,202, 4,980, 4,684, 11,738, 7,828
     - 0
   * - TM1Fil.a, TM2Fil.a (filler width at least 5 um)
     - 342, 492
     - 0
   * - M2Fil.b, M4Fil.b (filler space at least 0.42 um)
     - 1, 4
     - 1, 1

The window at the south-west corner (around (146, 203) um) also shows 57
Cnt.g2 markers and eight single ones (M3.a to TM2.a, acute angles, NW.e,
pSD.c1) in the seal ring's corner, on both layouts. Sign-off's run of the
same decks on the whole die passes those rules (below), so they come from
the cut corner.

The straps
----------

Each of the twelve core supply pads feeds the ring through a strap of its
own, 65 um wide, from inside the pad to the ring (``flow/pdn.tcl``). The
part between the pad's pin and the ring, 44 to 55 um long, was a solid plate
on TopMetal1 (the two north VSS pads) or TopMetal2 (the other ten), and the
kit wants a slit in any plate in which a 30 um square fits (Slt.c). The
deck's own test of that rule (metal sized down by 15 um and up again), run
with KLayout on the whole merged layout of release 1.0, whose straps are the
same, gave twelve plates, one at each supply pad, and none on Metal1 to
Metal5.
``eco/strap_gaps.tcl`` reads release 1.3's final database, finds every
supply shape wider than 30 um in both directions, and cuts it into three
strips with two gaps of 3 um that run from the pad to the ring. The gaps stop
at every via array on the strap, the TopVia2 arrays on the ring (10 um) and
the pad vias on the rails of the west and east VSS pads (17.8 um), which
stay whole pieces with their cuts:

.. code-block:: text

   strap VDD TopMetal2 281.500 392.500 336.200 457.500: 4 pieces, 1 kept whole
   strap VSS TopMetal2 300.000 602.500 351.200 667.500: 5 pieces, 2 kept whole
   strap VSS TopMetal1 714.500 3228.340 779.500 3280.000: 4 pieces, 1 kept whole
   straps cut: 12, pieces: 51

The strips are 19.665 to 19.67 um wide. A gap is a space of 3 um over at most
30 um of run, above TopMetal1's 1.64 um and TopMetal2's 2 um. Cutting the
strap takes 6 of its 65 um of width along the strips, and sign-off's ``ir``
and the current-density check below ran on the cut straps.

The fill
--------

The fill script gave Metal1 to Metal5 squares of 3, 1.4 and 0.8 um, and the
top metals squares of 5 and 3 um; the kit's filler widths are 1 um and 5 um
(MxFil.a1, TMxFil.a). Each square shrinks inward to the 5 nm grid, so a
square drawn at the minimum can end 5 nm under it. The fill script now
takes its sizes as options, with the release's sizes as defaults, and
ECO 4's stream (``eco/eco4.mk``) fills with 3, 1.4 and 1.01 um squares at
4.2, 2.0 and 1.43 um pitch on Metal1 to Metal5, and with 5.01 um squares at
8.02 um pitch on the top metals. In the window around (652, 698) um the 1.01 um
squares took the places of the 0.8 um ones (5,840 for 6,428 on Metal1), and
the larger squares came out as before.

Sign-off
--------

``signoff run signoff/felsite_chip_eco4.toml --record`` on the first GDS of
ECO 4 (commit 723ff1b, which differs from 05bc94c only in
``tools/README.rst``) ran the extra rules on the whole die, since ECO 4's
configuration does not turn them off outside a release run. It took 70
minutes for ``drc`` (863 rules and the density rules) and failed on the
filler space alone:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 358 s
   PASS  grid         11 of 11 items passed, 366 s
   PASS  equiv        6 of 6 items passed, 456 s
   PASS  slack        60 of 60 items passed, 278 s
   PASS  routing      5 of 5 items passed, 1470 s
   PASS  power        4 of 4 items passed, 1478 s
   PASS  ir           2 of 2 items passed, 1608 s
   PASS  lvs          27 of 27 items passed, 2727 s
   FAIL  drc          3 of 8 items passed, 4205 s
           fail rule/M2Fil.b: 59 of 'Min. Metal2:filler space = 0.42' at (617.14, 1145.30) ...
           fail rule/M3Fil.b: 43 of 'Min. Metal3:filler space = 0.42' at (1769.71, 973.12) ...
           fail rule/M4Fil.b: 9 of 'Min. Metal4:filler space = 0.42' at (1033.22, 1990.34) ...
           fail rule/M5Fil.b: 3 of 'Min. Metal5:filler space = 0.42' at (746.50, 2065.78) ...
           fail rule/TM1Fil.b: 1 of 'Min. TopMetal1:filler space = 3.00' at (1056.12, 2417.20)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL felsite_chip-eco4 (not signed off): 29 passed; failed: drc

Slt.c and every filler width passed on the whole die, and so did the rest
of the extra rules. ``frozen`` found no change of ports, netlist, logic,
clock tree, placement, pins, pin order or outline (0 cells added, removed,
resized or moved; the two supply nets changed). The 20 figures that it wrote
are the rows of ``felsite_chip-eco4`` in ``runs/signoff.csv``; none of them
depends on the fill.

The filler space
----------------

Each free polygon aligns its own grid of squares, so two squares of
neighbouring polygons can lie closer than the filler space: at (1103.6,
1974.1) um two Metal2 squares of 1.01 um stand 0.41 um apart with no metal
between them. Release 1.3's fill had the same fault (M2Fil.b and M4Fil.b in
the window around (1024, 1955) um). With ``spaced=1`` the fill script checks
each layer's squares against the filler space (0.42 um, 3 um on the top
metals) and leaves out the second square of each close pair. On release
1.0's merged layout this left out 95 of 3,116,209 squares, and the window
around (1024, 1955) um was then clean. On ECO 4's GDS of run f12 it left out
93, and the kit's density rules (``run_drc.py --density_only``) passed:

.. list-table:: Global density, kit's density rules
   :header-rows: 1

   * - layer
     - release 1.3
     - ECO 4 (run f12)
     - limits
   * - Metal1
     - 44.74%
     - 45.44%
     - 35 to 60%
   * - Metal2, Metal3
     - 43.68%, 51.48%
     - 43.57%, 51.49%
     - 35 to 60%
   * - Metal4, Metal5
     - 58.26%, 56.52%
     - 58.26%, 56.59%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 46.15%, 51.44%
     - 44.44%, 50.19%
     - 25 to 70%
   * - Activ
     - 37.20%
     - 37.20%
     - 35 to 55%

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 3 (run f11)
     - ECO 4
   * - setup, hold (ns)
     - +0.278, +0.109
     - +0.278, +0.109
   * - power at the peak workload
     - 60.46 mW
     - 60.46 mW
   * - drop VDD, VSS
     - 0.22% (2.59 mV), 0.17%
     - 0.22% (2.58 mV), 0.16%

Not checked
-----------

The windows cover eight places of the die. The extra rules ran on the whole
die in sign-off's run above, on the fill before ``spaced=1``, and on the
final fill in run f12 (runs/f12_release.rst), where they found nothing.
