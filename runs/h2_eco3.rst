h2: ECO 3, a rejected frame's status packet, and the peak workload's power
===========================================================================

The specification (Output stream) sends a frame's status packet, for an
accepted or a rejected frame, when ``CONTROL.status`` is 1, and pass two
reads that bit from the shadow copy that it takes at the replay of the
frame's row 0. Release 1.2's RTL took the copy only when the replayed line
was active:

.. code-block:: systemverilog

   load_pass2 <= replay_active & first_row & (line_time == 12'd1);

A rejected frame has no active line (``desc_active`` is ``line_active &
~reject`` in the receiver), so its packet followed the copy of the last
accepted frame, or the reset value. With ``CONTROL`` = 3 written before a
rejected frame of one 48-pixel row, first after the reset, the replay of the
blanking line that ends it carried a packet; after an accepted frame with
``CONTROL`` = 3 and a write of 7, a rejected frame sent none.

The fix
-------

``eco/eco3_rtl.patch`` drops the acceptance term, so that pass two takes its
copy at the replay of every line whose row number is 0:

.. code-block:: systemverilog

   load_pass2 <= started & first_row & (line_time == 12'd1);

That is row 0 of every frame, accepted or rejected, and the lines ahead of
the first frame after a reset (their row count is still 0), whose copies no
frame uses. Pass two uses no other setting for a frame that it does not
process: a rejected frame's replay sends only blanking lines and the
packet. The model already took the copy at every frame's row 0.

``eco/eco3_tests.patch`` adds the two cases to the ``errors`` run, which
was already about rejected frames (the bench holds twelve runs, sign-off's
most): ``CONTROL`` = 3 and the rejected frame first after the reset, and at
the end an accepted frame with status off, ``CONTROL`` = 7 and a rejected
frame 20 lines later. The generator checks the model's packets against the
rule before it writes the case: none in output lines 18 and 172, and frame
8's in line 191 (``C`` 6, ``T`` 0, illegal geometry, one write).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=errors``
   * - release 1.2
     - fails: ``errors: 13510 bytes differ, the first is byte 148 at cycle
       6403: expected ff, got a5``, the packet of the first rejected frame.
       The two separate cases that these were drawn from also failed, on
       the first extra packet and on the missing packet of the last frame
   * - patched
     - passes, with every other run (``make eco3-bench``)

The peak window
---------------

The power, the ``ir`` check and the project's current-density check took
the workload's activity over the whole ``test=workload`` run, about 121 line
times, of which both passes work on frame rows in only 76. The patched
bench prints ``peak_start_ns`` and ``peak_end_ns`` from the lines that it
plays: the longest stretch, the last of equal ones, in which an input line
and the line 16 before it are both rows of accepted frames. In the workload
case that is input lines 85 to 100 (rows 16 to 31 of the third frame, while
pass two replays its rows 0 to 15), 496,735 to 590,175 ns. The power table
of ECO 3 (``signoff/felsite_chip_eco3.power.toml``) names those figures as
its window. On ``+case=extremes``, whose frames have 16 rows, the bench
fails: ``no peak window: of the 34 input lines none is a row of an accepted
frame while the line 16 before it is one too``.

The ECO
-------

``make eco3`` copies the RTL, bench, cases and model into
``build/eco3/src``, applies both patches, writes the ``errors`` case again
with the patched generator and writes a design file that names the copy.
The release's own synthesis rules then synthesize the copy in
``build/eco3/build``. ``eco/cone_patch.py`` takes the fan-in cone of
``u_core.u_p2t.load_pass2`` from that netlist, down to registers, memories,
pads and ports, and writes it as a patch. ``eco/functional_patch.tcl``
applies it to release 1.2's final database in the router: it adds the 20
cells, joins their 22 leaves to the output nets of the same registers in
the layout (none at the fanout limit), connects the register's ``D`` pin to
the new cone, and removes what then drives nothing. The new cells start at
the centre of the layout cells that they connect to, move to the centre of
their neighbours over 20 passes and are legalized with every other cell
locked. The fill cells are placed again, and the changed nets are routed
again.

.. code-block:: text

   cone patch: 20 cells, 22 leaves, 1 registers
   patch cells added: 20
   old cone cells removed: 1 in 1 rounds
   nets rerouted: 46
   router violations: 0, antenna violations: 0
   outputs without a load after the ECO: 0

The removed gate is ``_42822_`` (``sg13g2_nor4_1``), the last gate of the
old cone; every other gate of it also feeds the replay's F bit or other
logic. The first placement put each cell at the centre of its layout
neighbours only, which left cells joined only to new cells at the origin,
and legalization moved one of them 946 um. The harmonic placement that
replaced it leaves the cone in a column at x = 1,537 to 1,579 um, between
the line-time register (y = 748 to 779 um) and the line history of
``u_p2t`` (y = 1,576 to 1,762 um). The router's timer on its own extraction
gave the new path +0.36 ns of hold at the fast corner.

Sign-off
--------

``signoff run signoff/felsite_chip_eco3.toml --record`` on the ECO's build
(the scripts of commit 11215aa) gave ``SIGNOFF PASS felsite_chip-eco3: 30
passed``, and wrote its 20 rows of ``runs/signoff.csv``. ``frozen`` passed 8
of 8, with the register's logic and the removed gate under ``except``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed   (5445 of 5445 registers' next states)
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        4 of 4 items passed   (60.46 mW, 496735 to 590175 ns)
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS felsite_chip-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2 (run f10)
     - ECO 3
   * - setup, hold (ns)
     - +0.278, +0.109
     - +0.278, +0.109
   * - cells added, removed, moved; nets changed
     - 0, 60, 0; 54
     - 20, 1, 0; 62
   * - workload window
     - whole run, 0 to 706,250 ns
     - peak, 496,735 to 590,175 ns
   * - power, with pads (core)
     - 52.49 mW (22.5 mW)
     - 60.46 mW (25.9 mW)
   * - drop VDD, VSS at the power
     - 0.20%, 0.15%
     - 0.22%, 0.17%
   * - drop VDD at 1.25 times
     - 0.25%
     - 0.27%
   * - current density at 1.25 times, workload
     - 37.1% of DC, 53.0% of the bar
     - 38.1% of DC, 54.4% of the bar (VSS rail via stacks)
   * - BIST power, drop, density
     - 132.4 mW, 0.69%, 91.9% of the bar
     - the same
   * - coverage, mutants
     - 99.6% lines, 93.8% branches, 100%
     - 99.6% lines, 93.8% branches, 100%

The peak takes 15% more core power than the whole run, and every limit
still holds with the margins above. The own checks on ECO 3's layout also
passed: scan shift through all eight chains, the four-state reset check,
the reset edges at both corners (103 and 69 releases), ``check-unloaded``
(0 of 267,258), the views (28 of 28), their timing against this run (510
port checks from -0.055 to +0.013 ns, 144 bounded inside the chip) and the
SPEF (36,823 nets, 0.0000%).

Not checked
-----------

- No case writes ``CONTROL`` between a rejected frame's end and the replay
  of its row 0, which is what tells a copy at the replay from a copy at the
  frame start for such a frame.
- The model keeps a separate status for each frame, where the
  specification (Output stream) replaces the held status when a frame ends
  within 16 lines of the previous frame's end. No case has such frames.
- The register leaves of the cone are joined to the registers' own output
  nets; the ECO checks their fanout, not their slew, which sign-off's
  electrical check passed.
