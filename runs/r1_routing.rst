r1: first routing of the whole chip
====================================

Run r1 took the repaired database (``4_2_repair.odb``, after the clock tree
and timing repair) through global routing, antenna repair, fill cells,
detailed routing and the final stage, which places the bond pads, writes
``6_final.def`` and the final netlist, and merges the GDS with the kit's
seal ring and the fill (``make final``, 3 threads, from synthesis on).
Signals and clocks were routed on Metal1 to TopMetal1, and TopMetal2
carries the grid alone.

Global route
------------

The capacity of each layer was cut by 65% on Metal1 and Metal2, 50% on
Metal3 and 15% on Metal4, Metal5 and TopMetal1. The router removed its
overflow in its extra rounds and ended with none against the real tracks:

.. code-block:: text

   [INFO GRT-9010] 78 gcell edges exceed the adjusted capacity by 80 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (964.8, 1440.0) (993.6, 1468.8) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 3507933 um

.. list-table:: Global route by layer
   :header-rows: 1

   * - layer
     - capacity after adjustment (tracks)
     - usage
     - edges over the adjusted capacity
   * - Metal1
     - 422,931
     - 1.2%
     - 0
   * - Metal2
     - 540,130
     - 13.9%
     - 70
   * - Metal3
     - 956,303
     - 9.9%
     - 0
   * - Metal4
     - 1,298,968
     - 7.2%
     - 10
   * - Metal5
     - 2,153,645
     - 3.2%
     - 0
   * - TopMetal1
     - 166,483
     - 24.9%
     - 0

The crowded gcells lie where the 64-bit buses leave the spine for the
line-buffer columns. Of the 71 crowded gcells, 67 lie in the 70 um
channel between the spine's u_field and u_stats_1 and bank 9 of the east
column (x = 1,900 to 2,100 um, y = 2,500 to 2,700 um), where the channel
meets the east end of the two macros and Metal2 runs upright past them.
Three more are at the mouth of the channel between banks 2 and 3 of the
west column. None is more than two tracks over its adjusted capacity,
and TopMetal1 carries a quarter of its tracks, mostly the bus crossings
over the SRAM columns. The placement needed no change.

Antenna repair on the global routes found 91 nets over the ratio and
added 2 diodes (``repair_antennas -ratio_margin 30``). The detailed router
cured 259 more nets with 294 jumpers and 2 diodes, and ``check_antennas``
then found no violation after either stage.

The router's antenna check and sign-off's disagree at the SRAM pins. On a
first routed database, sign-off's check failed one net that the router's
check passed:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net9352 on Metal2 at
   u_core.u_lbuf.u_bank_9.u_macro/A_ADDR[8] (ratio 707.38, at most 200.00)

The net drives the same address bit of banks 8 and 9. At bank 9 its
Metal2 piece reaches the driver only through Metal3 and above, and the
router's check does not count that piece. Global routing now starts by
placing an ``sg13g2_antennanp`` beside each of the 3,992 SRAM inputs, just
outside the halo, before the detailed placement legalizes them (largest
move 20.5 um).

Detailed route
--------------

Fill cells (``sg13g2_fill_8`` to ``sg13g2_fill_1``, no decap cells) were
placed before routing. The router started from 13,524 violations, reached
none after the first round and kept none after its antenna cure.

.. list-table:: Detailed route
   :header-rows: 1

   * - figure
     - value
   * - router violations
     - 0
   * - antenna violations
     - 0
   * - wire length
     - 2,748,690 um
   * - Metal1 / Metal2 / Metal3
     - 78,915 / 690,845 / 794,497 um
   * - Metal4 / Metal5 / TopMetal1
     - 534,807 / 336,513 / 313,111 um
   * - vias
     - 256,244
   * - fill cells
     - 226,414

With the global-route parasitics the functional mode met setup at the slow
corner (WNS 0.00 ns, TNS 0.00 ns) and the worst hold slack there was
+0.21 ns. The design area with the diodes is 3,840,765 um2 (54%). The
fast corner and the shift and bist modes were not timed at this stage.

Layer adjustments
-----------------

An earlier repaired database, without the diodes at the SRAM pins, was
routed twice on 2 threads, once with these adjustments and once with a
flat 0.2 on every layer. With the flat adjustment global routing showed no
crowded edge at all, but the detailed router took 30% longer to reach the
same clean result.

.. list-table:: Adjustments compared on 2 threads
   :header-rows: 1

   * - figure
     - flat 0.2
     - 0.65 / 0.5 / 0.15
   * - edges over the adjusted capacity
     - 0
     - 14
   * - global wire length
     - 3,472,315 um
     - 3,522,384 um
   * - detailed route, wall time
     - 59.3 s
     - 45.5 s
   * - router violations
     - 0
     - 0

Final stage
-----------

The kit's bond pad (``bondpad_70x70``) is placed outside each of the 67
pads, 5 um in from the pad's edges so that it covers the pad's ``pad``
pin. Placing them gives every port a second pin on TopMetal2, beside the
one that the floorplan put on the pad's pin, also on TopMetal2. The
sign-off router check refused both: it stopped on the two pins
(``DRT-0302 Unsupported multiple pins on bterm pix_in_clk``) and counted
51 ports above the top signal layer. Each signal port now keeps one pin, on
TopMetal1 over its bond pad. The supply nets keep the pins that the bond
pads give them on TopMetal2.

The GDS is merged from the DEF with the layouts of the cells, pads, SRAMs
and bond pad, and the shapes of the kit's seal ring (``sealring.py``) go
flat into the top cell. The seal ring's PCell lays its length parameter
along x, so the die's width and height are passed crossed. The fill is
drawn in 400 um tiles inside the seal ring, also flat in the top cell.
Metal1 to Metal5 get squares of 3, 1.4 and 0.8 um at 0.42 um from their
own metal and pins, so that the bands between the rails of the fill cells
take a row of small squares. TopMetal1 and TopMetal2 get squares of 5 and
3 um at 3 um. Activ gets squares of 3.4 and 1.2 um kept 1.5 um off every
cell, since no device layer may lie over a cell. The kit's fill cells
themselves carry Activ and GatPoly (37% and 36% of ``sg13g2_fill_8``).

The kit's ``filler.py -rd no_activ`` took 10.5 minutes on this die and
leaves Activ alone. Without Activ fill the die had 31.8% Activ, under the
global minimum of 35% (AFil.g). The first own fill, at 0.6 um from the
metal and without the 0.8 um squares, left an 800 um window at 19.2%
Metal1, under the window minimum of 25% (M1Fil.h). The kit's density deck
(``run_drc.py --density_only --density_thr=3``) passed the final GDS:

.. code-block:: text

   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Total DRC Run time: 559.63 seconds

The deck reports each failing window at length: on the kit's metal fill
alone it spent 7.5 minutes on M1Fil.h.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - before
     - after
   * - sign-off routing check
     - stopped at DRT-0302, 51 ports above TopMetal1
     - passed, 5 of 5 items
   * - seal ring
     - 3,580 x 3,205 um, crossed
     - 3,205 x 3,580 um
   * - Activ, whole die
     - 31.8%
     - 37.2% (same fill on the earlier database)
   * - Metal1, smallest 800 um window
     - 19.2%
     - above 25%, density deck clean
   * - fill squares
     - none
     - 3,424,190

Run times
---------

The stages were timed by the files they wrote, with 3 threads for the
router and the fill. A second ``make final`` gave the same global and
detailed routes.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - 5_1_global_route (diodes, global route, antennas)
     - 4 s
   * - 5_2_detail_route (fill cells, detailed route)
     - 53 s
   * - 6_final (bond pads, DEF, picture, seal ring, merge)
     - 27 s
   * - 6_final (fill)
     - 5 min 25 s

Open points
-----------

Sign-off read the routed DEF from a copy of the configuration with a
``[platform]`` list of the technology, cell, pad and bond pad LEFs, since
it reads no pad abstract of its own, and passed routing (5 of 5 items) and
antenna there (``signoff run ... --only routing,antenna``, 5 minutes).
The kit's main DRC and LVS decks were not run on this GDS, and timing was
not extracted after routing.
