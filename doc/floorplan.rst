Floorplan
=========

The die is 3205 x 3580 um. A ring of 67 pads and four corner cells surrounds a
core of 2494.56 x 2869.02 um, and a 35 um band between the pads and the core
holds the core supply ring. The eleven line-buffer banks stand in two columns
against the west and east core edges, and the spine between the columns holds
the logic and the three 256x64 macros. All numbers of the floorplan are set in
``flow/settings.tcl`` and the pad order in ``flow/pad_order.csv``.

Die and pad ring
----------------

The south edge is full, so it sets the die width. It carries 32 pads of 80 um,
and a 1 um filler (``sg13g2_Filler200``) stands at each of its five boundaries
beside a supply pad. Outside the pads, a band of 140 um is left for the bond
pads (70 um) and the seal ring.

.. list-table:: Die width
   :header-rows: 1

   * - Part
     - Width (um)
   * - 32 pad slots of 80 um
     - 2560
   * - five fillers of 1 um
     - 5
   * - two corners of 180 um
     - 360
   * - two bands for bond pad and seal ring of 140 um
     - 280
   * - die
     - 3205

The die height is the core height plus 2 x (140 + 180 + 35) um, rounded up to
a whole micron. The die corners lie on the 5 nm manufacturing grid, and every
pad lies on the kit's 1 um I/O site. The other edges have room to spare, so
their pads are spread at an even pitch, with the first core supply pair of
the west and east edges at their southern ends, nearest the receiver and the
formatter.

.. list-table:: Pad edges
   :header-rows: 1

   * - Edge
     - Pads
     - Placement
     - Supply pads
   * - south
     - 32
     - abutting, fillers at supply pads
     - two IOVSS and two IOVDD
   * - west
     - 14
     - pitch 210 um
     - two VDD and two VSS
   * - north
     - 9
     - pitch 285 um
     - two VDD and two VSS
   * - east
     - 12
     - pitch 245 um
     - two VDD and two VSS

The kit has no abstract view of a bond pad, only the KLayout PCell
``bondpad`` of its device library, so the layout database carries no bond
pads. They are to be added outside each pad's ``pad`` pin when the GDS is
merged, and the 140 um band is reserved for them and for the seal ring.

Filler at supply pads
~~~~~~~~~~~~~~~~~~~~~

The kit's supply pads break its rules where they abut another pad. To find
the filler that is needed, the kit's pad cells were laid out in the south
order from corner to corner, in five rows that had 0, 1, 2, 5 and 10 um of
filler at each supply pad boundary, and the rows were checked with the kit's
KLayout deck (``run_drc.py --mp=4 --no_density --disable_extra_rules``,
145 s). A second run checked the west, north and east orders with no filler
and with 1 um (78 s).

.. code-block:: text

   ERROR   | Violated rules are : {'Cnt.b'}
   Cnt.b: 41 markers, all at x = 340 um of the row without filler

.. list-table:: Pad-ring DRC
   :header-rows: 1

   * - Order
     - Filler at supply pads
     - Result
   * - south
     - none
     - 41 Cnt.b markers (contact space 0.18 um) where IOVDD abuts the
       first input pad
   * - south
     - 1, 2, 5 or 10 um
     - clean
   * - west, north, east
     - none or 1 um
     - clean

Only the IOVDD pad beside an input pad failed, but every supply pad boundary
gets the 1 um filler, since it costs 5 um of die width in all. The rows were
checked without the seal ring and without bond pads.

Core
----

The core sits 355 um inside every die edge (140 + 180 + 35 um), rounded up
to the site grid in x (0.48 um) and to the row grid in y (3.78 um). Its
origin is (355.20, 355.32) um, and its width is 3205 - 2 x 355 um rounded
down to a whole site, 2494.56 um.

The height is set by a starting utilization of 52%, counted over the
macros and the standard cells with every flop counted as its scan twin
(``sg13g2_sdfrbpq_1`` is 14.5 um2 larger than ``sg13g2_dfrbpq_1``):

.. math::

   H = \frac{A_{macro} + A_{cell}}{0.52 \, W}
     = \frac{3\,182\,960 + 536\,600}{0.52 \times 2494.56} = 2867.4 \ \mathrm{um}

This is rounded up to 759 rows, 2869.02 um. The cell area is that of the
synthesized netlist (5344 flops), and the floorplan stage prints the area of
the netlist that it reads, with a warning where it differs from
``stdcell_area`` by more than 5%. The height is fixed once the outline is
frozen.

Macros
------

Each 1024x64 bank (784.48 x 336.46 um) has all its pins on one long edge.
The banks are paired face to face, the lower one mirrored (MX) and the upper
one unturned (R0), so that the two pin edges share one channel. The channel
holds both banks' capture registers and wrapper logic. Pairs meet back to
back. Each macro is placed with its lower edge on a row, so a channel or gap
can be up to one row wider than planned.

.. list-table:: Macro spacing
   :header-rows: 1

   * - Space
     - Planned (um)
     - Placed (um)
   * - channel between the pin edges of a pair
     - 120
     - 120.92
   * - gap between pairs, back to back
     - 20
     - 22.64
   * - keep-out around every macro
     - 10
     - 10

.. list-table:: Line-buffer columns, south to north
   :header-rows: 1

   * - Column
     - x (um)
     - Banks and orientation
   * - west, against the west core edge
     - 355.20
     - 0 MX, 1 R0, 2 MX, 3 R0, 4 MX, 5 R0
   * - east, against the east core edge
     - 2064.96
     - 6 R0, 7 MX, 8 R0, 9 MX, 10 R0

Both columns hang from the north core edge. The single bank 6 at the foot of
the east column faces south into the open core. The spine between the
columns is 925.28 um wide. The three 256x64 macros (784.48 x 118.78 um) are
centred in it at x = 1210.08 um, with ``u_field`` (R0) under ``u_stats_1``
(MX) and ``u_stats_2`` (R0), the top of the stack 300 um below the core top,
which leaves the north of the spine to the TAP and the BIST controller. The
keep-out is a placement blockage of 10 um around every macro, and the rows
are cut by the same amount. Cells may sit in the channels.

The receiver (``u_rx``) and the formatter (``u_tx``) are held in two fence
regions below the lowest macro, the receiver in the west half and the
formatter in the east half, beside their pads.

Placement and routing density
-----------------------------

.. figure:: images/placement_density.png
   :width: 48%

   Placement density after repair (``4_2_repair.def``), drawn by ``make pictures``.

.. figure:: images/congestion.png
   :width: 48%

   Estimated routing congestion (RUDY) of the same placement. The macros and
   the pad ring read as full.

The logic forms one column down the spine, from the field and statistics
macros to the receiver and formatter fences, with the CORDIC and pass-two
timing in its lower half. One horizontal band of routing crosses the whole
core at the height of the middle channels (y = 1947 to 2068 um). It holds
the column buses of the line buffer. The request stage of each column
(``g_channel[0]``) takes the merged write and read requests and the 64-bit
write data from the spine, forwards them to the next channel and returns
the 64-bit read data, and the placer puts both columns' first stages along
this row, between the spine and the pins of banks 2, 3, 7 and 8. In the
routed database of runs f5 and f6 the nets in this band carry 165 mm of horizontal
wire over the spine, against 20 mm in the south channel (banks 0 and 1) and
24 mm in the north channel (banks 4, 5, 9 and 10). The band passes global
and detailed routing without overflow or violations, and its paths are
clear of the worst setup paths (see the run record).

The west column holds six banks and the east column five, and both hang
from the north core edge, so that the channels of the two columns lie at
the same heights and each column bus has the same stage lengths. The core
height is set by the utilization (see Core), not by the columns, so the
east column ends 457 um higher than the west. Its foot bank (6) faces south
into the space below it, which runs from the top of the formatter's fence
(y = 784 um) to the bank at y = 1251 um. That space is kept open for bank 6's
pins, so in runs f5 and f6 it holds only 505 cells, 273 of them the line buffer's
cells at bank 6 and 223 buffers. The logic clusters along the spine, near
its macros, and the fences hold the receiver and formatter at their pads,
so nothing else is drawn there. The same holds for the two fences, which
contain only the receiver and formatter.

Routing layers and tracks
-------------------------

Signals are routed on Metal1 to TopMetal1, and TopMetal2 carries only the
power grid. The tracks of Metal1 to Metal5 follow the cells, not the
technology LEF.

.. list-table:: Tracks
   :header-rows: 1

   * - Layer
     - x pitch (um)
     - y pitch (um)
   * - Metal1 to Metal5
     - 0.48
     - 0.42
   * - TopMetal1
     - 3.28
     - 3.28
   * - TopMetal2
     - 4.00
     - 4.00

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - Part
     - Layer
     - Width (um)
     - Pitch (um)
   * - core ring, VSS inside and VDD outside
     - TopMetal1 (west, east), TopMetal2 (south, north)
     - 10, spacing 5, 4 from the core
     - 
   * - straps from the 12 core supply pads
     - TopMetal1 or TopMetal2
     - 65
     - 
   * - vertical straps
     - TopMetal1
     - 6
     - 100, offset 20
   * - horizontal straps
     - TopMetal2
     - 16
     - 100, offset 20
   * - stripes over the macros
     - Metal5
     - 2.4
     - 16, offset 3
   * - cell rails
     - Metal1
     - 0.44
     - 3.78

The grid is sized for a static drop of 1.6% of 1.2 V (19.2 mV) at the
workload's 40 mW (33 mA) and 2% (24 mV) during memory BIST. In BIST every
macro is accessed every clock. The Liberty energy of a 1024x64 access
(91.8 pJ read, 110.9 pJ write) and of a 256x64 access (49.6 pJ, 63.4 pJ)
give 10.1 mW and 5.65 mW per macro at 100 MHz, 128 mW for all 14, so BIST is
sized at 138 mW (115 mA) with 10 mW of logic. Current density is held under
70% of the DC limits of the technology LEF, with the cut limits taken per
square micron of cut.

.. list-table:: Current-density limits at 70% of the technology LEF
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 1.4 mA/um
   * - TopMetal1, TopMetal2
     - 10.5, 11.2 mA/um
   * - Via1 to Via4, TopVia1, TopVia2
     - 0.28, 0.98, 7 mA/um2

The south band is farthest from any core pad, so it is sized first. It is
2495 um wide and about 430 um tall and is fed from the side rings at both
ends through the TopMetal2 straps. With half the workload's logic power in
it (13 mA, 1.2e-8 A/um2), a strip fed at both ends drops
:math:`J R_s L^2 / 8`. The sheet resistance of one net's straps is
0.0145 x 100 / w ohm per square, so a drop of 4.8 mV, a quarter of the
budget, needs w >= 2.8 um. The straps are 16 um, which gives 0.85 mV there,
because the same straps also carry the BIST current of the two bank columns
from the side rings and TopMetal2 carries no signals (32% of it is grid,
under its density limit of 70%). The TopMetal1 straps feed the columns from
the north and south rings. At 6 um they take 12% of TopMetal1 and leave the
rest to signals.

The Metal5 stripes join the macros' Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) to the TopMetal1 straps. ``VDD!`` covers only the
lowest 38.8 um of a bank on its pin edge, and a pitch of 16 um puts two VDD
stripes across it in either orientation. Channels keep Metal5 for signals.

In memory BIST the whole periphery current of a bank enters its ``VDD!``
stubs through those two or three stripes, and most of it through the Via4
arrays next to a TopMetal1 strap. ECO 1 (``eco/periphery_grid.tcl``) widens
the VDD stripes across the stubs of the four north banks (``u_bank_4``,
``u_bank_5``, ``u_bank_9`` and ``u_bank_10``) to 4.4 um, 1 um on each side,
and rebuilds their Via4 and TopVia1 arrays to the new width, 54 cuts on a
stub instead of 30. These banks are the ones whose arrays exceeded or came
near the current-density bar in the BIST sign-off analysis, while every
other bank stayed under 0.6 of it (run b1, ``runs/b1_bist_signoff.rst``).

ECO 2 (``eco/unloaded_cells.tcl``, release 1.2) removes from release 1.1's
final layout the 60 cells whose outputs drove nothing: a tie cell and the
repair buffers that placement had put on its net to the ``scan_out`` pads,
and one repair inverter toward a scan input, which the scan stitch left
behind (runs/h1_eco2.rst). Their sites hold fill cells, one net lost a load
and was routed again, and no other cell, pin or strap moved.

ECO 3 (``eco/functional_patch.tcl``, release 1.3) gives the register that
loads pass two's shadow copy (``u_core.u_p2t.load_pass2``) its new next
state on release 1.2's final layout. Its cone of 20 cells, taken from the
resynthesized RTL, stands in a column at x = 1,537 to 1,579 um, y = 809 to
1,769 um, between the receiver's line-time register (y = 748 to 779 um) and
the line history of ``u_p2t`` (y = 1,576 to 1,762 um). The one gate of the
old cone that then fed nothing was removed, the fill cells were placed again
around the new cells, and 46 nets were routed again. No other cell moved
(runs/h2_eco3.rst).

ECO 4 (``eco/strap_gaps.tcl``, release 1.4) cuts the 12 supply pad straps of
release 1.3's final layout into strips, because the kit wants a slit in any
plate of metal wider than 30 um (Slt.c) and each strap was a 65 um plate. Two
gaps of 3 um run along each strap from the pad to the ring and leave three
strips of 19.665 to 19.67 um. The gaps stop at every via array on the strap
(on the ring, and on the pad's rail at the west and east VSS pads), so each
array keeps its cuts and enclosures in a whole piece of 10 to 17.8 um. The GDS
is also filled again with squares no smaller than the kit's filler widths and
no two closer than its filler space. No cell, signal wire or pin changed
(runs/h3_eco4.rst).

The ring has one layer a side, so the TopMetal2 straps end on the TopMetal1
side rings through vias. Each of the 12 core supply pads has a strap of its
own, 65 um wide and cut into three strips. A VDD pad is joined from its
TopMetal2 pin over the pad's VSS rail to the outer ring. A VSS pad is joined
from its innermost TopMetal1 rail across the VDD ring to the inner ring, on
TopMetal1 at the north and on TopMetal2 with a via on the rail at the west and
east. The cell rails end at the core edge and are fed by the TopMetal1 straps
only. When tied to the ring, a rail carried ring current into the nearest
strap at 1.2 mA/um.

The drop and the current density were computed with ``analyze_power_grid``
on the placed design, with the macro powers above, the logic power spread
over the cells by area, and the sources on the core-side supply pins of the
VDD and VSS pads.

.. list-table:: Static drop and current density on the placed design
   :header-rows: 1

   * - Case
     - Power
     - Worst VDD drop
     - Worst VSS rise
     - Worst in the south band
     - Highest current density
   * - workload
     - 40 mW
     - 3.20 mV (0.27%)
     - 2.83 mV (0.24%)
     - 2.48 mV
     - 18% of the LEF limit (Via1 under a strap)
   * - BIST
     - 138 mW
     - 8.93 mV (0.74%)
     - 7.57 mV (0.63%)
     - 6.19 mV
     - 35% of the LEF limit (TopVia1 over a bank)

The worst node in BIST is a ``VDD!`` pin of bank 2, in the middle of the
west column. In BIST the drop changes with the strap widths as follows.

.. list-table:: Worst BIST drop against strap width
   :header-rows: 1

   * - Change
     - VDD
     - VSS
   * - as built
     - 0.74%
     - 0.63%
   * - TopMetal1 straps 3 um
     - 0.94%
     - 0.86%
   * - TopMetal1 straps 12 um
     - 0.60%
     - 0.48%
   * - TopMetal2 straps 4 um
     - 1.04%
     - 0.80%
   * - ring 5 um
     - 1.13%
     - 0.91%
   * - Metal5 stripes 1.2 um
     - 0.77%
     - 0.64%

The pads, bond wires and package are not part of this model.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and ``flow/settings.tcl``
to the targets below and exits with 1 on any miss, printing one line for
each. It reads the LEF files that the settings name, the pad order table, the
limits file for the top signal layer, and the RTL for the instance names of
``sync_2ff`` and ``reset_sync``.

.. code-block:: text

   python3 scripts/check_floorplan.py --def build/pnr/3_3_detail_place.def

.. list-table:: Floorplan checks
   :header-rows: 1

   * - Check
     - Rule
   * - die and core
     - as the settings give them, die on the manufacturing grid
   * - utilization
     - the settings give 52%, and macros and cells fill 52% +- 2 points of
       the core
   * - pads
     - sides and order as in the table, every pad on the I/O site, the ring
       closed from corner to corner
   * - fillers
     - a filler of at least 1 um on both sides of every supply pad that
       neighbours another pad
   * - macros
     - fixed, inside the core, on the track grid, no overlap, orientation
       as the settings give it, channels and gaps as planned, columns
       against the core edges
   * - keep-outs
     - a placement blockage 10 um around every macro, no rows and no cells
       in it
   * - routing layers
     - signals end at the limits' top layer (TopMetal1), no signal wire on
       TopMetal2, tracks on Metal1 to TopMetal1
   * - scan chains
     - 8 chains from ``scan_in[i]`` to ``scan_out[i]`` through SCD and Q of
       the scan flops (buffers are passed through), chains 0 to 3 in the
       west half and 4 to 7 in the east half (10 um allowed across the
       centre), lengths within 10%, every scan flop on one chain, and no
       chain ending on the ``stage_0`` flop of a synchronizer
