Design review
=============

The plan was read against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the change now
in :doc:`spec` or the reason for none, and the test or run that covers it.
Rows R1 to R10 come from the first reading of the plan and S1 and S2 from a
second one. Test names are bench runs (``test=...``, see
:doc:`verification`) or flow stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At H = 480 the last field row would fall in a blanking line that
       was never processed, and field row 0 read a statistics slot left by
       the previous frame or uninitialised after reset.
     - high
     - Lines, tile rows and field rows are numbered continuously through
       blanking and the next frame; field row t is computed during line
       8t + 15 of that count; neighbours outside the frame are replaced by
       the frame's first or last row.
     - ``test=edge_480`` and ``test=edge_472`` against the model on a scene
       that varies by tile row; the model's slot-accurate field memory,
       which turns a late read into a wrong result
   * - R2
     - With one register stage per channel, banks returned reads after 4 to
       9 clocks, so a read crossing a bank boundary sampled an idle bus; a
       gated capture register kept its last word on the OR bus.
     - medium
     - Every bank returns after exactly 8 clocks, nearer channels adding
       delay stages; a capture register drives the bus only in the clock
       after its read, through a registered read-valid.
     - line-buffer unit test over every bank boundary; every streaming run
       checks each result against the model; ``latency_excess_clocks``
   * - R3
     - Full-range 32-bit results give FF 00 00 in the output stream about
       0.07 times a VGA frame, so a host would see a false sync code.
     - medium
     - Every output data and status byte carries seven payload bits and a
       guard bit that keeps it off 0x00 and 0xFF; the sensor's data beats
       likewise never equal 0x0000 or 0xFFFF.
     - bench assertion on every output data byte; ``test=workload`` with
       samples at the ends of their ranges
   * - R4
     - In shift mode the TAP's TDI and TDO registers on their short tck
       branch would lie about 3 ns from the mean arrival of the scan
       registers, beyond sign-off's window at a port register.
     - high
     - ``test_mode`` gates TDI and TMS into the TAP, holds it in reset and
       disables TDO, so only chain heads and tails are port registers in
       shift mode.
     - sign-off's ``clocks`` in shift mode at both corners, 21 of 21 items
       in the first whole run (f2)
   * - R5
     - A 60 frame/s raster with 2 blanking lines let the next frame's row 0
       overwrite a line slot ten lines before pass two read it.
     - medium
     - Slots are numbered continuously across frames and the smoother has
       its own shadow copy; vertical blanking needs only room for one
       configuration packet.
     - ``test=config`` (two frames, two blanking lines, every register
       changed between them) against the model
   * - R6
     - A pixel-domain reset just after BIST finished cleared done and the
       flags while the tck-side synchronizer still showed done, so a
       capture read done with no failure.
     - medium
     - The TAP loads its own status register when the synchronized done
       rises; it is reset only by ``trst_n`` and cleared by a new request
       (see also S1).
     - ``test=bist_crossing``
   * - R7
     - March C- on all 14 macros at 100 MHz draws about 130 mW against some
       40 mW for the workload, so a grid sized for the workload would drop
       5 to 8% at the banks during BIST.
     - medium
     - The straps near the banks are sized for BIST, whose drop is held to
       the same 2% at 1.25 times its power.
     - sign-off's ``ir`` on the variant ``-bist`` and ``make power-density``
       on its currents (runs b1, g1 and f8: 0.86% drop at 1.25 times the
       BIST power; the periphery vias of the north banks at 1.50 of the
       current-density bar on release 1.0, 0.92 after ECO 1)
   * - R8
     - At a width of 24 the smoother wrote field columns 1 and 2 in the
       same tile-column window in which pass two fetched them.
     - low
     - Widths start at 64.
     - ``test=edge_472`` at the minimum width with minimum horizontal and
       vertical blanking
   * - R9
     - The unit table summed to 27,900 cells, so core area and the choice
       of CORDIC iterations rested on a wrong total.
     - medium
     - The estimate is 31,000; the ceiling stays at twice that because
       synthesis settings alone move the count by half; every synthesis
       reports its logic cell count against 31,000.
     - cell count of the first synthesis in :doc:`../runs/index`
   * - R10
     - 32 slots of 80 um and the ring margins left the south row exactly
       full, but the kit's supply pads break its rules where they abut
       another pad, at five boundaries of the south order.
     - medium
     - The die width includes an I/O filler at each supply-pad boundary and
       is set by a DRC run on the pad ring alone before the outline is
       frozen.
     - pad-ring DRC run in :doc:`floorplan`; filler check beside every
       supply pad in ``scripts/check_floorplan.py``
   * - S1
     - Done was sampled into the first tck synchronizer stage, then
       ``rst_n`` cleared done and all fail flags; the second stage still
       rose, and the TAP loaded done with no failure.
     - high
     - The status carries pass flags, not fail flags: they are 0 in reset
       and in a run and are set only at the end of a clean run, so a cut
       transfer can only show a failure.
     - ``test=bist_crossing`` (``rst_n`` at its minimum length in each tck
       cycle around the capture)
   * - S2
     - TMS is the scan enable and may change 0 to 20 ns after a tck edge,
       but the shift constraints held it constant and the functional modes
       hold test mode off, so no mode timed scan-enable switching.
     - medium
     - ``tms`` is left free in the shift mode's constraints, so setup and
       hold from ``tms`` to every scan enable and clock-gate test pin are
       timed at both corners.
     - ``constraints/shift.sdc``; ``signoff run --early`` in CI for the
       constraint; sign-off's ``slack`` in shift mode at both corners
       (runs f2 and e2)
